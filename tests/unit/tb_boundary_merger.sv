// Neighbour receiver and boundary merger of both sides against the model, and the neighbour-link scenarios.
`timescale 1ns/1ps
module tb_boundary_merger;

integer passed = 0, failed = 0;

task automatic note(input ok, input string what);
    if (ok) passed = passed + 1;
    else begin
        failed = failed + 1;
        if (failed <= 30) $display("FAIL %0s at %0t ns", what, $time);
    end
endtask

reg fit_clk = 1'b0;
always #4.158 fit_clk = ~fit_clk;

reg        fit_rst = 1'b1;
reg [47:0] now_tick = 48'd0;
reg [1:0]  ws = 2'd1;
reg [15:0] tm = 16'd160;

// FRAME FIFOS, one per side, first word fall through
typedef struct packed { logic [48:0] data; logic corrected; logic uncorrectable; } frame_t;
frame_t frames [2][$];
reg     link_aligned [0:1];
reg        sob_valid [0:1] = '{1'b0, 1'b0};
reg [47:0] sob_tick [0:1] = '{48'd0, 48'd0};

// CANDIDATES, one per lane and clock
typedef struct packed { logic [4:0] channel; logic [47:0] tick; logic [15:0] energy; logic [16:0] onset; } max_t;
max_t   pending [2][4][$];

// COLLECTED CLUSTERS
string  got [2][4][$];

genvar gs;
generate
    for (gs = 0; gs < 2; gs = gs + 1) begin : side
        wire         rx_rd_en;
        reg          rx_empty = 1'b1;
        frame_t      head = '0;

        wire         link_up, remote_fallback, watermark_valid;
        wire [15:0]  watermark;
        wire [1583:0] history;
        wire [203:0] floor;
        wire [131:0] unknown;
        wire [31:0]  frames_below;

        neighbour_rx u_rx (
            .fit_clk(fit_clk), .fit_rst(fit_rst), .sob_valid(sob_valid[gs]), .sob_tick(sob_tick[gs]),
            .link_aligned(link_aligned[gs]),
            .rx_empty(rx_empty), .rx_data(head.data), .rx_corrected(head.corrected),
            .rx_uncorrectable(head.uncorrectable), .rx_aligned(1'b1), .rx_rd_en(rx_rd_en),
            .link_up(link_up), .remote_fallback(remote_fallback), .watermark_valid(watermark_valid),
            .watermark(watermark), .history(history), .floor(floor), .unknown(unknown),
            .frames_below(frames_below));

        // The queue is read back a moment after each edge, so pushes made at
        // the edge are seen in the next cycle.
        always @(posedge fit_clk) begin
            if (rx_rd_en && !rx_empty) void'(frames[gs].pop_front());
            #0.5;
            rx_empty = frames[gs].size() == 0;
            head     = rx_empty ? '0 : frames[gs][0];
        end

        reg  [3:0]   max_valid = 4'd0;
        reg  [19:0]  max_channel = 20'd0;
        reg  [191:0] max_tick = 192'd0;
        reg  [63:0]  max_energy = 64'd0;
        reg  [67:0]  max_onset = 68'd0;
        wire [3:0]   clu_valid;
        wire [191:0] clu_tick;
        wire [31:0]  clu_fine;
        wire [63:0]  clu_energy;
        wire [15:0]  clu_flags;
        wire [31:0]  timeouts, flagged, clusters;

        boundary_merger #(.RIGHT(gs)) u_merger (
            .fit_clk(fit_clk), .fit_rst(fit_rst), .now_tick(now_tick), .ws(ws), .tm(tm),
            .no_neighbour(1'b0), .fallback(1'b0),
            .max_valid(max_valid), .max_channel(max_channel), .max_tick(max_tick),
            .max_energy(max_energy), .max_onset(max_onset),
            .link_up(link_up), .remote_fallback(remote_fallback), .watermark_valid(watermark_valid),
            .watermark(watermark), .history(history), .floor(floor), .unknown(unknown),
            .clu_valid(clu_valid), .clu_ready(4'hF), .clu_tick(clu_tick), .clu_fine(clu_fine),
            .clu_energy(clu_energy), .clu_flags(clu_flags),
            .timeouts(timeouts), .flagged(flagged), .clusters(clusters));

        integer l;
        always @(posedge fit_clk) begin
            for (l = 0; l < 4; l = l + 1) begin
                if (clu_valid[l])
                    got[gs][l].push_back($sformatf("%0h %0d %0d %0d", clu_tick[48*l +: 48], clu_fine[8*l +: 8],
                                                   clu_energy[16*l +: 16], clu_flags[4*l +: 4]));
                if (pending[gs][l].size() != 0) begin
                    max_valid[l]             <= 1'b1;
                    max_channel[5*l +: 5]    <= pending[gs][l][0].channel;
                    max_tick[48*l +: 48]     <= pending[gs][l][0].tick;
                    max_energy[16*l +: 16]   <= pending[gs][l][0].energy;
                    max_onset[17*l +: 17]    <= pending[gs][l][0].onset;
                    void'(pending[gs][l].pop_front());
                end else
                    max_valid[l] <= 1'b0;
            end
        end
    end
endgenerate

// one tick is three clocks
task automatic next_tick;
    repeat (3) @(posedge fit_clk);
    now_tick = now_tick + 1;
endtask

task automatic wait_tick(input longint t);
    while (now_tick < t) next_tick();
endtask

function automatic integer timeouts_of(input integer s);
    return s == 0 ? side[0].timeouts : side[1].timeouts;
endfunction

function automatic integer below_of(input integer s);
    return s == 0 ? side[0].frames_below : side[1].frames_below;
endfunction

// EXPECTED CLUSTERS OF ONE SEGMENT
string  want [2][4][$];
integer want_timeouts;
integer want_below;
string  want_name;
integer expected_file;

task automatic read_expected(output integer s);
    string line, name;
    integer lane, n, value;
    for (int i = 0; i < 2; i++) for (int j = 0; j < 4; j++) want[i][j].delete();
    s = -1;
    while ($fgets(line, expected_file) != 0) begin
        if (line.substr(0, 0) == "#") continue;
        if (line.substr(0, 0) == "S") begin
            void'($sscanf(line, "S %d %s", s, want_name));
        end else if (line.substr(0, 0) == "X") begin
            void'($sscanf(line, "X %d %d", n, lane));
            want[n][lane].push_back(line.substr(6, line.len() - 2));
        end else if (line.substr(0, 0) == "W") begin
            void'($sscanf(line, "W %d", want_below));
        end else if (line.substr(0, 0) == "T") begin
            void'($sscanf(line, "T %d", want_timeouts));
            return;
        end
    end
endtask

task automatic compare_segment(input integer s, input integer timeouts_before, input integer below_before);
    integer lane, i, shown, total, bad;
    total = 0; bad = 0; shown = 0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
        if (got[s][lane].size() != want[s][lane].size()) bad = bad + 1;
        for (i = 0; i < want[s][lane].size() && i < got[s][lane].size(); i = i + 1) begin
            total = total + 1;
            if (got[s][lane][i] != want[s][lane][i]) begin
                bad = bad + 1;
                if (shown < 4) begin
                    shown = shown + 1;
                    $display("  %0s lane %0d #%0d: merger '%0s', model '%0s'", want_name, lane, i,
                             got[s][lane][i], want[s][lane][i]);
                end
            end
        end
        if (got[s][lane].size() != want[s][lane].size())
            $display("  %0s lane %0d: %0d clusters, expected %0d", want_name, lane, got[s][lane].size(),
                     want[s][lane].size());
    end
    $display("%0s: %0d clusters compared, %0d differences, %0d timeouts (expected %0d)", want_name, total, bad,
             timeouts_of(s) - timeouts_before, want_timeouts);
    note(bad == 0, {want_name, ": clusters, flags and order as expected"});
    note(timeouts_of(s) - timeouts_before == want_timeouts, {want_name, ": timeouts as expected"});
    if (below_of(s) - below_before != want_below)
        $display("  %0s: %0d frames below the watermark, expected %0d", want_name, below_of(s) - below_before,
                 want_below);
    note(below_of(s) - below_before == want_below, {want_name, ": frames below the watermark as expected"});
endtask

initial begin
    integer file, s, n, lane, channel, energy, onset, value, seg_side, seg_ws, seg_tm, timeouts_before, below_before;
    integer corrected, uncorrectable;
    reg [47:0] at, tick, start;
    reg [48:0] data;
    string line, prefix;
    frame_t f;
    max_t m;

    link_aligned[0] = 1'b1;
    link_aligned[1] = 1'b1;
    if (!$value$plusargs("cases=%s", prefix)) prefix = "merger";
    file = $fopen({prefix, ".stim"}, "r");
    expected_file = $fopen({prefix, ".expected"}, "r");
    if (file == 0 || expected_file == 0) begin
        $display("ERROR cannot open the files %0s.*", prefix);
        $display("0 passed, 1 failed");
        $fatal(1);
    end

    seg_side = -1;
    while ($fgets(line, file) != 0) begin
        case (line.substr(0, 0))
        "S": begin
            void'($sscanf(line, "S %d %h %d %d", seg_side, start, seg_ws, seg_tm));
            read_expected(s);
            if (s != seg_side) note(1'b0, "expected file out of step with the stimulus");
            for (int i = 0; i < 2; i++) for (int j = 0; j < 4; j++) got[i][j].delete();
            fit_rst <= 1'b1;
            ws <= seg_ws;
            tm <= seg_tm;
            repeat (3) @(posedge fit_clk);
            now_tick = start - 20;
            fit_rst <= 1'b0;
            timeouts_before = timeouts_of(seg_side);
            below_before = below_of(seg_side);
        end
        "F": begin
            void'($sscanf(line, "F %d %h %h %d %d", n, at, data, corrected, uncorrectable));
            wait_tick(at);
            f.data = data; f.corrected = corrected; f.uncorrectable = uncorrectable;
            frames[n].push_back(f);
        end
        "C": begin
            void'($sscanf(line, "C %d %h %d %d %h %d %d", n, at, lane, channel, tick, energy, onset));
            wait_tick(at);
            m.channel = channel; m.tick = tick; m.energy = energy; m.onset = onset;
            pending[n][lane].push_back(m);
        end
        "B": begin
            void'($sscanf(line, "B %d %h", n, at));
            wait_tick(at);
            sob_tick[n] <= at;
            sob_valid[n] <= 1'b1;
            @(posedge fit_clk);
            sob_valid[n] <= 1'b0;
        end
        "L": begin
            void'($sscanf(line, "L %d %h %d", n, at, value));
            wait_tick(at);
            link_aligned[n] = value;
        end
        "E": begin
            void'($sscanf(line, "E %h", at));
            wait_tick(at);
            repeat (30) @(posedge fit_clk);
            compare_segment(seg_side, timeouts_before, below_before);
        end
        default: ;
        endcase
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

endmodule
