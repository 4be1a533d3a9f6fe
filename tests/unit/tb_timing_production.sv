// Timing unit with the parameters of the production build: start-up, return after a loss.
`timescale 1ps/1ps
module tb_timing_production;

localparam real    OSC_PERIOD = 24950.0;
localparam integer WINDOW     = 4096;    // oscillator cycles
localparam integer SETTLE     = 16;      // good windows before the return
localparam integer GRACE      = 4;       // tick clocks after a restart before the status synchronizers settle

integer passed = 0, failed = 0;

task automatic note(input ok, input [8*100-1:0] what);
    if (ok) passed = passed + 1;
    else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t ps", what, $time);
    end
endtask

// OSCILLATOR AND EXPERIMENT CLOCK
reg osc_clk = 1'b0;
always #(12475) osc_clk = ~osc_clk;

longint osc_cycles = 0;
always @(posedge osc_clk) osc_cycles <= osc_cycles + 1;

reg  exp_clk = 1'b0;
reg  exp_run = 1'b1;

initial begin : exp_source
    real half;
    #3000;
    forever begin
        if (!exp_run) begin
            exp_clk = 1'b0;
            wait (exp_run);
        end
        half = OSC_PERIOD * (1.0 + 30.0e-6) / 2.0;
        #(half) exp_clk = ~exp_clk;
    end
end

// TICK CLOCK
// The core PLL follows the selected reference and is gated off while the
// monitor reports a switch, as the clock gate of the board does.
wire select_osc, exp_present, switching, loss_pulse;
wire reference = select_osc ? osc_clk : exp_clk;
reg  tick_enable = 1'b0;
reg  tick_clk = 1'b0;

always @(negedge reference) tick_enable <= !switching;
always @(reference) tick_clk <= #2000 (reference & tick_enable);

// RESETS
// Power-on reset in osc_clk, and the exp_clk and tick_clk resets released
// by their own synchronizers, as on the board.
reg  osc_rst = 1'b1;
wire exp_rst, tick_rst;

reset_sync u_exp_rst  (.clk(exp_clk),  .rst_in(osc_rst), .rst_out(exp_rst));
reset_sync u_tick_rst (.clk(tick_clk), .rst_in(osc_rst), .rst_out(tick_rst));

// DEVICE
wire [47:0] free_tick, base_tick;
wire        base_valid, sob_pulse, fallback_flag, report_valid;
wire [31:0] burst_rel_tick, latched_count, trigger_count, clock_losses, parity_errors, events_lost;
wire [31:0] report_count, trig_head;
wire [15:0] burst_number, report_burst;
wire [10:0] trig_level;

timing_unit #(
`include "timing_unit_params.vh"
) dut (
    .osc_clk(osc_clk), .osc_rst(osc_rst), .exp_clk(exp_clk), .exp_rst(exp_rst),
    .tick_clk(tick_clk), .tick_rst(tick_rst),
    .cmd_trigger_bit(1'b0), .cmd_serial_bit(1'b0),
    .force_standalone(1'b0), .links_acquired(1'b1),
    .select_osc(select_osc), .exp_present(exp_present), .switching(switching), .loss_pulse(loss_pulse),
    .free_tick(free_tick), .base_tick(base_tick), .base_valid(base_valid), .sob_pulse(sob_pulse),
    .burst_rel_tick(burst_rel_tick), .fallback_flag(fallback_flag), .latched_count(latched_count),
    .burst_number(burst_number), .trigger_count(trigger_count), .clock_losses(clock_losses),
    .parity_errors(parity_errors), .events_lost(events_lost), .report_valid(report_valid),
    .report_count(report_count), .report_burst(report_burst),
    .trig_pop(1'b0), .trig_head(trig_head), .trig_level(trig_level));

// TICKS ON THE OSCILLATOR
// Every tick made on the oscillator must carry the fallback flag, so every
// primitive made there carries it. The reference of a tick is the one
// selected when its edge left the gate. The first few ticks after the clock
// starts again are left out, while the flag crosses into tick_clk.
realtime last_tick = 0;
integer  since_start = 0;
integer  osc_ticks = 0, unflagged = 0;
realtime first_unflagged = -1;
reg      reference_osc = 1'b1;

always @(posedge reference) reference_osc <= select_osc;

always @(posedge tick_clk) begin
    if (!tick_rst) begin
        if ($realtime - last_tick > 3 * OSC_PERIOD) since_start = 0;
        else since_start = since_start + 1;
        if (reference_osc && since_start >= GRACE) begin
            osc_ticks = osc_ticks + 1;
            if (!fallback_flag) begin
                unflagged = unflagged + 1;
                if (first_unflagged < 0) first_unflagged = $realtime;
            end
        end
    end
    last_tick = $realtime;
end

// BASE CHANGES
// No start of burst comes in this bench, so the base must stay 0.
integer base_changes = 0;
always @(posedge tick_clk)
    if (base_valid) base_changes = base_changes + 1;

// HELPERS
task automatic cycles(input longint n);
    repeat (n) @(posedge osc_clk);
endtask

task automatic expect_return(input longint start_cycle, input [8*40-1:0] label);
    longint limit, took;
    limit = start_cycle + (SETTLE + 3) * WINDOW + 512;
    while (select_osc && osc_cycles < limit) @(posedge osc_clk);
    took = osc_cycles - start_cycle;
    $display("%0s: on the experiment clock after %0d oscillator cycles (%0.2f windows)", label, took,
             took / real'(WINDOW));
    note(!select_osc, {label, ": back on the experiment clock"});
    note(took >= (SETTLE - 1) * WINDOW, {label, ": not before 16 good windows"});
    note(took <= (SETTLE + 2) * WINDOW + 512, {label, ": within 18 windows"});
endtask

// SEQUENCE
longint t0;
integer unflagged_before;

initial begin
    cycles(30);
    osc_rst = 1'b0;
    t0 = osc_cycles;

    // power-up with the experiment clock present
    expect_return(t0, "power-up");
    $display("power-up: %0d ticks on the oscillator, %0d of them without the fallback flag", osc_ticks, unflagged);
    if (unflagged != 0)
        $display("power-up: first unflagged tick %0.2f us after the reset", (first_unflagged - 30 * OSC_PERIOD) / 1.0e6);
    note(unflagged == 0, "power-up: no tick on the oscillator without the fallback flag");
    cycles(3 * WINDOW);
    note(base_changes == 0 && base_tick == 0, "power-up: no base change without a start of burst");

    // loss and return
    unflagged_before = unflagged;
    exp_run = 1'b0;
    while (!select_osc) @(posedge osc_clk);
    cycles(2000);
    exp_run = 1'b1;
    t0 = osc_cycles;
    expect_return(t0, "return");
    note(unflagged == unflagged_before, "after a loss: no tick on the oscillator without the fallback flag");
    note(osc_ticks > 1000, "ticks ran on the oscillator after the loss");
    cycles(3 * WINDOW);
    note(base_changes == 0 && base_tick == 0, "return: no base change without a start of burst");
    if (base_changes != 0 || base_tick != 0)
        $display("%0d base changes, base %0d", base_changes, base_tick);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

initial begin
    #(64'd20_000_000_000);
    $display("ERROR time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
end

endmodule
