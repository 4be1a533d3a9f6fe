// Neighbour receiver and merger of both sides across starts of burst: lost burst frames, resets, corruption and pre-burst axes.
`timescale 1ps/1ps
module tb_neighbour_burst;

localparam integer LINK_DELAY   = 3;    // ticks from the start of a frame at the far end to the receiver's buffer
localparam integer CLOSE_DELAY  = 4;    // the far end has closed every tick up to now - 4
localparam integer MERGER_DELAY = 6;    // ticks from d2 to the merger
localparam integer TM           = 160;
localparam integer SETTLE       = 40;   // ticks after a disturbance ends before decisions are judged
localparam [1:0]   STATUS       = 2'b01;

integer passed = 0, failed = 0;
string  case_name = "";

task automatic note(input bit ok, input string what);
    if (ok) passed = passed + 1;
    else begin
        failed = failed + 1;
        if (failed <= 40) $display("FAIL %0s: %0s at %0t ps", case_name, what, $time);
    end
endtask

reg fit_clk = 1'b0;
always #4158 fit_clk = ~fit_clk;

reg         fit_rst = 1'b1;
reg  [47:0] now_tick = 48'd0;
reg         sob_valid = 1'b0;
reg  [47:0] sob_tick = 48'd0;
reg         link_aligned = 1'b0;

// RECEIVE BUFFER
// One copy of the frame stream per side, first word fall through. Inputs
// change on falling edges and the head is popped on the rising edge that
// reads it. An entry is {aligned, uncorrectable, corrected, data}.
reg  [51:0] buffer_left [$];
reg  [51:0] buffer_right [$];
reg         empty_left = 1'b1, empty_right = 1'b1;
reg  [51:0] head_left = 52'd0, head_right = 52'd0;
wire        read_left, read_right;

always @(posedge fit_clk) begin
    if (read_left && !empty_left && buffer_left.size() != 0) void'(buffer_left.pop_front());
    if (read_right && !empty_right && buffer_right.size() != 0) void'(buffer_right.pop_front());
end

task automatic present_heads;
    empty_left  = buffer_left.size() == 0;
    head_left   = empty_left ? 52'd0 : buffer_left[0];
    empty_right = buffer_right.size() == 0;
    head_right  = empty_right ? 52'd0 : buffer_right[0];
endtask

// CANDIDATES, one per lane and clock, held until the merger lane takes them.
// The lane queues are rings, because Verilator mis-indexes an array of
// queues inside a loop.
typedef struct { integer row; longint tick; integer energy; } candidate_t;
candidate_t waiting [4][0:63];
integer     waiting_head [4] = '{0, 0, 0, 0};
integer     waiting_tail [4] = '{0, 0, 0, 0};
reg  [3:0]   max_valid = 4'd0;
reg  [191:0] max_tick = 192'd0;
reg  [63:0]  max_energy = 64'd0;
reg  [19:0]  max_channel_left = 20'd0, max_channel_right = 20'd0;

task automatic present_candidates;
    integer lane;
    candidate_t c;
    for (lane = 0; lane < 4; lane = lane + 1)
        if (waiting_head[lane] != waiting_tail[lane]) begin
            c = waiting[lane][waiting_head[lane] % 64];
            waiting_head[lane] = waiting_head[lane] + 1;
            max_valid[lane]                = 1'b1;
            max_tick[48*lane +: 48]        = c.tick;
            max_energy[16*lane +: 16]      = c.energy;
            max_channel_left[5*lane +: 5]  = c.row;
            max_channel_right[5*lane +: 5] = 12 + c.row;
        end else
            max_valid[lane] = 1'b0;
endtask

// RECEIVERS AND MERGERS
// The left merger faces a neighbour of lower global column and the right one
// a neighbour of higher global column. Energies never tie, so both sides
// must reach the same decisions.
wire         up_left, up_right, fallback_left, fallback_right, valid_left, valid_right;
wire [15:0]  watermark_left, watermark_right;
wire [1583:0] history_left, history_right;
wire [203:0] floor_left, floor_right;
wire [131:0] unknown_left, unknown_right;
wire [31:0]  below_left, below_right;

neighbour_rx u_rx_left (
    .fit_clk(fit_clk), .fit_rst(fit_rst), .sob_valid(sob_valid), .sob_tick(sob_tick), .link_aligned(link_aligned),
    .rx_empty(empty_left), .rx_data(head_left[48:0]), .rx_corrected(head_left[49]),
    .rx_uncorrectable(head_left[50]), .rx_aligned(head_left[51]), .rx_rd_en(read_left),
    .link_up(up_left), .remote_fallback(fallback_left), .watermark_valid(valid_left), .watermark(watermark_left),
    .history(history_left), .floor(floor_left), .unknown(unknown_left), .frames_below(below_left));

neighbour_rx u_rx_right (
    .fit_clk(fit_clk), .fit_rst(fit_rst), .sob_valid(sob_valid), .sob_tick(sob_tick), .link_aligned(link_aligned),
    .rx_empty(empty_right), .rx_data(head_right[48:0]), .rx_corrected(head_right[49]),
    .rx_uncorrectable(head_right[50]), .rx_aligned(head_right[51]), .rx_rd_en(read_right),
    .link_up(up_right), .remote_fallback(fallback_right), .watermark_valid(valid_right), .watermark(watermark_right),
    .history(history_right), .floor(floor_right), .unknown(unknown_right), .frames_below(below_right));

wire [3:0]   clu_valid_left, clu_valid_right;
wire [191:0] clu_tick_left, clu_tick_right;
wire [31:0]  clu_fine_left, clu_fine_right;
wire [63:0]  clu_energy_left, clu_energy_right;
wire [15:0]  clu_flags_left, clu_flags_right;
wire [31:0]  timeouts_left, timeouts_right, flagged_left, flagged_right, clusters_left, clusters_right;

boundary_merger #(.RIGHT(0)) u_merger_left (
    .fit_clk(fit_clk), .fit_rst(fit_rst), .now_tick(now_tick), .ws(2'd1), .tm(16'(TM)),
    .no_neighbour(1'b0), .fallback(1'b0),
    .max_valid(max_valid), .max_channel(max_channel_left), .max_tick(max_tick), .max_energy(max_energy),
    .max_onset(68'd0),
    .link_up(up_left), .remote_fallback(fallback_left), .watermark_valid(valid_left), .watermark(watermark_left),
    .history(history_left), .floor(floor_left), .unknown(unknown_left),
    .clu_valid(clu_valid_left), .clu_ready(4'hF), .clu_tick(clu_tick_left), .clu_fine(clu_fine_left),
    .clu_energy(clu_energy_left), .clu_flags(clu_flags_left),
    .timeouts(timeouts_left), .flagged(flagged_left), .clusters(clusters_left));

boundary_merger #(.RIGHT(1)) u_merger_right (
    .fit_clk(fit_clk), .fit_rst(fit_rst), .now_tick(now_tick), .ws(2'd1), .tm(16'(TM)),
    .no_neighbour(1'b0), .fallback(1'b0),
    .max_valid(max_valid), .max_channel(max_channel_right), .max_tick(max_tick), .max_energy(max_energy),
    .max_onset(68'd0),
    .link_up(up_right), .remote_fallback(fallback_right), .watermark_valid(valid_right), .watermark(watermark_right),
    .history(history_right), .floor(floor_right), .unknown(unknown_right),
    .clu_valid(clu_valid_right), .clu_ready(4'hF), .clu_tick(clu_tick_right), .clu_fine(clu_fine_right),
    .clu_energy(clu_energy_right), .clu_flags(clu_flags_right),
    .timeouts(timeouts_right), .flagged(flagged_right), .clusters(clusters_right));

// CLUSTERS OUT, keyed "tick energy", with their flags
integer got_left [string];
integer got_right [string];
integer twice = 0;

always @(posedge fit_clk) begin : collect
    integer lane;
    string  key;
    for (lane = 0; lane < 4; lane = lane + 1) begin
        if (clu_valid_left[lane]) begin
            key = $sformatf("%0d %0d", clu_tick_left[48*lane +: 48], clu_energy_left[16*lane +: 16]);
            if (got_left.exists(key)) twice = twice + 1;
            got_left[key] = clu_flags_left[4*lane +: 4];
        end
        if (clu_valid_right[lane]) begin
            key = $sformatf("%0d %0d", clu_tick_right[48*lane +: 48], clu_energy_right[16*lane +: 16]);
            if (got_right.exists(key)) twice = twice + 1;
            got_right[key] = clu_flags_right[4*lane +: 4];
        end
    end
end

// FAR END
// It sends one frame every two ticks, in tick order: training until
// train_end, then a burst frame once it has closed the first tick of a new
// burst, a peak once its tick is closed, otherwise an idle frame with the
// last closed tick. Before its first start of burst its ticks are its own
// free-running ticks, far_offset ahead of this board's.
longint train_end = 0;
longint far_offset = 0;
longint far_base = 0;
longint send_base = 0;
bit     far_based = 0;
bit     far_burst_due = 0;
candidate_t remote [$];

function automatic [48:0] frame_word(input integer kind, input longint value, input integer row, input integer energy);
    reg [15:0] low;
    low = value[15:0];
    case (kind)
        0: frame_word = {low, 12'd0, low, STATUS, 3'd0};
        1: frame_word = {8'd0, low, 16'(energy), 4'(row), STATUS, 3'd1};
        3: frame_word = {44'd0, STATUS, 3'd3};
        default: frame_word = {44'hAB255451D1A, STATUS, 3'd4};
    endcase
endfunction

function automatic longint far_relative(input longint tick);
    return far_based ? tick - send_base : tick + far_offset;
endfunction

// frames in flight, by arrival tick
reg  [51:0] flight_word [longint];
bit         flight_burst [longint];

task automatic far_end_sends(input longint now);
    reg [48:0] data;
    longint    closed;
    closed = now - CLOSE_DELAY;
    if (now < train_end)
        data = frame_word(4, 0, 0, 0);
    else if (far_burst_due && closed >= far_base) begin
        data = frame_word(3, 0, 0, 0);
        far_burst_due = 0;
        far_based = 1;
        send_base = far_base;
    end else if (!far_burst_due && remote.size() != 0 && remote[0].tick <= closed) begin
        data = frame_word(1, far_relative(remote[0].tick), remote[0].row, remote[0].energy);
        void'(remote.pop_front());
    end else
        data = frame_word(0, far_relative(closed), 0, 0);
    flight_word[now + LINK_DELAY] = {1'b1, 1'b0, 1'b0, data};
    flight_burst[now + LINK_DELAY] = data[2:0] == 3'd3;
endtask

// DISTURBANCES, half-open tick ranges
longint down_from = -1, down_to = -1;        // link not aligned, frames lost
longint reset_from = -1, reset_to = -1;      // fit_clk reset of both sides, frames lost
longint corrupt_from = -1, corrupt_to = -1;  // half the frames garbled, every burst frame garbled
integer seed = 7;
integer garbled = 0;

function automatic [51:0] garble(input [51:0] entry);
    reg [51:0] bad;
    bad = entry;
    case ($unsigned($random(seed)) % 4)
        0: bad = {1'b1, 1'b1, 1'b0, 49'($random(seed)) ^ entry[48:0]};                  // uncorrectable
        1: bad = {1'b0, 1'b0, 1'b0, entry[48:0]};                                      // lane out of alignment
        2: bad = {1'b1, 1'b0, 1'b0, entry[48:5], 3'd5 + 3'($unsigned($random(seed)) % 3)};  // type 5 to 7
        default: bad = {1'b1, 1'b0, 1'b0, entry[48:33] ^ 16'h0100, entry[32:0]};     // idle copy differs
    endcase
    return bad;
endfunction

// STARTS OF BURST: the own pulse with the base it carries, and the far end's
longint own_pulse [longint];
bit     far_start_of_burst_at [longint];

// JUDGED WINDOWS
// Candidates are placed only inside windows, every ten ticks on changing
// rows. Every third one faces a remote peak on its row within one tick,
// which either beats it or loses to it, so a remote peak placed at a wrong
// tick changes the outcome.
typedef struct { string name; longint first; longint last; } window_t;
window_t windows [$];
integer  window_start_timeouts [8][2];
integer  window_start_below [8][2];
candidate_t planned [$];                   // in tick order
candidate_t judged [$];
bit         judged_wins [$];

task automatic add_window(input string name, input longint first, input longint last);
    window_t w;
    candidate_t c, p;
    longint t;
    integer k;
    w.name = name; w.first = first; w.last = last;
    windows.push_back(w);
    k = 0;
    for (t = first; t <= last; t = t + 10) begin
        c.row = (5 * k + windows.size()) % 12;
        c.tick = t + (k % 3) - 1;
        c.energy = 300 + 7 * ((13 * k) % 61);
        planned.push_back(c);
        judged.push_back(c);
        if (k % 3 == 0) begin
            p.row = c.row;
            p.tick = c.tick + ((k / 3) % 3) - 1;
            p.energy = ((k / 3) % 2 == 0) ? c.energy + 50 : c.energy - 50;
            remote.push_back(p);
            judged_wins.push_back((k / 3) % 2 != 0);
        end else
            judged_wins.push_back(1'b1);
        k = k + 1;
    end
endtask

task automatic far_start_of_burst(input longint tick);
    far_base = tick;
    far_burst_due = 1;
endtask

// JUDGEMENT OF ONE WINDOW
// Every candidate of the window must come out of both mergers unflagged when
// no remote peak beats it, and not at all when one does, with no timeout and
// no frame taken as below the watermark.
task automatic judge(input window_t w, input integer timeouts_before [2], input integer below_before [2]);
    integer i, wrong, flagged_count, missing, total;
    longint last_bad;
    string  key;
    wrong = 0; flagged_count = 0; missing = 0; total = 0; last_bad = -1;
    for (i = 0; i < judged.size(); i = i + 1)
        if (judged[i].tick >= w.first - 1 && judged[i].tick <= w.last + 1) begin
            total = total + 1;
            key = $sformatf("%0d %0d", judged[i].tick, judged[i].energy);
            if (judged_wins[i]) begin
                if (!got_left.exists(key) || !got_right.exists(key)) begin
                    missing = missing + 1;
                    last_bad = judged[i].tick;
                    if (missing <= 3) $display("  %0s %0s: cluster %0s missing", case_name, w.name, key);
                end else if (got_left[key] != 0 || got_right[key] != 0) begin
                    flagged_count = flagged_count + 1;
                    last_bad = judged[i].tick;
                    if (flagged_count <= 3)
                        $display("  %0s %0s: cluster %0s flags left %0d right %0d", case_name, w.name, key,
                                 got_left[key], got_right[key]);
                end
            end else if (got_left.exists(key) || got_right.exists(key)) begin
                wrong = wrong + 1;
                last_bad = judged[i].tick;
                if (wrong <= 3) $display("  %0s %0s: cluster %0s out although a remote peak beats it", case_name,
                                         w.name, key);
            end
        end
    $display("%0s %0s: %0d candidates, %0d missing, %0d flagged, %0d out against a stronger remote peak, timeouts %0d and %0d, frames below the watermark %0d and %0d",
             case_name, w.name, total, missing, flagged_count, wrong, timeouts_left - timeouts_before[0],
             timeouts_right - timeouts_before[1], below_left - below_before[0], below_right - below_before[1]);
    if (last_bad >= 0)
        $display("  %0s %0s: the last wrong decision is the candidate of tick %0d, %0d ticks into the window",
                 case_name, w.name, last_bad, last_bad - w.first);
    note(total >= 20, {w.name, ": the window holds candidates"});
    note(missing == 0, {w.name, ": every winning candidate is a cluster on both sides"});
    note(flagged_count == 0, {w.name, ": no cluster flagged"});
    note(wrong == 0, {w.name, ": no candidate beaten by a remote peak is a cluster"});
    note(timeouts_left == timeouts_before[0] && timeouts_right == timeouts_before[1],
         {w.name, ": every decision by watermark, none by timeout"});
    note(below_left == below_before[0] && below_right == below_before[1],
         {w.name, ": no frame taken as below the watermark"});
endtask

function automatic integer strays;
    integer i, count;
    string  key;
    integer known [string];
    for (i = 0; i < judged.size(); i = i + 1) known[$sformatf("%0d %0d", judged[i].tick, judged[i].energy)] = 1;
    count = 0;
    if (got_left.first(key))
        do if (!known.exists(key)) count = count + 1; while (got_left.next(key));
    if (got_right.first(key))
        do if (!known.exists(key)) count = count + 1; while (got_right.next(key));
    return count;
endfunction

// RUN
task automatic run(input longint first, input longint last);
    longint now, t;
    integer i, lane, j, wi;
    integer timeouts_before [2], below_before [2];
    candidate_t c;
    for (now = first; now < last; now = now + 1) begin
        @(negedge fit_clk);
        now_tick = now;
        fit_rst = reset_from >= 0 && now >= reset_from && now < reset_to;
        link_aligned = !(down_from >= 0 && now >= down_from && now < down_to);

        // the far end and the link
        if (far_start_of_burst_at.exists(now)) far_start_of_burst(now);
        if (now % 2 == 0) far_end_sends(now);
        if (flight_word.exists(now)) begin
            reg [51:0] entry;
            entry = flight_word[now];
            if (corrupt_from >= 0 && now >= corrupt_from && now < corrupt_to &&
                (flight_burst[now] || $unsigned($random(seed)) % 2 == 0)) begin
                entry = garble(entry);
                garbled = garbled + 1;
            end
            if (link_aligned && !fit_rst) begin
                buffer_left.push_back(entry);
                buffer_right.push_back(entry);
            end
            flight_word.delete(now);
            flight_burst.delete(now);
        end
        if (fit_rst) begin
            buffer_left.delete();
            buffer_right.delete();
        end

        // own start of burst
        if (own_pulse.exists(now)) begin
            sob_valid = 1'b1;
            sob_tick  = own_pulse[now];
        end

        // candidates into the merger lanes
        while (planned.size() != 0 && planned[0].tick + MERGER_DELAY <= now) begin
            c = planned.pop_front();
            lane = c.row / 3;
            waiting[lane][waiting_tail[lane] % 64] = c;
            waiting_tail[lane] = waiting_tail[lane] + 1;
        end

        // window bookkeeping: counters at the start, judgement once every
        // candidate has had its full wait
        for (wi = 0; wi < windows.size(); wi = wi + 1) begin
            if (now == windows[wi].first - 2) begin
                window_start_timeouts[wi][0] = timeouts_left;
                window_start_timeouts[wi][1] = timeouts_right;
                window_start_below[wi][0] = below_left;
                window_start_below[wi][1] = below_right;
            end
            if (now == windows[wi].last + MERGER_DELAY + TM + 20) begin
                timeouts_before = window_start_timeouts[wi];
                below_before = window_start_below[wi];
                judge(windows[wi], timeouts_before, below_before);
            end
        end

        for (j = 0; j < 3; j = j + 1) begin
            present_heads();
            present_candidates();
            if (j < 2) begin
                @(negedge fit_clk);
                sob_valid = 1'b0;
            end
        end
    end
endtask

// SCENARIOS
// Board ticks start at 1000. Before the first start of burst the far end's
// own axis lies near this board's, except in the pre-burst axis scenario.
// Bursts: B0 at 2000 sets a base on a clean link, B1 at 3000 (2600 in one
// case) meets the disturbance, and B2 at 5000 has the far end's burst frame
// arrive ahead of the board's own start of burst.
localparam longint B0 = 2000, B2 = 5000;
longint B1 = 3000;

task automatic standard_bursts(input longint b1_ready, input integer b1_pulse_delay = 0);
    longint early;
    own_pulse[B0] = B0;
    far_start_of_burst_at[B0] = 1;
    own_pulse[B1 + b1_pulse_delay] = B1;
    far_start_of_burst_at[B1] = 1;
    // B2: the burst frame is sent at the first even tick with B2 closed and
    // arrives LINK_DELAY later; the board's own pulse comes six ticks after it
    early = B2 + CLOSE_DELAY + ((B2 + CLOSE_DELAY) % 2) + LINK_DELAY;
    own_pulse[early + 6] = B2;
    far_start_of_burst_at[B2] = 1;
    add_window("after B0", B0 + SETTLE, B1 - 250);
    add_window("after B1", b1_ready + SETTLE, B1 + 1500);
    add_window("after B2", early + 6 + SETTLE, B2 + 1500);
endtask

initial begin
    string scenario;
    longint stop;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "clean";
    case_name = scenario;
    train_end = 1100;
    stop = B2 + 1500 + MERGER_DELAY + TM + 40;

    case (scenario)
    // A run without disturbance, so the windows show that the bench passes
    // a receiver that follows the rules.
    "clean":
        standard_bursts(B1 + 12);
    // The link is down from 15 ticks before B1 to 45 after, so the far end's
    // burst frame for B1 is lost.
    "link_down_across_burst": begin
        down_from = B1 - 15;
        down_to   = B1 + 45;
        standard_bursts(down_to);
    end
    // The same for 3 us, as a lane reset held by a control bit gives.
    "link_down_3us_across_burst": begin
        down_from = B1 - 20;
        down_to   = B1 + 100;
        standard_bursts(down_to);
    end
    // The link goes down just after the own start of burst and comes back
    // 23 ticks later, after the burst frame was due.
    "link_down_after_own_burst": begin
        down_from = B1 + 2;
        down_to   = B1 + 25;
        standard_bursts(down_to);
    end
    // The burst frame is lost while the link is down, and the own start of
    // burst takes effect during the outage, 20 ticks late.
    "link_down_own_burst_late": begin
        down_from = B1 + 5;
        down_to   = B1 + 40;
        standard_bursts(down_to, 20);
    end
    // The same with B1 only 600 ticks after B0, so the far end's ticks of
    // the new burst soon pass the watermark that the old base left.
    "link_down_after_short_burst": begin
        B1 = B0 + 600;
        down_from = B1 - 15;
        down_to   = B1 + 45;
        standard_bursts(down_to);
    end
    // Both sides' fit_clk reset from two ticks after the own start of burst
    // B1 until 40 ticks later, so the burst frame arrives while the receiver
    // is in reset.
    "reset_across_burst": begin
        reset_from = B1 + 2;
        reset_to   = B1 + 40;
        standard_bursts(reset_to);
    end
    // Half the frames garbled from 30 ticks before B1 to 30 ticks after,
    // among them the burst frame, with the link aligned throughout.
    "corrupt_across_burst": begin
        corrupt_from = B1 - 30;
        corrupt_to   = B1 + 30;
        standard_bursts(corrupt_to);
    end
    // Training, then idle frames on the far end's own axis, 16904 ticks
    // ahead, then the first start of burst with its burst frame and clean
    // idle frames.
    "idle_before_first_burst": begin
        far_offset = 16904;
        own_pulse[B0] = B0;
        far_start_of_burst_at[B0] = 1;
        add_window("after the first burst", B0 + SETTLE, B0 + 1500);
        stop = B0 + 1500 + MERGER_DELAY + TM + 40;
    end
    default: begin
        $display("ERROR unknown scenario %0s", scenario);
        $display("0 passed, 1 failed");
        $fatal(1);
    end
    endcase

    repeat (4) @(negedge fit_clk);
    fit_rst = 1'b0;
    run(1000, stop);
    note(twice == 0, "no cluster reported twice");
    note(strays() == 0, "every cluster is one of the candidates");
    if (corrupt_from >= 0) note(garbled > 10, $sformatf("%0d frames garbled", garbled));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

endmodule
