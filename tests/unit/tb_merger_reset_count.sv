`timescale 1ns/1ps
module tb_merger_reset_count;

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

// one tick is three clocks
reg [47:0] now_tick = 48'd100;
integer    phase = 0;
always @(posedge fit_clk) begin
    phase = (phase + 1) % 3;
    if (phase == 0) now_tick <= now_tick + 1;
end

// DEVICE
// Without a neighbour every candidate is decided at once and leaves as a cluster.
reg          fit_rst = 1'b1;
reg  [3:0]   max_valid = 4'd0;
reg  [19:0]  max_channel = 20'd0;
reg  [191:0] max_tick = 192'd0;
reg  [63:0]  max_energy = 64'd0;
reg  [67:0]  max_onset = 68'd0;
reg  [3:0]   ready = 4'd0;
wire [3:0]   clu_valid;
wire [3:0]   clu_ready = fit_rst ? 4'd0 : ready;   // the lane input refuses while in reset
wire [191:0] clu_tick;
wire [31:0]  clu_fine;
wire [63:0]  clu_energy;
wire [15:0]  clu_flags;
wire [31:0]  timeouts, flagged, clusters;

boundary_merger #(.RIGHT(0)) dut (
    .fit_clk(fit_clk), .fit_rst(fit_rst), .now_tick(now_tick), .ws(2'd1), .tm(16'd160),
    .no_neighbour(1'b1), .fallback(1'b0),
    .max_valid(max_valid), .max_channel(max_channel), .max_tick(max_tick),
    .max_energy(max_energy), .max_onset(max_onset),
    .link_up(1'b0), .remote_fallback(1'b0), .watermark_valid(1'b0), .watermark(16'd0),
    .history(1584'd0), .floor(204'd0), .unknown(132'd0),
    .clu_valid(clu_valid), .clu_ready(clu_ready), .clu_tick(clu_tick), .clu_fine(clu_fine),
    .clu_energy(clu_energy), .clu_flags(clu_flags),
    .timeouts(timeouts), .flagged(flagged), .clusters(clusters));

// CANDIDATES
// Each candidate carries a serial number as its energy, so a cluster is
// known by it. Lane l carries rows 3l to 3l+2 of column 0.
reg [15:0] serial = 16'd1;
reg [15:0] pending [4][$];
reg [15:0] offered [4][$];
reg [15:0] taken [4][$];
integer    handshakes = 0;
integer    offered_total = 0;

task automatic offer(input integer lane);
    pending[lane].push_back(serial);
    offered[lane].push_back(serial);
    offered_total = offered_total + 1;
    serial = serial + 1;
endtask

integer m;
always @(posedge fit_clk)
    for (m = 0; m < 4; m = m + 1)
        if (pending[m].size() != 0) begin
            max_valid[m]             <= 1'b1;
            max_channel[5*m +: 5]    <= 3 * m + pending[m][0] % 3;
            max_tick[48*m +: 48]     <= now_tick;
            max_energy[16*m +: 16]   <= pending[m][0];
            max_onset[17*m +: 17]    <= {9'd0, pending[m][0][7:0]};
            void'(pending[m].pop_front());
        end else
            max_valid[m] <= 1'b0;

// HANDSHAKES
integer l;
always @(posedge fit_clk)
    for (l = 0; l < 4; l = l + 1)
        if (clu_valid[l] && clu_ready[l]) begin
            handshakes = handshakes + 1;
            taken[l].push_back(clu_energy[16*l +: 16]);
        end

// The scaler follows a handshake by three clocks.
task automatic settle;
    repeat (6) @(posedge fit_clk);
endtask

task automatic pulse_reset(input integer clocks);
    #1 fit_rst = 1'b1;
    repeat (clocks) @(posedge fit_clk);
    #1 fit_rst = 1'b0;
endtask

task automatic clear_lanes;
    for (int i = 0; i < 4; i++) begin
        offered[i].delete();
        taken[i].delete();
    end
endtask

integer seed = 5;
integer count_before, handshakes_before, waiting, waiting_resets, delay, mode, k, wrong;
string  what;

initial begin
    repeat (5) @(posedge fit_clk);
    fit_rst = 1'b0;
    repeat (5) @(posedge fit_clk);

    // BACK PRESSURE WITHOUT RESET
    count_before = clusters;
    handshakes_before = handshakes;
    offered_total = 0;
    for (int cycle = 0; cycle < 4000; cycle++) begin
        @(posedge fit_clk);
        for (int lane = 0; lane < 4; lane++) begin
            ready[lane] <= ($unsigned($random(seed)) % 100) < 30;
            if (cycle < 3600 && ($unsigned($random(seed)) % 12) == 0) offer(lane);
        end
    end
    ready <= 4'hF;
    repeat (100) @(posedge fit_clk);
    settle();
    wrong = 0;
    for (int lane = 0; lane < 4; lane++) begin
        if (taken[lane].size() != offered[lane].size()) wrong = wrong + 1;
        foreach (taken[lane][i])
            if (i < offered[lane].size() && taken[lane][i] != offered[lane][i]) wrong = wrong + 1;
    end
    $display("back pressure: %0d offered, %0d handshakes, %0d counted", offered_total,
             handshakes - handshakes_before, clusters - count_before);
    note(offered_total > 800, "back pressure: candidates offered");
    note(wrong == 0, "back pressure: every candidate taken once, in order");
    note(clusters - count_before == handshakes - handshakes_before, "back pressure: count equals the handshakes");
    clear_lanes();

    // RESET WHILE CLUSTERS WAIT
    ready <= 4'h0;
    @(posedge fit_clk);
    for (int lane = 0; lane < 4; lane++) offer(lane);
    repeat (30) @(posedge fit_clk);
    note(clu_valid == 4'hF, "waiting: every lane presents its cluster");
    settle();
    count_before = clusters;
    handshakes_before = handshakes;
    pulse_reset(4);
    note(clu_valid == 4'h0, "waiting: the reset clears the presented clusters");
    ready <= 4'hF;
    repeat (40) @(posedge fit_clk);
    settle();
    $display("waiting: %0d handshakes, %0d counted", handshakes - handshakes_before, clusters - count_before);
    note(handshakes == handshakes_before, "waiting: nothing taken");
    note(clusters == count_before, "waiting: clusters cleared by the reset are not counted");

    // A candidate in the first clock after the reset is taken and counted.
    count_before = clusters;
    handshakes_before = handshakes;
    pulse_reset(3);
    for (int lane = 0; lane < 4; lane++) offer(lane);
    repeat (30) @(posedge fit_clk);
    settle();
    note(handshakes - handshakes_before == 4, "first clock after the reset: every candidate taken");
    note(clusters - count_before == 4, "first clock after the reset: counted");
    clear_lanes();

    // RESET SWEPT OVER THE DECISION AND THE WAIT
    // The reset starts 0 to 23 clocks after the candidates, with the lane
    // input refusing, taking or taking at random, so it meets a candidate in
    // the queue, in the decision, waiting at the output or already taken.
    waiting_resets = 0;
    for (mode = 0; mode < 3; mode++)
        for (delay = 0; delay < 24; delay++) begin
            count_before = clusters;
            handshakes_before = handshakes;
            ready <= mode == 0 ? 4'h0 : mode == 1 ? 4'hF : 4'h0;
            @(posedge fit_clk);
            for (int lane = 0; lane < 4; lane++) offer(lane);
            for (k = 0; k < delay; k++) begin
                @(posedge fit_clk);
                if (mode == 2) ready <= $random(seed);
            end
            @(negedge fit_clk);
            waiting = 0;
            for (int lane = 0; lane < 4; lane++)
                if (clu_valid[lane] && !clu_ready[lane]) waiting = waiting + 1;
            if (waiting != 0) waiting_resets = waiting_resets + 1;
            pulse_reset(3);
            ready <= 4'hF;
            repeat (40) @(posedge fit_clk);
            settle();
            what = $sformatf("sweep mode %0d, reset %0d clocks after the candidates", mode, delay);
            if (clusters - count_before != handshakes - handshakes_before)
                $display("  %0s: %0d handshakes, %0d counted, %0d clusters waiting at the reset", what,
                         handshakes - handshakes_before, clusters - count_before, waiting);
            note(clusters - count_before == handshakes - handshakes_before, {what, ": count equals the handshakes"});
        end
    $display("sweep: %0d of 72 resets met a cluster waiting at the output", waiting_resets);
    note(waiting_resets >= 12, "sweep: resets met clusters waiting at the output");

    // Every candidate offered in the sweep is taken at most once.
    wrong = 0;
    for (int lane = 0; lane < 4; lane++) begin
        k = 0;
        foreach (taken[lane][i]) begin
            while (k < offered[lane].size() && offered[lane][k] != taken[lane][i]) k = k + 1;
            if (k == offered[lane].size()) wrong = wrong + 1;
            else k = k + 1;
        end
    end
    note(wrong == 0, "sweep: every cluster taken at most once, in order");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

initial begin
    #2_000_000;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
end

endmodule
