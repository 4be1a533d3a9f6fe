// Timing unit: burst base, trigger FIFO, latched count across a clock loss, start of burst on the oscillator.
`timescale 1ps/1ps
module tb_timing_unit;

localparam real OSC_PERIOD = 24950.0;
localparam integer WINDOW  = 4096;

integer passed = 0, failed = 0;
integer seed = 9;
reg     msb_first = 1'b0;

task automatic note(input ok, input [8*96-1:0] what);
    if (ok) passed = passed + 1;
    else begin
        failed = failed + 1;
        if (failed <= 40) $display("FAIL %0s at %0t ps", what, $time);
    end
endtask

// OSCILLATOR AND EXPERIMENT CLOCK
reg osc_clk = 1'b0;
always #(12475) osc_clk = ~osc_clk;

reg  exp_clk = 1'b0;
reg  exp_run = 1'b1;
real exp_ppm = 30.0;

initial begin : exp_source
    real half;
    #3000;
    forever begin
        if (!exp_run) begin
            exp_clk = 1'b0;
            wait (exp_run);
        end
        half = OSC_PERIOD * (1.0 + exp_ppm * 1.0e-6) / 2.0;
        #(half) exp_clk = ~exp_clk;
    end
end

// TICK CLOCK
// The core PLL follows the selected reference 2 ns later. The clock is gated
// off while the monitor reports a switch, as the board's clock gate does.
wire select_osc, exp_present, switching, loss_pulse;
wire reference = select_osc ? osc_clk : exp_clk;
reg  tick_enable = 1'b0;
reg  tick_clk = 1'b0;

always @(negedge reference) tick_enable <= !switching;
always @(reference) tick_clk <= #2000 (reference & tick_enable);

// DEVICE
reg osc_rst = 1'b1, exp_rst = 1'b1, tick_rst = 1'b1;
reg trigger_bit = 1'b0, serial_bit = 1'b0;
reg force_standalone = 1'b0;
reg [5:0] links_aligned = 6'h3F;
reg trig_pop = 1'b0;

wire [47:0] free_tick, base_tick;
wire        base_valid, sob_pulse, fallback_flag, report_valid;
wire [31:0] burst_rel_tick, latched_count, trigger_count, clock_losses, parity_errors, events_lost;
wire [31:0] report_count, trig_head;
wire [15:0] burst_number, report_burst;
wire [10:0] trig_level;

timing_unit dut (
    .osc_clk(osc_clk), .osc_rst(osc_rst), .exp_clk(exp_clk), .exp_rst(exp_rst),
    .tick_clk(tick_clk), .tick_rst(tick_rst),
    .cmd_trigger_bit(trigger_bit), .cmd_serial_bit(serial_bit),
    .force_standalone(force_standalone), .links_acquired(&links_aligned),
    .select_osc(select_osc), .exp_present(exp_present), .switching(switching), .loss_pulse(loss_pulse),
    .free_tick(free_tick), .base_tick(base_tick), .base_valid(base_valid), .sob_pulse(sob_pulse),
    .burst_rel_tick(burst_rel_tick), .fallback_flag(fallback_flag), .latched_count(latched_count),
    .burst_number(burst_number), .trigger_count(trigger_count), .clock_losses(clock_losses),
    .parity_errors(parity_errors), .events_lost(events_lost), .report_valid(report_valid),
    .report_count(report_count), .report_burst(report_burst),
    .trig_pop(trig_pop), .trig_head(trig_head), .trig_level(trig_level));

// COMMAND LINE AND REFERENCE
// Tick t is the bit pair set after falling edge t and taken on the next
// rising edge. A command takes effect on the tick after its parity bit.
longint tick = 0;
longint sob_parity = 0;
integer number = 0;
longint expected_latched = 0;
integer trigger_rate = 0;
integer sent_triggers = 0;
longint expected_fifo [$];

reg  [9:0] frame_bits;
integer    frame_left = 0;
reg  [7:0] frame_code;
reg        frame_parity_ok;

always @(negedge exp_clk) begin
    tick = tick + 1;
    trigger_bit = ($unsigned($random(seed)) % 100) < trigger_rate;
    serial_bit  = 1'b0;
    if (trigger_bit) begin
        sent_triggers = sent_triggers + 1;
        expected_fifo.push_back(tick - sob_parity - 1);
    end
    if (frame_left > 0) begin
        serial_bit = frame_bits[10 - frame_left];
        frame_left = frame_left - 1;
        if (frame_left == 0 && frame_parity_ok) begin
            if (frame_code == 8'h01) begin
                sob_parity = tick;
                number = number + 1;
            end else if (frame_code == 8'h02)
                expected_latched = tick - sob_parity;
        end
    end
end

task automatic send(input [7:0] code, input parity_ok);
    integer i;
    reg parity;
    wait (frame_left == 0);
    @(posedge exp_clk);
    parity = (^code) ^ !parity_ok;
    frame_bits[0] = 1'b1;
    for (i = 0; i < 8; i = i + 1)
        frame_bits[1 + i] = msb_first ? code[7 - i] : code[i];
    frame_bits[9] = parity;
    frame_code = code;
    frame_parity_ok = parity_ok;
    frame_left = 10;
    wait (frame_left == 0);
    @(posedge exp_clk);
endtask

function automatic longint burst_now;
    burst_now = tick - sob_parity - 1;
endfunction

// REPORT CAPTURE
integer reports = 0;
reg [31:0] last_report_count;
reg [15:0] last_report_burst;
always @(posedge tick_clk)
    if (report_valid) begin
        reports = reports + 1;
        last_report_count = report_count;
        last_report_burst = report_burst;
    end

// BASE CHANGES
integer base_changes = 0;
always @(posedge tick_clk)
    if (base_valid) base_changes = base_changes + 1;

// HELPERS
task automatic osc_cycles(input integer n);
    repeat (n) @(posedge osc_clk);
endtask

// The switch is over once the tick clock runs on the experiment clock again;
// switching may trail the selection by a cycle, so wait out both.
task automatic wait_exp_selected(input [8*40-1:0] label);
    integer n;
    n = 0;
    while (select_osc && n < 24 * WINDOW) begin
        @(posedge osc_clk);
        n = n + 1;
    end
    osc_cycles(4);
    while (switching && n < 25 * WINDOW) begin
        @(posedge osc_clk);
        n = n + 1;
    end
    note(!select_osc && !switching, {label, ": back on the experiment clock"});
    repeat (40) @(posedge osc_clk);
endtask

task automatic wait_osc_running;
    integer n;
    n = 0;
    while (!select_osc && n < 2000) begin
        @(posedge osc_clk);
        n = n + 1;
    end
    osc_cycles(4);
    while (switching && n < 2000) begin
        @(posedge osc_clk);
        n = n + 1;
    end
    repeat (20) @(posedge osc_clk);
endtask

// Offset between the burst-relative tick of the tick domain and the burst
// tick of the command line at the same moment; constant while locked.
function automatic longint base_offset;
    base_offset = longint'(burst_rel_tick) - burst_now();
endfunction

task automatic clock_loss(input integer length_cycles);
    exp_run = 1'b0;
    osc_cycles(length_cycles);
    exp_run = 1'b1;
endtask

task automatic pop_and_check(input [8*40-1:0] label);
    integer n, good;
    @(posedge tick_clk);
    n = trig_level;
    note(n == expected_fifo.size(), {label, ": trigger FIFO level"});
    if (n != expected_fifo.size())
        $display("%0s: level %0d, expected %0d", label, n, expected_fifo.size());
    good = 1;
    while (trig_level != 0 && expected_fifo.size() != 0) begin
        if (trig_head != expected_fifo[0]) begin
            if (good) $display("%0s: head %0d, expected %0d", label, trig_head, expected_fifo[0]);
            good = 0;
        end
        void'(expected_fifo.pop_front());
        @(posedge tick_clk) trig_pop <= 1'b1;
        @(posedge tick_clk) trig_pop <= 1'b0;
        @(posedge tick_clk);
    end
    note(good, {label, ": trigger FIFO holds the burst ticks in order"});
    expected_fifo.delete();
endtask

// SEQUENCE
longint offset_first, offset_now;
integer triggers_before, losses_before, changes_before;

initial begin
    if ($test$plusargs("msb_first")) msb_first = 1'b1;
    $display("code bits sent %0s significant bit first", msb_first ? "most" : "least");
    osc_cycles(30);
    osc_rst = 1'b0;
    osc_cycles(5);
    exp_rst = 1'b0;
    osc_cycles(5);
    tick_rst = 1'b0;
    wait_exp_selected("power-up");

    // No start of burst yet, so neither the switch after power-up nor a
    // return from a loss has a base to take.
    repeat (30) @(posedge tick_clk);
    note(base_changes == 0 && base_tick == 0, "power-up: no base change before the first start of burst");
    if (base_changes != 0 || base_tick != 0)
        $display("power-up: %0d base changes, base %0d", base_changes, base_tick);
    clock_loss(100);
    wait_exp_selected("loss before the first start of burst");
    repeat (30) @(posedge tick_clk);
    note(base_changes == 0 && base_tick == 0, "return before the first start of burst: no base change");
    if (base_changes != 0 || base_tick != 0)
        $display("return before the first start of burst: %0d base changes, base %0d", base_changes, base_tick);

    // burst 1: triggers on every tick, a report and a parity error inside it
    send(8'h01, 1'b1);
    repeat (30) @(posedge exp_clk);
    @(posedge tick_clk);
    offset_first = base_offset();
    $display("burst-relative tick minus command-line burst tick: %0d", offset_first);
    note(offset_first >= -8 && offset_first <= 8, "burst base set at the start of burst");
    trigger_rate = 100;
    repeat (20) @(posedge exp_clk);
    send(8'h05, 1'b1);                    // unknown code, ignored
    send(8'h01, 1'b0);                    // parity error
    send(8'h05, 1'b1);
    trigger_rate = 35;
    repeat (200) @(posedge exp_clk);
    trigger_rate = 0;
    repeat (20) @(posedge exp_clk);
    pop_and_check("burst 1");
    note(trigger_count == sent_triggers, "burst 1: every trigger counted");
    note(parity_errors == 1, "one parity error counted, unknown codes ignored");
    if (parity_errors != 1) $display("parity errors counted: %0d", parity_errors);
    @(posedge tick_clk);
    note(base_offset() == offset_first, "burst 1: base steady");

    // end of burst, then a clock loss, then the report
    send(8'h02, 1'b1);
    osc_cycles(20);
    note(latched_count == expected_latched, "latched count after end of burst");
    $display("latched count %0d, expected %0d, burst number %0d", latched_count, expected_latched,
             burst_number);
    note(burst_number == number, "burst number");
    losses_before = clock_losses;
    exp_run = 1'b0;
    wait_osc_running();
    note(clock_losses == losses_before + 1, "loss counted");
    note(fallback_flag, "fallback flag set by the loss");
    changes_before = base_changes;
    exp_run = 1'b1;
    wait_exp_selected("after loss 1");
    @(posedge tick_clk);
    offset_now = base_offset();
    note(base_changes == changes_before + 1 && offset_now == offset_first,
         "return after a start of burst: base taken again from its exp_clk count");
    if (base_changes != changes_before + 1 || offset_now != offset_first)
        $display("after loss 1: %0d base changes, offset %0d", base_changes - changes_before, offset_now);
    note(latched_count == expected_latched, "latched count survives the clock switch");
    send(8'h03, 1'b1);
    osc_cycles(30);
    note(reports == 1 && last_report_count == expected_latched && last_report_burst == number,
         "report after the loss carries the latched count and burst number");
    if (reports != 1 || last_report_count != expected_latched)
        $display("reports %0d, count %0d, expected %0d", reports, last_report_count, expected_latched);

    // fallback flag: the loss came inside burst 1, so the flag waits for the next start of burst
    note(fallback_flag, "fallback flag held until the next start of burst");
    send(8'h01, 1'b1);
    repeat (30) @(posedge exp_clk);
    note(!fallback_flag, "fallback flag cleared by the start of burst");
    @(posedge tick_clk);
    offset_now = base_offset();
    note(offset_now == offset_first, "burst 2: same base offset after a relock");
    if (offset_now != offset_first) $display("burst 2 offset %0d", offset_now);

    // triggers while the tick clock is stopped at the return
    triggers_before = trigger_count;
    clock_loss(100);
    osc_cycles(30);
    sent_triggers = 0;
    expected_fifo.delete();
    wait (select_osc == 1'b0);          // the switch back starts, tick_clk stops
    trigger_rate = 100;
    repeat (40) @(posedge exp_clk);
    trigger_rate = 0;
    wait_exp_selected("after loss 2");
    repeat (20) @(posedge exp_clk);
    note(trigger_count == triggers_before + sent_triggers, "triggers during the switch counted");
    if (trigger_count != triggers_before + sent_triggers)
        $display("triggers counted %0d of %0d", trigger_count - triggers_before, sent_triggers);
    pop_and_check("triggers during the switch");

    // start of burst while the board is still on its oscillator
    clock_loss(100);
    osc_cycles(2 * WINDOW);
    note(select_osc, "still on the oscillator");
    send(8'h01, 1'b1);
    trigger_rate = 20;
    repeat (300) @(posedge exp_clk);
    trigger_rate = 0;
    wait_exp_selected("after loss 3");
    repeat (60) @(posedge exp_clk);
    @(posedge tick_clk);
    offset_now = base_offset();
    note(offset_now == offset_first, "start of burst on the oscillator: base from the command-line count");
    if (offset_now != offset_first)
        $display("burst 3 offset %0d (burst-relative tick %0d, command-line burst tick %0d)", offset_now,
                 burst_rel_tick, burst_now());
    pop_and_check("burst 3");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

initial begin
    #(64'd40_000_000_000);
    $display("ERROR time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
end

endmodule
