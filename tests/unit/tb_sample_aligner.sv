// Six sample link receivers and the aligner, driven at lane level, against the rules of the aligned sample set.
`timescale 1ps/1ps
module tb_sample_aligner;

localparam integer TICK       = 24948;            // ps, 40.08 MHz
localparam integer FIT_PERIOD = 8316;
localparam longint ORIGIN     = 64'h3A00_0000;    // free-running tick at time 0
localparam integer LATENCY    = 13;               // nominal link latency register, sender latency 4
localparam integer TIMEOUT    = 16;
localparam integer RECORD_AGE = 4095 / 3 + 8;     // ticks within which a lost-data record is sent
localparam integer WHOLE_AGE  = 1024 / 3 + 60;     // the same once every link delivers again

integer passed = 0, failed = 0;
string  case_name = "power-up";

task automatic note(input bit ok, input string what);
    if (ok) passed = passed + 1;
    else begin
        failed = failed + 1;
        if (failed <= 60) $display("FAIL %0s: %0s", case_name, what);
    end
endtask

// CLOCKS
// Mesochronous: 3.5 lane clocks and 3 fit clocks a tick.
reg lane_clk = 1'b0;
reg fit_clk  = 1'b0;
initial begin
    #1000;
    forever #3564 lane_clk = ~lane_clk;
end
initial begin
    #2300;
    forever #4158 fit_clk = ~fit_clk;
end

reg lane_rst = 1'b1;
reg fit_rst  = 1'b1;

function automatic longint now_tick();
    return ORIGIN + longint'($time / TICK);
endfunction

// RUN SETTINGS
// Sender latency in ticks per link, and the bit delay of every lane.
integer latency [6] = '{4, 4, 4, 4, 4, 4};
integer lane_delay [6][5];
integer sob_delay = 9;                // fit_clk cycles from a start of burst to its base

initial begin
    string text;
    integer values [6];
    for (int l = 0; l < 6; l++)
        for (int k = 0; k < 5; k++)
            lane_delay[l][k] = (5 * l) % 14;
    if ($value$plusargs("latency=%s", text)) begin
        if ($sscanf(text, "%d,%d,%d,%d,%d,%d", values[0], values[1], values[2], values[3], values[4],
                    values[5]) == 6)
            for (int l = 0; l < 6; l++) latency[l] = values[l];
        else begin
            $display("ERROR latency=%0s is not six numbers", text);
            $display("0 passed, 1 failed");
            $fatal(1);
        end
    end
end

// FRAME CODE
// Extended Hamming over positions 0 to 69: parity bits at the powers of
// two, data bits in the other positions in increasing order, overall parity
// at position 0.
function automatic logic [69:0] encode(input logic [61:0] data);
    logic [69:0] code;
    integer d;
    code = '0;
    d = 0;
    for (int p = 1; p < 70; p++)
        if ((p & (p - 1)) != 0) begin
            code[p] = data[d];
            d = d + 1;
        end
    for (int k = 0; k < 7; k++) begin
        logic parity;
        parity = 1'b0;
        for (int p = 1; p < 70; p++)
            if (((p >> k) & 1) != 0 && p != (1 << k)) parity = parity ^ code[p];
        code[1 << k] = parity;
    end
    code[0] = ^code[69:1];
    return code;
endfunction

// The samples of link l at tick t name both, so every set is traced back.
function automatic logic [55:0] samples_of(input integer l, input longint t);
    return {8'(l), 48'(t)};
endfunction

// SENDERS
// Senders restart their count at every start of burst of theirs. Before the
// first one their count runs on its own phase, unrelated to the board's.
longint sender_sob [$] = '{ORIGIN - 1000 - 17};

initial begin
    integer phase;
    if ($value$plusargs("phase=%d", phase)) sender_sob[0] = ORIGIN - 1000 - phase;
end

function automatic longint sender_base(input longint t);
    longint base;
    base = sender_sob[0];
    foreach (sender_sob[i]) if (sender_sob[i] <= t) base = sender_sob[i];
    return base;
endfunction

// Frame j of link l leaves in board tick j and carries sample tick j - latency.
localparam byte NORMAL = 0, ZERO = 1, DOUBLE = 2;
byte override [longint];              // key 8j + l

function automatic logic [69:0] frame_of(input integer l, input longint j);
    longint t;
    logic [69:0] code;
    byte kind;
    t = ORIGIN + j - latency[l];
    code = encode({6'(t - sender_base(t)), samples_of(l, t)});
    kind = override.exists(8 * j + l) ? override[8 * j + l] : NORMAL;
    if (kind == ZERO) code = 70'd0;
    if (kind == DOUBLE) code = code ^ (70'd1 << (3 + 7 * l)) ^ (70'd1 << (40 + 3 * l));
    return code;
endfunction

longint      cache_j [6][4];
logic [69:0] cache_code [6][4];

initial
    for (int l = 0; l < 6; l++)
        for (int i = 0; i < 4; i++) cache_j[l][i] = -1;

function automatic logic [69:0] frame_cached(input integer l, input longint j);
    integer slot;
    slot = int'(j % 4);
    if (cache_j[l][slot] != j) begin
        cache_j[l][slot] = j;
        cache_code[l][slot] = frame_of(l, j);
    end
    return cache_code[l][slot];
endfunction

// LANES
// Four bits a lane clock, earliest in bit 0. Bit n of the stream belongs to
// board tick n / 14, and lane k of a link sends positions 14k to 14k+13.
longint bit_index = 0;
reg [119:0] lane_data = '0;

always @(posedge lane_clk) begin
    for (int l = 0; l < 6; l++)
        for (int k = 0; k < 5; k++)
            for (int b = 0; b < 4; b++) begin
                longint m;
                logic [69:0] code;
                m = bit_index + b - lane_delay[l][k];
                if (m < 0) lane_data[20 * l + 4 * k + b] <= 1'b0;
                else begin
                    code = frame_cached(l, m / 14);
                    lane_data[20 * l + 4 * k + b] <= code[14 * k + int'(m % 14)];
                end
            end
    bit_index <= bit_index + 4;
end

// RECEIVERS
wire [191:0] status;
wire [383:0] link_frame;
wire [5:0]   link_empty, link_pop, link_aligned;
wire [35:0]  link_level;

generate
    for (genvar g = 0; g < 6; g++) begin : link
        sample_link_rx u_rx (
            .lane_clk(lane_clk), .lane_rst(lane_rst), .lane_data(lane_data[20 * g +: 20]),
            .delay_loadn(), .delay_move(), .delay_direction(), .delay_cflag(5'd0),
            .cfg_prbs_enable(1'b0), .status(status[32 * g +: 32]),
            .count_corrected(), .count_uncorrectable(), .count_count_errors(), .count_dropped(),
            .count_acquisitions(), .count_prbs_errors(),
            .delay_taps(), .aligned(link_aligned[g]),
            .fit_clk(fit_clk), .fit_rst(fit_rst), .frame_pop(link_pop[g]), .frame_data(link_frame[64 * g +: 64]),
            .frame_empty(link_empty[g]), .frame_level(link_level[6 * g +: 6]));
    end
endgenerate

// BOARD TICK AND BURST BASE
reg [47:0] fit_tick  = 48'(ORIGIN);
reg [47:0] sob_tick  = '0;
reg        sob_valid = 1'b0;
longint    board_sob [$];             // every start of burst of the board
longint    sob_queue [$];             // those whose base has not reached fit_clk

always @(posedge fit_clk) begin
    fit_tick  <= 48'(now_tick());
    sob_valid <= 1'b0;
    if (sob_queue.size() != 0 && $time >= (sob_queue[0] - ORIGIN) * TICK + sob_delay * FIT_PERIOD) begin
        sob_valid <= 1'b1;
        sob_tick  <= 48'(sob_queue[0]);
        void'(sob_queue.pop_front());
    end
end

function automatic longint board_base(input longint t);
    longint base;
    base = 0;
    foreach (board_sob[i]) if (board_sob[i] <= t) base = board_sob[i];
    return base;
endfunction

function automatic longint relative(input longint t);
    return (t - board_base(t)) & 64'hFFFF_FFFF;
endfunction

// ALIGNER
wire         set_valid, set_restart, lost_write;
wire [47:0]  set_tick, lost_record;
wire [5:0]   set_live, joined_links;
wire [335:0] set_sample;
wire [31:0]  count_dropped, count_tick_steps;

sample_aligner dut (
    .fit_clk(fit_clk), .fit_rst(fit_rst),
    .link_data(link_frame), .link_empty(link_empty), .link_pop(link_pop), .link_aligned(link_aligned),
    .link_level(link_level),
    .fit_tick(fit_tick), .sob_tick(sob_tick), .sob_valid(sob_valid),
    .cfg_latency(16'(LATENCY)), .cfg_timeout(8'(TIMEOUT)),
    .set_valid(set_valid), .set_tick(set_tick), .set_live(set_live), .set_restart(set_restart),
    .set_sample(set_sample), .count_dropped(count_dropped), .count_tick_steps(count_tick_steps),
    .joined_links(joined_links), .lost_full(1'b0), .lost_write(lost_write), .lost_record(lost_record));

// TICK AXIS
// The board's tick of a set minus the senders' tick of its samples, from
// sample tick first on. It changes where the senders restart off the
// board's start of burst, and up to sample tick last either offset is taken,
// because the correction lands at a decision point and not at the restart.
typedef struct { longint first; longint last; longint offset; } axis_t;
axis_t  axis [$];
longint axis_seen = 0;                // offset of the latest set of link 0

task automatic move_axis(input longint first, input longint last, input longint offset);
    axis.push_back('{first, last, offset});
endtask

function automatic longint axis_offset(input longint u);
    longint offset;
    offset = 0;
    foreach (axis[i]) if (axis[i].first <= u) offset = axis[i].offset;
    return offset;
endfunction

function automatic bit axis_moving(input longint u);
    bit moving;
    moving = 0;
    foreach (axis[i]) if (axis[i].first <= u) moving = u <= axis[i].last;
    return moving;
endfunction

function automatic longint axis_previous(input longint u);
    longint offset, previous;
    offset = 0;
    previous = 0;
    foreach (axis[i])
        if (axis[i].first <= u) begin
            previous = offset;
            offset = axis[i].offset;
        end
    return previous;
endfunction

function automatic bit placed_right(input integer l, input longint t, input logic [55:0] sample);
    longint u;
    u = longint'(sample[47:0]);
    if (sample[55:48] != 8'(l)) return 0;
    return t - u == axis_offset(u) || (axis_moving(u) && t - u == axis_previous(u));
endfunction

// OBSERVATION
// Per tick, the links whose live samples reached a set at that tick, and
// how many sets carried the tick.
bit [5:0] live_at [longint];
integer   sets_at [longint];
bit       armed = 0;
longint   last_set = -1;

typedef struct { longint at; longint count; longint tick; } record_t;
record_t records [$];

// Per case
integer misplaced = 0, zero_live = 0, backwards = 0;

always @(posedge fit_clk)
    if (!fit_rst) begin
        if (set_valid) begin
            longint t;
            bit moving;
            t = longint'(set_tick);
            moving = 0;
            if (set_live[0]) axis_seen = t - longint'(set_sample[47:0]);
            for (int l = 0; l < 6; l++)
                if (set_live[l]) begin
                    if (axis_moving(longint'(set_sample[56 * l +: 48]))) moving = 1;
                    if (!placed_right(l, t, set_sample[56 * l +: 56])) begin
                        if (armed && set_sample[56 * l +: 56] == 56'd0)
                            zero_live = zero_live + 1;
                        if (armed) begin
                            misplaced = misplaced + 1;
                            if (misplaced <= 4)
                                $display("  %0s: set at tick %0h carries link %0d samples %h (link %0d, tick %0h)",
                                         case_name, t, l, set_sample[56 * l +: 56], set_sample[56 * l + 48 +: 8],
                                         set_sample[56 * l +: 48]);
                        end
                    end else begin
                        if (!live_at.exists(t)) live_at[t] = 6'd0;
                        live_at[t] = live_at[t] | 6'(1 << l);
                    end
                end
            if (!sets_at.exists(t)) sets_at[t] = 0;
            sets_at[t] = sets_at[t] + 1;
            // A step back of the axis repeats ticks.
            if (armed && last_set >= 0 && t <= last_set && !moving) begin
                backwards = backwards + 1;
                if (backwards <= 4)
                    $display("  %0s: set at tick %0h after a set at tick %0h", case_name, t, last_set);
            end
            last_set = t;
        end
        if (lost_write) begin
            records.push_back('{now_tick(), longint'(lost_record[47:32]), longint'(lost_record[31:0])});
            $display("  %0s: lost-data record of %0d ticks from burst tick %0d, written at tick %0h",
                     case_name, lost_record[47:32], lost_record[31:0], now_tick());
        end
    end

// Most entries seen in each link buffer since the last clear
integer level_most [6] = '{0, 0, 0, 0, 0, 0};

always @(posedge fit_clk)
    for (int l = 0; l < 6; l++)
        if (int'(link_level[6 * l +: 6]) > level_most[l]) level_most[l] = int'(link_level[6 * l +: 6]);

// STIMULUS HELPERS
task automatic wait_tick(input longint t);
    while (now_tick() < t) @(posedge fit_clk);
endtask

task automatic burst(input longint s);
    sender_sob.push_back(s);
    board_sob.push_back(s);
    sob_queue.push_back(s);
endtask

// The board's start of burst at s, the senders' restart at r.
task automatic burst_apart(input longint s, input longint r);
    sender_sob.push_back(r);
    board_sob.push_back(s);
    sob_queue.push_back(s);
endtask

// The next tick at or after t whose count in the current burst is c.
function automatic longint tick_with_count(input longint t, input integer c);
    longint u;
    u = t;
    while (6'(u - sender_base(u)) != 6'(c)) u = u + 1;
    return u;
endfunction

// Frames that leave in board ticks [from, from + n) on the links of mask.
task automatic damage(input logic [5:0] mask, input longint from, input longint n, input byte kind);
    for (longint j = from; j < from + n; j++)
        for (int l = 0; l < 6; l++)
            if (mask[l]) override[8 * (j - ORIGIN) + l] = kind;
endtask

function automatic integer repeated(input longint from, input longint to);
    integer n;
    n = 0;
    for (longint t = from; t < to; t++)
        if (sets_at.exists(t) && sets_at[t] > 1) n = n + 1;
    return n;
endfunction

function automatic integer records_between(input longint from, input longint to);
    integer n;
    n = 0;
    foreach (records[i]) if (records[i].at >= from && records[i].at < to) n = n + 1;
    return n;
endfunction

function automatic longint ticks_lost_between(input longint from, input longint to);
    longint n;
    n = 0;
    foreach (records[i]) if (records[i].at >= from && records[i].at < to) n = n + records[i].count;
    return n;
endfunction

longint steps_before, drops_before;

task automatic new_case(input string name);
    case_name = name;
    misplaced = 0;
    zero_live = 0;
    backwards = 0;
    steps_before = count_tick_steps;
    drops_before = count_dropped;
endtask

task automatic expect_whole(input logic [5:0] mask, input longint from, input longint to, input string what);
    integer n;
    longint first;
    logic [5:0] absent;
    n = 0;
    first = 0;
    absent = 6'd0;
    for (longint t = from; t < to; t++)
        if (!live_at.exists(t) || (live_at[t] & mask) != mask) begin
            if (n == 0) first = t;
            n = n + 1;
            absent = absent | (mask & ~(live_at.exists(t) ? live_at[t] : 6'd0));
        end
    note(n == 0, $sformatf("%0s: %0d of the ticks %0h to %0h without live samples of links %b (links %b, first %0h)",
                           what, n, from, to - 1, mask, absent, first));
endtask

task automatic expect_no_step(input string what);
    note(count_tick_steps == steps_before, $sformatf("%0s: %0d tick steps counted", what,
                                                     count_tick_steps - steps_before));
endtask

task automatic expect_no_skew_drop(input string what);
    note(count_dropped == drops_before, $sformatf("%0s: %0d frames dropped for skew", what,
                                                  count_dropped - drops_before));
endtask

task automatic expect_on_axis(input string what);
    note(misplaced == 0, $sformatf("%0s: %0d live samples not those of the set's tick, %0d of them all-zero words",
                                   what, misplaced, zero_live));
    note(backwards == 0, $sformatf("%0s: %0d sets at or before the tick of the set before", what, backwards));
endtask

// One line a case: the cycles at which the base of a start of burst and
// the frames of its tick reached the aligner, and what the case cost.
longint fit_cycle = 0;
longint watched_tick = -1;
longint base_cycle = -1;
longint frame_cycle [6];
integer fails_before = 0;

always @(posedge fit_clk) begin
    fit_cycle <= fit_cycle + 1;
    if (sob_valid && longint'(sob_tick) == watched_tick && base_cycle < 0) base_cycle = fit_cycle;
    for (int l = 0; l < 6; l++)
        if (!link_empty[l] && link_frame[64 * l +: 48] == 48'(watched_tick) && frame_cycle[l] < 0)
            frame_cycle[l] = fit_cycle;
end

task automatic watch(input longint t);
    watched_tick = t;
    base_cycle = -1;
    for (int l = 0; l < 6; l++) frame_cycle[l] = -1;
    fails_before = failed;
endtask

task automatic summary();
    string arrivals;
    arrivals = "";
    for (int l = 0; l < 6; l++)
        arrivals = {arrivals, $sformatf(" %0d", frame_cycle[l] < 0 ? -999 : frame_cycle[l] - base_cycle)};
    $display("%0s %0s: base at cycle %0d, frames of its tick%0s cycles later; steps %0d, skew drops %0d",
             failed == fails_before ? "ok  " : "FAIL", case_name, base_cycle, arrivals,
             count_tick_steps - steps_before, count_dropped - drops_before);
endtask

// Bases are swept in fit_clk cycles after their start of burst, finely
// where the frames of that tick reach the aligner (about 40 cycles with a
// sender latency of 4 ticks).
function automatic integer next_delay(input integer delay);
    return (delay >= 34 && delay < 48) ? delay + 1 : (delay == 30) ? 34 : delay + 6;
endfunction

// The first lost-data record written from tick t0 on starts at the first
// tick that the links of mask did not deliver, at t0 or a few ticks later
// (the frame before t0 when the frame hold discards it), and counts no tick
// that every link of mask delivered live. The records found are counted.
task automatic expect_record(input logic [5:0] mask, input longint t0, input longint last, output integer n);
    integer lacking;
    longint from;
    n = 0;
    foreach (records[i])
        if (records[i].at >= t0 && records[i].at < now_tick()) begin
            n = n + 1;
            if (n == 1) begin
                from = 0;
                for (longint u = t0 - 1; u <= t0 + 8; u++) if (records[i].tick == relative(u)) from = u;
                note(from != 0, $sformatf("record starts at burst tick %0d, expected %0d to %0d", records[i].tick,
                                          relative(t0 - 1), relative(t0 + 8)));
                lacking = 0;
                if (from != 0)
                    for (longint u = from; u < last; u++)
                        if (!live_at.exists(u) || (live_at[u] & mask) != mask) lacking = lacking + 1;
                note(from == 0 || records[i].count <= lacking,
                     $sformatf("record of %0d ticks from burst tick %0d, where links %b lack only %0d ticks",
                               records[i].count, records[i].tick, mask, lacking));
            end
        end
endtask

// The first record written from tick t0 on starts at t0 exactly, and the
// records from t0 on count the ticks up to last that the links of mask
// did not deliver live, each of them once.
task automatic expect_record_at(input logic [5:0] mask, input longint t0, input longint last, output integer n);
    integer lacking;
    longint total;
    lacking = 0;
    for (longint u = t0; u < last; u++)
        if (!live_at.exists(u) || (live_at[u] & mask) != mask) lacking = lacking + 1;
    n = 0;
    total = 0;
    foreach (records[i])
        if (records[i].at >= t0 && records[i].at < now_tick()) begin
            n = n + 1;
            total = total + records[i].count;
            if (n == 1)
                note(records[i].tick == relative(t0), $sformatf("record starts at burst tick %0d, expected %0d",
                                                               records[i].tick, relative(t0)));
        end
    note(n >= 1 && total == lacking, $sformatf("%0d records of %0d ticks from burst tick %0d, where links %b lack %0d",
                                               n, total, relative(t0), mask, lacking));
endtask

// STATUS WORD
// [0] aligned, [1] live, [5:2] bit offset of lane 0, 0 above. Every link
// has its own bit delay, so lane 0's offset differs from link to link by
// the difference of those delays, modulo 14.
task automatic check_status();
    integer offset [6];
    integer sign_up, sign_down;
    for (int l = 0; l < 6; l++) begin
        logic [31:0] word;
        word = status[32 * l +: 32];
        note(word[1:0] == 2'b11, $sformatf("link %0d of status %h: aligned and live read %b, expected 11", l, word,
                                            word[1:0]));
        note(word[31:6] == 26'd0, $sformatf("link %0d of status %h: bits 31:6 are not 0", l, word));
        offset[l] = word[5:2];
    end
    sign_up = 0;
    sign_down = 0;
    for (int l = 1; l < 6; l++) begin
        if ((offset[l] - offset[0] - lane_delay[l][0] + lane_delay[0][0] + 28) % 14 == 0) sign_up = sign_up + 1;
        if ((offset[l] - offset[0] + lane_delay[l][0] - lane_delay[0][0] + 28) % 14 == 0) sign_down = sign_down + 1;
    end
    note(sign_up == 5 || sign_down == 5,
         $sformatf("lane 0 offsets %0d %0d %0d %0d %0d %0d follow the bit delays %0d %0d %0d %0d %0d %0d",
                   offset[0], offset[1], offset[2], offset[3], offset[4], offset[5], lane_delay[0][0],
                   lane_delay[1][0], lane_delay[2][0], lane_delay[3][0], lane_delay[4][0], lane_delay[5][0]));
endtask

// At one start of burst the senders restart 5 ticks off the board's and
// the axis moves with their flagged restart. At the next they restart 3
// ticks off, 34 count periods after their last restart, so after a count of
// 63 and not flagged, and the base must move the axis by its decision point.
// A step back loses nothing, and a step forward loses the ticks it skips,
// which only judge_forward checks.
task automatic off_bursts(input bit judge_forward);
    integer firsts [2] = '{5, -5};
    integer seconds [2] = '{-3, 3};
    longint s1, s2, r1, r2, shift, lost;
    for (int round = 0; round < 2; round++)
        for (int delay = 0; delay <= 120; delay = next_delay(delay)) begin
            sob_delay = delay;
            s1 = tick_with_count(now_tick() + 150, 40);
            r1 = s1 + firsts[round];
            r2 = r1 + 34 * 64;
            s2 = r2 - seconds[round];
            new_case($sformatf("senders %0d ticks off the start of burst, then %0d after a count of 63, bases %0d cycles after them",
                               firsts[round], seconds[round], delay));
            watch(s2);

            shift = (s1 - r1) - axis_offset(s1 - 200);
            burst_apart(s1, r1);
            move_axis(r1 < s1 ? r1 : s1, s1 + 50, s1 - r1);
            wait_tick(s2 - 100);
            note(count_tick_steps - steps_before == (shift != 0 ? 1 : 0),
                 $sformatf("%0d tick steps counted for a flagged restart %0d ticks off, expected %0d",
                           count_tick_steps - steps_before, firsts[round], shift != 0));
            lost = ticks_lost_between(s1 - 100, now_tick());
            if (shift <= 0 || judge_forward)
                note(lost == (shift > 0 ? shift : 0), $sformatf("%0d ticks reported lost for a step of %0d", lost, shift));
            expect_whole(6'h3F, s1 + 100, s2 - 150, "every link after the flagged restart");

            steps_before = count_tick_steps;
            shift = (s2 - r2) - (s1 - r1);
            note(6'(r2 - 1 - sender_base(r2 - 1)) == 6'd63, "the senders count 63 before their restart");
            burst_apart(s2, r2);
            move_axis(r2 < s2 ? r2 : s2, s2 + 50, s2 - r2);
            wait_tick(s2 + 300 + RECORD_AGE);
            note(count_tick_steps - steps_before == 1,
                 $sformatf("%0d tick steps counted for a restart after a count of 63, %0d ticks off, expected 1",
                           count_tick_steps - steps_before, seconds[round]));
            lost = ticks_lost_between(s2 - 100, now_tick());
            if (shift <= 0 || judge_forward)
                note(lost == (shift > 0 ? shift : 0), $sformatf("%0d ticks reported lost for a step of %0d", lost, shift));
            expect_whole(6'h3F, s2 + 60, s2 + 300, "every link once moved");
            note(repeated(s2 + 60, s2 + 300) == 0, "no tick carried by two sets once moved");
            expect_on_axis("sets");
            expect_no_skew_drop("aligner");
            summary();
        end
endtask

// CASES
longint s0;

initial begin
    string which;
    longint t0, s1, s2;
    integer n;

    if (!$value$plusargs("case=%s", which)) which = "restart_after_zero";
    repeat (20) @(posedge lane_clk);
    lane_rst = 1'b0;
    fit_rst  = 1'b0;

    // ACQUISITION AND FIRST START OF BURST
    // The senders' own count before it may be a step; only what follows is
    // judged.
    case_name = "acquisition";
    while (link_aligned != 6'h3F && now_tick() < ORIGIN + 30000) @(posedge fit_clk);
    note(link_aligned == 6'h3F, $sformatf("links %b aligned after %0d ticks", link_aligned, now_tick() - ORIGIN));
    if (which != "unflagged_first_burst") begin
        s0 = now_tick() + 200;
        burst(s0);
        wait_tick(s0 + 400);
        armed = 1;
        last_set = -1;
        new_case("first burst");
        wait_tick(s0 + 1000);
        expect_whole(6'h3F, s0 + 400, s0 + 900, "steady burst");
        expect_on_axis("steady burst");
        expect_no_step("steady burst");
        expect_no_skew_drop("steady burst");
        case_name = "status";
        check_status();
    end

    case (which)
        // The first start of burst comes where the senders' own count would
        // be 0 anyway, so their restart follows a count of 63 and is not
        // flagged. The sets before it are placed from that count, off the
        // board's axis, and the base must move them by its decision point.
        // The base's delay (+delay) and the senders' phase (+phase) come
        // from the run.
        "unflagged_first_burst": begin
            integer delay;
            longint own;
            if ($value$plusargs("delay=%d", delay)) sob_delay = delay;
            s0 = tick_with_count(now_tick() + 200, 0);
            note(6'(s0 - 1 - sender_base(s0 - 1)) == 6'd63, "the senders count 63 just before the start of burst");
            wait_tick(s0 - 20);
            own = axis_seen;
            note(own != 0, "the senders' own count places the sets off the board's first base");
            move_axis(s0 - 2000, s0 - 2000, own);
            move_axis(s0, s0 + 50, 0);
            armed = 1;
            last_set = -1;
            new_case($sformatf("first start of burst after a count of 63, axis %0d ticks off, base %0d cycles after it",
                               own, sob_delay));
            watch(s0);
            burst(s0);
            wait_tick(s0 + 400 + RECORD_AGE);
            note(count_tick_steps - steps_before == 1,
                 $sformatf("%0d tick steps counted at the first start of burst, expected 1",
                           count_tick_steps - steps_before));
            expect_on_axis("sets");
            expect_whole(6'h3F, s0 + 60, s0 + 400, "every link once moved");
            expect_no_skew_drop("aligner");
            note(repeated(s0 + 60, s0 + 400) == 0, "no tick carried by two sets once moved");
            note(records_between(s0 - 100, now_tick() + 1) == 0, "no lost-data record for the first step");
            summary();
            case_name = "status";
            check_status();
        end

        // Two starts of burst 23 or 46 ticks apart. The first comes a whole
        // number of count periods after the burst before, so its senders'
        // restart follows a count of 63 and is not flagged, while the second
        // one is. Neither may move the axis. The first round, with the first
        // start of burst 5 ticks off the count period, has both flagged. Each
        // base arrives before the restart frame of the next start of burst.
        "close_burst_unflagged": begin
            integer gaps [3] = '{23, 23, 46};
            integer offsets [3] = '{5, 0, 0};
            for (int round = 0; round < 3; round++)
                for (int delay = 0; delay <= 60; delay = next_delay(delay)) begin
                    s1 = sender_base(now_tick());
                    s1 = s1 + 64 * ((now_tick() + 150 - s1) / 64) + offsets[round];
                    s2 = s1 + gaps[round];
                    sob_delay = delay;
                    new_case($sformatf("starts of burst %0d ticks apart, the first %0s, bases %0d cycles after them",
                                       gaps[round], offsets[round] == 0 ? "after a count of 63" : "flagged", delay));
                    watch(s2);
                    burst(s1);
                    burst(s2);
                    wait_tick(s2 + 200 + WHOLE_AGE);
                    expect_whole(6'h3F, s1 - 100, s2 + 200, "every link");
                    expect_on_axis("sets");
                    expect_no_step("tick axis");
                    expect_no_skew_drop("aligner");
                    note(repeated(s1 - 100, s2 + 200) == 0, "no tick carried by two sets");
                    note(records_between(s1 - 100, now_tick() + 1) == 0, "no lost-data record");
                    summary();
                end
        end

        // A plain wrap of the count 2 to 10 ticks before a start of burst
        // whose senders restart with the board, flagged.
        "wrap_before_burst": begin
            integer wraps [3] = '{2, 5, 10};
            for (int round = 0; round < 3; round++)
                for (int delay = 0; delay <= 120; delay = next_delay(delay)) begin
                    s1 = tick_with_count(now_tick() + 150, 0) + wraps[round];
                    sob_delay = delay;
                    new_case($sformatf("start of burst %0d ticks after a wrap, base %0d cycles after it", wraps[round],
                                       delay));
                    watch(s1);
                    burst(s1);
                    wait_tick(s1 + 200 + WHOLE_AGE);
                    expect_whole(6'h3F, s1 - 100, s1 + 200, "every link");
                    expect_on_axis("sets");
                    expect_no_step("tick axis");
                    expect_no_skew_drop("aligner");
                    note(repeated(s1 - 100, s1 + 200) == 0, "no tick carried by two sets");
                    note(records_between(s1 - 100, now_tick() + 1) == 0, "no lost-data record");
                    summary();
                end
        end

        "unflagged_off_burst": off_bursts(1'b0);

        // The same, judging the ticks that each step forward skips.
        "off_burst_lost_ticks": off_bursts(1'b1);

        // A start of burst 64k + 1 ticks after the one before, so that the
        // senders' counts run 63, 0, 0, 1, 2. The base reaches fit_clk from
        // well before the restart frame to after it.
        "restart_after_zero": begin
            for (int delay = 0; delay <= 60; delay = next_delay(delay)) begin
                s1 = board_sob[board_sob.size() - 1];
                s2 = s1 + 64 * ((now_tick() + 150 - s1) / 64) + 1;
                sob_delay = delay;
                new_case($sformatf("start of burst after a frame of count 0, base %0d cycles after it", delay));
                watch(s2);
                burst(s2);
                wait_tick(s2 + 200 + WHOLE_AGE);
                expect_whole(6'h3F, s2 - 100, s2 + 200, "every link");
                expect_on_axis("sets");
                expect_no_step("tick axis");
                expect_no_skew_drop("aligner");
                note(repeated(s2 - 100, s2 + 200) == 0, "no tick carried by two sets");
                note(records_between(s2 - 100, now_tick() + 1) == 0, "no lost-data record");
                summary();
            end
        end

        // The five lanes of one link go low, from a frame whose count would
        // have been 58 to 63, for 300 ticks; the other links run on.
        "zero_one_link": begin
            integer counts [3] = '{58, 61, 63};
            integer links [3] = '{2, 0, 5};
            for (int round = 0; round < 3; round++) begin
                integer z;
                logic [5:0] others;
                z = links[round];
                others = 6'h3F & ~6'(1 << z);
                t0 = tick_with_count(now_tick() + 100, counts[round]);
                new_case($sformatf("link %0d low from count %0d", z, counts[round]));
                damage(6'(1 << z), t0 + latency[z], 300, ZERO);
                wait_tick(t0 + 150);
                note((status[32 * z +: 32] & 32'hFFFF_FFC3) == 32'd0,
                     $sformatf("link %0d status %h while low: aligned and live clear, 0 above bit 5", z,
                               status[32 * z +: 32]));
                wait_tick(t0 + 300 + 600);
                expect_whole(others, t0 - 100, t0 + 300 + 500, "the other links");
                expect_whole(6'(1 << z), t0 + 300 + 300, t0 + 300 + 500, "the link back");
                expect_on_axis("sets");
                expect_no_step("tick axis");
                note(repeated(t0 - 100, t0 + 800) == 0, "no tick carried by two sets");
                wait_tick(t0 + 300 + 600 + RECORD_AGE);
                expect_record(6'(1 << z), t0, t0 + 300 + 500, n);
                note(n >= 1, "the ticks of the link are reported lost");
            end
        end

        // The fastest link goes low for 200 ticks while the others are 8 to
        // 14 ticks behind it, so its buffer holds the last frames before
        // the outage and the first zero words until they reach their sets.
        "zero_fast_link": begin
            integer z, lead;
            logic [5:0] others;
            z = 0;
            for (int l = 1; l < 6; l++) if (latency[l] < latency[z]) z = l;
            others = 6'h3F & ~6'(1 << z);
            lead = 0;
            for (int l = 0; l < 6; l++) if (latency[l] - latency[z] > lead) lead = latency[l] - latency[z];
            t0 = tick_with_count(now_tick() + 300, 40);
            new_case($sformatf("link %0d, %0d ticks ahead of the slowest, low from count 40 for 200 ticks", z, lead));
            for (int l = 0; l < 6; l++) level_most[l] = 0;
            damage(6'(1 << z), t0 + latency[z], 200, ZERO);
            wait_tick(t0);
            $display("  %0s: link %0d buffer held up to %0d entries", case_name, z, level_most[z]);
            note(level_most[z] >= lead && level_most[z] < 32,
                 $sformatf("link %0d buffer held up to %0d entries, expected %0d to 31", z, level_most[z], lead));
            wait_tick(t0 + 200 + 600);
            expect_whole(6'(1 << z), t0 - 300, t0, "the fast link up to its first zero word");
            expect_whole(others, t0 - 300, t0 + 200 + 500, "the other links");
            expect_whole(6'(1 << z), t0 + 200 + 300, t0 + 200 + 500, "the link back");
            expect_on_axis("sets");
            expect_no_step("tick axis");
            note(repeated(t0 - 300, t0 + 700) == 0, "no tick carried by two sets");
            wait_tick(t0 + 200 + 600 + RECORD_AGE);
            expect_record_at(6'(1 << z), t0, t0 + 200 + 500, n);
        end

        // The fastest link, 24 to 28 ticks ahead of the others, takes four bad
        // frames (double errors, then all-zero words) and drops. It locks
        // again 20 frames later, while its buffer still holds entries from
        // before the drop.
        "drop_far_ahead": begin
            integer z, lead;
            logic [5:0] others;
            longint dropped, head;
            byte kinds [2] = '{DOUBLE, ZERO};
            z = 0;
            for (int l = 1; l < 6; l++) if (latency[l] < latency[z]) z = l;
            others = 6'h3F & ~6'(1 << z);
            lead = 0;
            for (int l = 0; l < 6; l++) if (latency[l] - latency[z] > lead) lead = latency[l] - latency[z];
            for (int round = 0; round < 2; round++) begin
                t0 = tick_with_count(now_tick() + 300, 40);
                new_case($sformatf("link %0d, %0d ticks ahead of the slowest, four %0s frames from count 40", z, lead,
                                   kinds[round] == ZERO ? "all-zero" : "double-error"));
                for (int l = 0; l < 6; l++) level_most[l] = 0;
                damage(6'(1 << z), t0 + latency[z], 4, kinds[round]);
                wait_tick(t0);
                $display("  %0s: link %0d buffer held up to %0d entries", case_name, z, level_most[z]);
                note(level_most[z] >= lead && level_most[z] < 32,
                     $sformatf("link %0d buffer held up to %0d entries, expected %0d to 31", z, level_most[z], lead));

                // The lock must come back while entries from before the drop wait.
                while (link_aligned[z] && now_tick() < t0 + 100) @(posedge fit_clk);
                dropped = now_tick();
                while (!link_aligned[z] && now_tick() < t0 + 300) @(posedge fit_clk);
                head = link_empty[z] ? -1 : longint'(link_frame[64 * z +: 48]);
                $display("  %0s: link %0d locked again %0d ticks after its drop, its head at tick %0h", case_name, z,
                         now_tick() - dropped, head);
                note(head >= 0 && head < t0, $sformatf("link %0d locks again with an entry from before tick %0h at its head",
                                                       z, t0));
                wait_tick(t0 + 700);
                note(joined_links[z], $sformatf("link %0d joined again (joined %b)", z, joined_links));
                expect_whole(6'(1 << z), t0 - 300, t0, "the fast link up to its first bad frame");
                expect_whole(others, t0 - 300, t0 + 600, "the other links");
                expect_whole(6'(1 << z), t0 + 300, t0 + 600, "the link back");
                expect_on_axis("sets");
                expect_no_step("tick axis");
                note(repeated(t0 - 300, t0 + 600) == 0, "no tick carried by two sets");
                wait_tick(t0 + 700 + RECORD_AGE);
                expect_record_at(6'(1 << z), t0, t0 + 600, n);
            end
        end

        // Every link goes low at once, from frames of count 20, 35 and 60,
        // for 170, 100 and 260 ticks.
        "zero_every_link": begin
            integer counts [3] = '{20, 35, 60};
            integer lengths [3] = '{170, 100, 260};
            for (int round = 0; round < 3; round++) begin
                t0 = tick_with_count(now_tick() + 100, counts[round]);
                new_case($sformatf("every link low from count %0d for %0d ticks", counts[round], lengths[round]));
                damage(6'h3F, t0 + latency[0], lengths[round], ZERO);
                wait_tick(t0 + lengths[round] + 600);
                expect_whole(6'h3F, t0 - 100, t0, "before the outage");
                expect_whole(6'h3F, t0 + lengths[round] + 300, t0 + lengths[round] + 500, "after the outage");
                expect_on_axis("sets");
                wait_tick(t0 + lengths[round] + 600 + RECORD_AGE);
                expect_record(6'h3F, t0, t0 + lengths[round] + 500, n);
                note(n == 1, $sformatf("%0d lost-data records for the outage, expected 1", n));
            end
        end

        // Every link goes low at once, and a start of burst of the board and
        // the senders follows within 64 ticks of the first zero word: 100
        // ticks low with the start of burst 20 and 50 ticks in, then 3 ticks
        // low with the start of burst 10 ticks after the first zero word.
        // The short outage can end within 40 ticks, so its sets may count a
        // tick step and only their placement is judged.
        "zero_then_burst": begin
            integer offsets [3] = '{20, 50, 10};
            integer lengths [3] = '{100, 100, 3};
            for (int round = 0; round < 3; round++) begin
                t0 = tick_with_count(now_tick() + 100, 35);
                s1 = t0 + offsets[round];
                new_case($sformatf("every link low from count 35 for %0d ticks, start of burst %0d ticks in",
                                   lengths[round], offsets[round]));
                damage(6'h3F, t0 + latency[0], lengths[round], ZERO);
                burst(s1);
                wait_tick(t0 + 100 + 600);
                expect_whole(6'h3F, t0 - 100, t0, "before the outage");
                expect_whole(6'h3F, t0 + 100 + 300, t0 + 100 + 500, "after the outage");
                expect_on_axis("sets");
                if (lengths[round] > 40) expect_no_step("tick axis");
                wait_tick(t0 + 100 + 600 + RECORD_AGE);
                expect_record(6'h3F, t0, t0 + 100 + 500, n);
                // Three all-zero words are three uncorrectable frames, fewer
                // than drop a link, so they are placeholders and no loss.
                note(n == (lengths[round] > 3 ? 1 : 0),
                     $sformatf("%0d lost-data records for the outage, expected %0d", n, lengths[round] > 3 ? 1 : 0));
            end
        end

        // Four uncorrectable frames in a row on every link at once.
        "drop_together": begin
            for (int round = 0; round < 2; round++) begin
                t0 = now_tick() + 100;
                new_case($sformatf("every link drops at once, latencies %0d %0d %0d %0d %0d %0d", latency[0],
                                   latency[1], latency[2], latency[3], latency[4], latency[5]));
                damage(6'h3F, t0, 4, DOUBLE);
                wait_tick(t0 + 1000);
                note(link_aligned == 6'h3F, $sformatf("links %b aligned again", link_aligned));
                drops_before = count_dropped;
                wait_tick(t0 + 1000 + RECORD_AGE + 200);
                expect_whole(6'h3F, t0 + 1000, t0 + 1000 + RECORD_AGE + 100, "every link back");
                expect_on_axis("sets");
                expect_no_skew_drop("once back");
                note(records_between(t0 + 1000 + RECORD_AGE, now_tick() + 1) == 0, "no lost-data record once back");
            end
        end

        // The slowest link is 15 to 25 ticks later than every other link and
        // locks again last after a drop, so its live heads are behind the
        // joined ones and it can only join while they wait for it. In the
        // first round every link drops at once and the slow link's bad
        // frames last 24 ticks longer. In the second the bad frames carry
        // the same samples on every link. A link that never joins gives a
        // lost-data record every 4095 cycles, so records are counted over
        // two of those periods. Beyond a skew of 25 ticks the other links'
        // buffers overflow here even at power-up.
        "late_after_drop": begin
            integer z, lag, skew;
            bit all_out;
            longint back, joined_at, dropped_at [6], locked_at [6];
            z = 0;
            for (int l = 1; l < 6; l++) if (latency[l] > latency[z]) z = l;
            lag = 64;
            skew = 0;
            for (int l = 0; l < 6; l++)
                if (l != z) begin
                    if (latency[z] - latency[l] < lag) lag = latency[z] - latency[l];
                    if (latency[z] - latency[l] > skew) skew = latency[z] - latency[l];
                end
            note(lag >= 15 && skew <= 25,
                 $sformatf("link %0d is %0d to %0d ticks later than the others, expected 15 to 25", z, lag, skew));
            for (int round = 0; round < 2; round++) begin
                t0 = now_tick() + 100;
                new_case($sformatf("link %0d %0d ticks later than the others, bad frames %0s", z, lag,
                                   round == 0 ? "in the same ticks" : "of the same samples"));
                for (int l = 0; l < 6; l++) begin
                    if (round == 0) damage(6'(1 << l), t0, l == z ? 28 : 4, DOUBLE);
                    else damage(6'(1 << l), t0 + latency[l], 4, DOUBLE);
                    dropped_at[l] = -1;
                    locked_at[l] = -1;
                    level_most[l] = 0;
                end
                all_out = 0;
                while ((locked_at[0] < 0 || locked_at[1] < 0 || locked_at[2] < 0 || locked_at[3] < 0 ||
                        locked_at[4] < 0 || locked_at[5] < 0) && now_tick() < t0 + 1000) begin
                    @(posedge fit_clk);
                    if (link_aligned == 6'h00) all_out = 1;
                    for (int l = 0; l < 6; l++) begin
                        if (!link_aligned[l] && dropped_at[l] < 0) dropped_at[l] = now_tick();
                        if (link_aligned[l] && dropped_at[l] >= 0 && locked_at[l] < 0) locked_at[l] = now_tick();
                    end
                end
                back = now_tick();
                note(link_aligned == 6'h3F, $sformatf("links %b aligned again", link_aligned));
                if (round == 0) note(all_out, "every link out at once");
                for (int l = 0; l < 6; l++)
                    if (l != z)
                        note(locked_at[l] >= 0 && locked_at[l] < locked_at[z],
                             $sformatf("link %0d locked again %0d ticks after the first bad frame, link %0d after %0d",
                                       l, locked_at[l] - t0, z, locked_at[z] - t0));

                // Each round of the wait brings the slow link one count nearer.
                while (joined_links != 6'h3F && now_tick() < back + 200) @(posedge fit_clk);
                joined_at = now_tick();
                $display("  %0s: link %0d locked again %0d ticks after the first bad frame and joined %0d ticks later",
                         case_name, z, back - t0, joined_at - back);
                note(joined_links == 6'h3F,
                     $sformatf("links %b joined within 200 ticks of the last lock", joined_links));
                wait_tick(joined_at + 20);
                drops_before = count_dropped;
                wait_tick(t0 + 400 + 2 * RECORD_AGE);
                expect_whole(6'h3F, joined_at, t0 + 300 + 2 * RECORD_AGE, "every link once joined");
                expect_on_axis("sets");
                expect_no_skew_drop("once joined");
                $display("  %0s: buffers held up to %0d %0d %0d %0d %0d %0d entries", case_name, level_most[0],
                         level_most[1], level_most[2], level_most[3], level_most[4], level_most[5]);
                for (int l = 0; l < 6; l++)
                    note(level_most[l] < 32, $sformatf("link %0d buffer filled (%0d entries)", l, level_most[l]));
                n = records_between(t0, now_tick() + 1);
                note(n == 1, $sformatf("%0d lost-data records from the drop on, expected 1", n));
            end
        end

        // Two starts of burst 50, 64 and 70 ticks apart, the senders
        // restarting with each, the first from a count of 20. The bases
        // reach fit_clk from well before the restart frames to after them.
        "close_bursts": begin
            integer gaps [3] = '{50, 64, 70};
            for (int round = 0; round < 3; round++)
                for (int delay = 0; delay <= 60; delay = next_delay(delay)) begin
                    s1 = tick_with_count(now_tick() + 100, 21);
                    s2 = s1 + gaps[round];
                    sob_delay = delay;
                    new_case($sformatf("two starts of burst %0d ticks apart, bases %0d cycles after them", gaps[round],
                                       delay));
                    watch(s2);
                    burst(s1);
                    burst(s2);
                    wait_tick(s2 + 200 + WHOLE_AGE);
                    expect_whole(6'h3F, s1 - 100, s2 + 200, "every link");
                    expect_on_axis("sets");
                    expect_no_step("tick axis");
                    expect_no_skew_drop("aligner");
                    note(repeated(s1 - 100, s2 + 200) == 0, "no tick carried by two sets");
                    note(records_between(s1 - 100, now_tick() + 1) == 0, "no lost-data record");
                    summary();
                end
        end

        default: note(1'b0, $sformatf("unknown case %0s", which));
    endcase

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

endmodule
