// Clock monitor: slipping healthy clock, real stops, return, frequency limits and forced standalone.
`timescale 1ps/1ps
module tb_clock_monitor;

localparam real OSC_PERIOD = 24950.0;        // 40.08 MHz
localparam integer WINDOW  = 4096;           // oscillator cycles
localparam integer SETTLE  = 16;             // good windows before the return
localparam integer LOSS    = 16;             // quiet oscillator cycles before a loss
localparam integer SYNC    = 4;              // two-flop synchronizer, change detect, output register

integer passed = 0, failed = 0;

task automatic note(input ok, input [8*96-1:0] what);
    if (ok) passed = passed + 1;
    else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t ps", what, $time);
    end
endtask

// OSCILLATOR
reg osc_clk = 1'b0;
reg osc_rst = 1'b1;
longint osc_cycles = 0;

always #(12475) osc_clk = ~osc_clk;
always @(posedge osc_clk) osc_cycles <= osc_cycles + 1;

// EXPERIMENT CLOCK
// Edges sit at n * period plus a bounded random offset (cycle jitter), so the
// sampling point slips across the edge once every 1 / (ppm * 40.08 MHz).
reg    exp_clk = 1'b0;
real   exp_ppm = 50.0;
real   jitter = 300.0;                 // ps either way
reg    exp_run = 1'b1;
real   exp_origin = 0.0;
real   exp_ideal;
longint exp_edges = 0;
integer seed = 5;
integer slips = 0;
real   last_phase = 0.0;

initial begin : exp_source
    real next, period, phase;
    exp_ideal = 1000.0;
    forever begin
        if (!exp_run) begin
            exp_clk = 1'b0;
            wait (exp_run);
            exp_ideal = $realtime + 3000.0;
        end
        period = OSC_PERIOD * (1.0 + exp_ppm * 1.0e-6);
        exp_ideal = exp_ideal + period / 2.0;
        next = exp_ideal + jitter * (($unsigned($random(seed)) % 2001) / 1000.0 - 1.0);
        if (next < $realtime + 1.0) next = $realtime + 1.0;
        #(next - $realtime);
        exp_clk = ~exp_clk;
        if (exp_clk) begin
            // slips counted on the jitter-free edge times
            exp_edges = exp_edges + 1;
            phase = (exp_ideal / OSC_PERIOD) - $floor(exp_ideal / OSC_PERIOD);
            if (phase - last_phase > 0.5 || last_phase - phase > 0.5)
                slips = slips + 1;
            last_phase = phase;
        end
    end
end

reg [2:0] exp_div = 3'd0;
always @(posedge exp_clk) exp_div <= exp_div + 3'd1;
wire exp_div8 = exp_div[2];

realtime last_change = 0;
always @(posedge exp_clk)
    if (exp_div[1:0] == 2'b11) last_change = $realtime;

// DEVICE
reg  force_standalone = 1'b0;
reg  sob_seen = 1'b0;
wire select_osc, exp_present, fallback, loss_pulse, switching, lost_since_sob;

clock_monitor dut (
    .osc_clk(osc_clk), .osc_rst(osc_rst), .exp_div8(exp_div8),
    .force_standalone(force_standalone), .sob_seen(sob_seen),
    .select_osc(select_osc), .exp_present(exp_present), .fallback(fallback),
    .loss_pulse(loss_pulse), .switching(switching), .lost_since_sob(lost_since_sob));

integer  losses = 0;
realtime loss_time = 0;
always @(posedge osc_clk) if (loss_pulse) losses = losses + 1;
always @(posedge loss_pulse) loss_time = $realtime;

// The clock gate must close in the same cycle as the reference changes.
reg     select_seen = 1'b1;
integer switches = 0, ungated_switches = 0;
always @(negedge osc_clk) begin
    if (select_osc != select_seen) begin
        switches = switches + 1;
        if (!switching) begin
            ungated_switches = ungated_switches + 1;
            if (ungated_switches <= 3)
                $display("FAIL reference switched with switching low at %0t ps", $time);
        end
    end
    select_seen = select_osc;
end

// The oscillator is the reference only with the fallback flag set.
integer unflagged_cycles = 0;
always @(posedge osc_clk)
    if (!osc_rst && select_osc && !fallback)
        unflagged_cycles = unflagged_cycles + 1;

// TASKS
task automatic cycles(input longint n);
    repeat (n) @(posedge osc_clk);
endtask

// Wait for the return to the experiment clock and check that it comes after
// 16 good windows and within 18 windows of the clock becoming good at cycle
// start_cycle. The window in which the clock came back can itself count as
// good, so the earliest legal return is 15 windows after start_cycle.
task automatic expect_return(input longint start_cycle, input [8*40-1:0] label, input check_min = 1'b1);
    longint limit, took;
    limit = start_cycle + (SETTLE + 3) * WINDOW + 512;
    while (select_osc && osc_cycles < limit) @(posedge osc_clk);
    took = osc_cycles - start_cycle;
    $display("%0s: return after %0d oscillator cycles (%0.2f windows)", label, took, took / 4096.0);
    note(!select_osc, {label, ": returned to the experiment clock"});
    if (check_min) note(took >= (SETTLE - 1) * WINDOW, {label, ": not before 16 good windows"});
    note(took <= (SETTLE + 2) * WINDOW + 512, {label, ": within 18 windows"});
    if (select_osc) begin
        // later steps start from the experiment clock, so bring it back to 50 ppm
        exp_ppm = 50.0;
        limit = osc_cycles + (SETTLE + 3) * WINDOW + 512;
        while (select_osc && osc_cycles < limit) @(posedge osc_clk);
        if (select_osc) begin
            $display("ERROR no return at 50 ppm either, stopping");
            $display("%0d passed, %0d failed", passed, failed + 1);
            $fatal(1);
        end
    end
endtask

task automatic healthy_run(input real ppm, input longint n, input [8*40-1:0] label);
    integer slips0, losses0;
    reg     bad;
    exp_ppm = ppm;
    slips0 = slips;
    losses0 = losses;
    bad = 1'b0;
    repeat (n) begin
        @(posedge osc_clk);
        if (select_osc || !exp_present || fallback) bad = 1'b1;
    end
    $display("%0s: %0d slips in %0d oscillator cycles", label, slips - slips0, n);
    note(slips - slips0 >= 4, {label, ": at least four slips in the run"});
    note(losses == losses0, {label, ": no loss declared"});
    note(!bad, {label, ": stayed on the experiment clock, present, no fallback"});
endtask

task automatic stop_and_detect(input integer offset, input [8*40-1:0] label);
    realtime stop_time;
    real quiet;
    integer losses0;
    losses0 = losses;
    cycles(offset);
    #(offset * 997 % 24950);
    exp_run = 1'b0;
    stop_time = $realtime;
    while (!loss_pulse && $realtime < stop_time + 100 * OSC_PERIOD) @(posedge osc_clk);
    @(posedge osc_clk);
    quiet = (loss_time - last_change) / OSC_PERIOD;
    $display("%0s: loss declared %0.1f oscillator cycles after the last change of the divided clock",
             label, quiet);
    note(losses == losses0 + 1, {label, ": one loss counted"});
    note(quiet >= LOSS, {label, ": not before 16 quiet cycles"});
    note(quiet <= LOSS + SYNC + 1, {label, ": within 16 cycles plus synchronizer"});
    note(select_osc && fallback && !exp_present, {label, ": on the oscillator with fallback set"});
    note(lost_since_sob, {label, ": loss remembered until start of burst"});
endtask

// SEQUENCE
longint t0;

initial begin
    cycles(20);
    osc_rst = 1'b0;
    t0 = osc_cycles;

    // power-up on the oscillator, then over to the experiment clock
    expect_return(t0, "power-up");
    note(losses == 0, "power-up: no loss");
    if (unflagged_cycles != 0)
        $display("power-up: %0d oscillator cycles on the oscillator without the fallback flag", unflagged_cycles);
    note(unflagged_cycles == 0, "power-up: on the oscillator only with the fallback flag");

    // healthy clock 50 ppm either way, with jitter
    healthy_run(50.0, 110000, "+50 ppm");
    healthy_run(-50.0, 110000, "-50 ppm");
    jitter = 1500.0;
    healthy_run(50.0, 90000, "+50 ppm, 3 ns jitter");
    jitter = 300.0;

    // start of burst clears the loss memory
    @(posedge osc_clk) sob_seen <= 1'b1;
    @(posedge osc_clk) sob_seen <= 1'b0;
    cycles(2);
    note(!lost_since_sob, "start of burst clears the loss memory");

    // real stops at different phases, each with a return
    stop_and_detect(3, "stop 1");
    cycles(500);
    exp_ppm = 50.0;
    exp_run = 1'b1;
    expect_return(osc_cycles, "return 1");
    note(!fallback, "return 1: fallback cleared in the monitor");

    stop_and_detect(1001, "stop 2");
    exp_ppm = -50.0;
    exp_run = 1'b1;
    expect_return(osc_cycles, "return 2");

    stop_and_detect(77, "stop 3");

    // frequency limits: 2 % fast never returns, 0.8 % fast does
    exp_ppm = 20000.0;
    exp_run = 1'b1;
    t0 = osc_cycles;
    while (select_osc && osc_cycles < t0 + 24 * WINDOW) @(posedge osc_clk);
    note(select_osc, "2 % fast: stays on the oscillator");
    exp_ppm = 8000.0;
    @(posedge osc_clk);
    expect_return(osc_cycles, "0.8 % fast");
    note(losses == 3, "three losses in all");

    // forced standalone, after a start of burst has cleared the loss bit
    sob_seen = 1'b1;
    cycles(1);
    sob_seen = 1'b0;
    cycles(1);
    note(!lost_since_sob && !fallback, "start of burst before standalone: loss bit clear");
    force_standalone = 1'b1;
    cycles(8);
    note(select_osc && fallback && lost_since_sob, "forced standalone: on the oscillator, fallback and loss bit");
    cycles(20 * WINDOW);
    note(select_osc && fallback && losses == 3, "forced standalone: stays there, flagged, no loss counted");
    force_standalone = 1'b0;
    exp_ppm = 50.0;
    cycles(3);
    expect_return(osc_cycles - 3, "release of standalone", 1'b0);
    note(!fallback, "release of standalone: fallback cleared in the monitor");

    note(unflagged_cycles == 0, "whole run: on the oscillator only with the fallback flag");
    $display("%0d reference switches, %0d of them with switching low", switches, ungated_switches);
    note(switches >= 8 && ungated_switches == 0, "switching is high whenever the reference changes");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

endmodule
