`timescale 1ps/1ps
module tb_sorter_reset_count;

integer passed = 0, failed = 0;

task automatic note(input ok, input string what);
    if (ok) passed = passed + 1;
    else begin
        failed = failed + 1;
        if (failed <= 30) $display("FAIL %0s at %0t ps", what, $time);
    end
endtask

// CLOCKS
reg sort_clk = 1'b0, fit_clk = 1'b0, eth_clk = 1'b0;
always #6237 sort_clk = ~sort_clk;     // 80.16 MHz, two per tick
always #4158 fit_clk  = ~fit_clk;
always #4000 eth_clk  = ~eth_clk;

longint    tick = 0;
reg        second_half = 1'b0;
reg [47:0] sort_tick = 48'd0;
always @(posedge sort_clk) begin
    second_half <= !second_half;
    if (second_half) begin
        tick = tick + 1;
        sort_tick <= tick;
    end
end

// DEVICE
reg          fit_rst = 1'b1, sort_rst = 1'b1, eth_rst = 1'b1;
reg  [7:0]   clu_valid = 8'd0;
wire [7:0]   clu_ready;
reg  [383:0] clu_tick = 0;
reg  [63:0]  clu_fine = 0;
reg  [127:0] clu_energy = 0;
reg  [31:0]  clu_flags = 0;
reg          prim_read = 1'b0;
wire         clearing, prim_special, prim_empty;
wire [63:0]  prim_word;
wire [31:0]  count_accepted, count_late, count_ahead, count_lost, count_primitives, count_overflow,
             count_dropped;

sorter dut (
    .fit_clk(fit_clk), .fit_rst(fit_rst), .clu_valid(clu_valid), .clu_ready(clu_ready),
    .clu_tick(clu_tick), .clu_fine(clu_fine), .clu_energy(clu_energy), .clu_flags(clu_flags),
    .drop_report(2'b00), .drop_number(6'd0), .drop_tick(96'd0),
    .sort_clk(sort_clk), .sort_rst(sort_rst), .sort_tick(sort_tick), .sob_tick(48'd0),
    .sob_valid(1'b0), .fallback(1'b0), .energy_shift(3'd0), .cfg_delay(12'd802),
    .cfg_delay_write(1'b0), .cfg_window(4'd1), .clearing(clearing),
    .count_accepted(count_accepted), .count_late(count_late), .count_ahead(count_ahead),
    .count_lost(count_lost), .count_primitives(count_primitives), .count_overflow(count_overflow),
    .count_dropped(count_dropped),
    .eth_clk(eth_clk), .eth_rst(eth_rst), .prim_read(prim_read), .prim_word(prim_word),
    .prim_special(prim_special), .prim_empty(prim_empty));

// LANE DRIVERS
// Every cluster has a bin of its own and a serial number as its energy, so
// with Wc = 1 each accepted cluster comes out as a primitive of its own.
typedef struct packed { logic [48:0] bin; logic [15:0] energy; } cluster_t;
cluster_t lane_queue [8][$];
integer   taken = 0;

genvar g;
generate
    for (g = 0; g < 8; g = g + 1) begin : lane
        always @(posedge fit_clk) begin
            if (clu_valid[g] && clu_ready[g]) begin
                void'(lane_queue[g].pop_front());
                taken = taken + 1;
            end
            if (lane_queue[g].size() != 0) begin
                clu_valid[g] <= 1'b1;
                clu_tick[48*g +: 48]   <= lane_queue[g][0].bin[48:1];
                clu_fine[8*g +: 8]     <= {lane_queue[g][0].bin[0], 7'd0};
                clu_energy[16*g +: 16] <= lane_queue[g][0].energy;
                clu_flags[4*g +: 4]    <= 4'd0;
            end else
                clu_valid[g] <= 1'b0;
        end
    end
endgenerate

reg [15:0] serial = 16'd1;

// Lane l's k-th cluster goes to bin base + 8k + l, which keeps the bins of a
// burst apart and inside the far limit while the lane FIFOs drain.
task automatic burst(input integer per_lane);
    cluster_t c;
    reg [48:0] base;
    base = 2 * tick + 20;
    for (int k = 0; k < per_lane; k++)
        for (int l = 0; l < 8; l++) begin
            c.bin = base + 8 * k + l;
            c.energy = serial;
            serial = serial + 1;
            lane_queue[l].push_back(c);
        end
endtask

// PRIMITIVES
integer seen [int];
integer repeated = 0, multiple = 0, primitives = 0;

always @(posedge eth_clk) begin
    if (prim_read && !prim_empty && !prim_special) begin
        primitives = primitives + 1;
        if (prim_word[23:20] != 4'd1) multiple = multiple + 1;
        if (seen.exists(prim_word[15:0])) repeated = repeated + 1;
        else seen[prim_word[15:0]] = 1;
    end
    prim_read <= !eth_rst;
end

// RACE PROBE
// A slot whose registered head is valid while the lane FIFO's read side is
// in reset: the reset fell between the head register and the slot.
integer window_hits = 0;

generate
    for (g = 0; g < 8; g = g + 1) begin : probe
        always @(posedge sort_clk)
            if (dut.g_lane[g].u_rmw.slot_here && dut.g_lane[g].u_rmw.head_valid &&
                dut.g_lane[g].u_input.u_fifo.rd_in_reset)
                window_hits = window_hits + 1;
    end
endgenerate

// BALANCE
function automatic integer outcomes;
    return count_accepted + count_late + count_ahead + count_lost + count_overflow;
endfunction

task automatic drain;
    while (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size() +
           lane_queue[4].size() + lane_queue[5].size() + lane_queue[6].size() + lane_queue[7].size() != 0)
        @(posedge fit_clk);
    repeat (1200) @(posedge sort_clk);
endtask

task automatic balance(input string what);
    $display("%0s: %0d taken, accepted %0d, late %0d, ahead %0d, lost %0d, overflow %0d, %0d primitives",
             what, taken, count_accepted, count_late, count_ahead, count_lost, count_overflow, primitives);
    note(outcomes() == taken, {what, ": every cluster taken ends in exactly one counter"});
    note(count_accepted == seen.num(), {what, ": accepted clusters are the primitives' clusters"});
    note(count_lost == taken - seen.num(), {what, ": clusters not sent are counted as discarded"});
    note(repeated == 0 && multiple == 0, {what, ": no cluster in two primitives"});
    note(count_late == 0 && count_ahead == 0 && count_overflow == 0, {what, ": no late, far or refused cluster"});
endtask

integer trial, offset, hits_before;
integer hit_trials = 0;

initial begin
    repeat (10) @(posedge fit_clk);
    fit_rst = 1'b0;
    eth_rst = 1'b0;
    @(posedge sort_clk) sort_rst <= 1'b0;
    while (clearing || tick < 2500) @(posedge sort_clk);

    // NO RESET
    for (int b = 0; b < 4; b++) begin
        burst(6);
        repeat (80) @(posedge sort_clk);
    end
    drain();
    balance("without reset");
    note(count_accepted == 192, "without reset: every cluster accepted");

    // FIT RESET SWEPT OVER THE SLOT
    // Each trial fills the lane FIFOs, picks the sort_clk edge that registers
    // the heads and starts the reset 0.04 to 1.96 clocks later. The lane FIFO
    // read sides follow the reset at once, so in about half of the trials they
    // enter reset between the head register and the slot.
    for (trial = 0; trial < 24; trial++) begin
        burst(6);
        repeat (8) @(posedge sort_clk);
        @(posedge sort_clk);
        #1;
        if (!dut.g_lane[0].u_rmw.slot_here) begin
            @(posedge sort_clk);
            #1;
        end
        offset = 500 + trial * 1040;
        #(offset - 1);
        hits_before = window_hits;
        fit_rst = 1'b1;
        repeat (8) @(posedge fit_clk);
        #1000 fit_rst = 1'b0;
        repeat (60) @(posedge sort_clk);
        if (window_hits != hits_before) hit_trials = hit_trials + 1;
    end
    drain();
    balance("fit reset sweep");
    $display("fit reset sweep: %0d of 24 resets fell between a head register and its slot (%0d lane slots)",
             hit_trials, window_hits);
    note(hit_trials >= 6, "fit reset sweep: resets fell between a head register and its slot");
    note(count_lost > 0, "fit reset sweep: resets discarded clusters");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

initial begin
    #200_000_000;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
end

endmodule
