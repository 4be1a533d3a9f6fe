// Trigger FIFO read through the tick_clk register file: full, drained, read while empty.
`timescale 1ps/1ps
module tb_trigger_fifo;

localparam real    OSC_PERIOD = 24950.0;
localparam integer WINDOW     = 4096;
localparam integer DEPTH      = 1024;

integer passed = 0, failed = 0;

task automatic note(input ok, input [8*100-1:0] what);
    if (ok) passed = passed + 1;
    else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t ps", what, $time);
    end
endtask

// CLOCKS
reg osc_clk = 1'b0;
always #(12475) osc_clk = ~osc_clk;

reg exp_clk = 1'b0;
initial begin
    #3000;
    forever #(OSC_PERIOD * (1.0 + 30.0e-6) / 2.0) exp_clk = ~exp_clk;
end

wire select_osc, exp_present, switching, loss_pulse;
wire reference = select_osc ? osc_clk : exp_clk;
reg  tick_enable = 1'b0;
reg  tick_clk = 1'b0;

always @(negedge reference) tick_enable <= !switching;
always @(reference) tick_clk <= #2000 (reference & tick_enable);

reg  osc_rst = 1'b1;
wire exp_rst, tick_rst;

reset_sync u_exp_rst  (.clk(exp_clk),  .rst_in(osc_rst), .rst_out(exp_rst));
reset_sync u_tick_rst (.clk(tick_clk), .rst_in(osc_rst), .rst_out(tick_rst));

// COMMAND LINE
// One trigger bit per tick, set after the falling edge.
reg     trigger_bit = 1'b0;
integer triggers_to_send = 0;
integer triggers_sent = 0;

always @(negedge exp_clk) begin
    trigger_bit = triggers_to_send > 0;
    if (trigger_bit) begin
        triggers_to_send = triggers_to_send - 1;
        triggers_sent = triggers_sent + 1;
    end
end

// DEVICE
wire [47:0] free_tick, base_tick;
wire        base_valid, sob_pulse, fallback_flag, report_valid;
wire [31:0] burst_rel_tick, latched_count, trigger_count, clock_losses, parity_errors, events_lost;
wire [31:0] report_count, trig_head;
wire [15:0] burst_number, report_burst;
wire [10:0] trig_level;
wire        trig_pop;

timing_unit dut (
    .osc_clk(osc_clk), .osc_rst(osc_rst), .exp_clk(exp_clk), .exp_rst(exp_rst),
    .tick_clk(tick_clk), .tick_rst(tick_rst),
    .cmd_trigger_bit(trigger_bit), .cmd_serial_bit(1'b0),
    .force_standalone(1'b0), .links_acquired(1'b1),
    .select_osc(select_osc), .exp_present(exp_present), .switching(switching), .loss_pulse(loss_pulse),
    .free_tick(free_tick), .base_tick(base_tick), .base_valid(base_valid), .sob_pulse(sob_pulse),
    .burst_rel_tick(burst_rel_tick), .fallback_flag(fallback_flag), .latched_count(latched_count),
    .burst_number(burst_number), .trigger_count(trigger_count), .clock_losses(clock_losses),
    .parity_errors(parity_errors), .events_lost(events_lost), .report_valid(report_valid),
    .report_count(report_count), .report_burst(report_burst),
    .trig_pop(trig_pop), .trig_head(trig_head), .trig_level(trig_level));

reg         req = 1'b0;
reg  [15:0] addr = 16'd0;
wire        ack;
wire [31:0] rdata;
wire [2:0]  status;

regs_tick u_regs (
    .tick_clk(tick_clk), .tick_rst(tick_rst),
    .req(req), .addr(addr), .wr(1'b0), .wdata(32'd0),
    .ack(ack), .rdata(rdata), .status(status),
    .free_tick(free_tick), .burst_tick(burst_rel_tick), .burst_count(latched_count),
    .burst_number({16'd0, burst_number}), .trigger_count(trigger_count),
    .trigger_head(trig_head), .trigger_level({21'd0, trig_level}),
    .clock_losses(clock_losses), .parity_errors(parity_errors),
    .events_lost(events_lost), .reports_lost(32'd0), .trigger_pop(trig_pop));

// REGISTER READS
integer    acks = 0;
reg [31:0] ack_data = 32'd0;
reg [2:0]  ack_status = 3'd0;

always @(posedge tick_clk)
    if (ack) begin
        acks <= acks + 1;
        ack_data <= rdata;
        ack_status <= status;
    end

// A read as the bridge makes it, a one-cycle request, and a few clocks
// before the next one.
task automatic read_register(input [15:0] address, output [31:0] value);
    integer acks_before;
    acks_before = acks;
    @(posedge tick_clk);
    req <= 1'b1;
    addr <= address;
    @(posedge tick_clk);
    req <= 1'b0;
    while (acks == acks_before) @(posedge tick_clk);
    value = ack_data;
    repeat (4) @(posedge tick_clk);
endtask

task automatic send_triggers(input integer n);
    triggers_to_send = n;
    wait (triggers_to_send == 0);
    repeat (20) @(posedge exp_clk);
endtask

// SEQUENCE
reg [31:0] value, level, first, previous;
integer    i, order_faults;

initial begin
    repeat (30) @(posedge osc_clk);
    osc_rst = 1'b0;
    wait (!select_osc && !switching);
    repeat (200) @(posedge osc_clk);

    // a full FIFO, drained in order
    send_triggers(DEPTH + 6);
    read_register(16'h0407, level);
    $display("level %0d after %0d triggers", level, triggers_sent);
    note(level == DEPTH, "1030 triggers: the FIFO holds 1024");
    order_faults = 0;
    previous = 0;
    for (i = 0; i < DEPTH; i = i + 1) begin
        read_register(16'h0406, value);
        if (i == 0) first = value;
        else if (value != previous + 1) order_faults = order_faults + 1;
        previous = value;
    end
    note(order_faults == 0 && first != 0, "1024 triggers read back on consecutive ticks");
    read_register(16'h0407, level);
    note(level == 0, "drained: level 0");

    // reads of the empty FIFO
    read_register(16'h0406, value);
    if (value != 0) $display("empty read after a drain returned %08x (first trigger %08x)", value, first);
    note(value == 0, "a read of the drained FIFO returns 0");
    read_register(16'h0406, value);
    note(value == 0, "a second read of the drained FIFO returns 0");
    read_register(16'h0407, level);
    note(level == 0, "reads of the empty FIFO leave the level at 0");

    // one trigger, two reads
    send_triggers(1);
    read_register(16'h0407, level);
    note(level == 1, "one trigger: level 1");
    read_register(16'h0406, value);
    if (value <= previous) $display("head %08x after the last drained %08x", value, previous);
    note(value > previous, "one trigger: the head is the new trigger, nothing was popped by the empty reads");
    read_register(16'h0406, value);
    if (value != 0) $display("second read after one trigger returned %08x", value);
    note(value == 0, "one trigger, second read: 0");
    read_register(16'h0407, level);
    note(level == 0, "one trigger, two reads: level 0");

    // the next trigger after the empty reads
    send_triggers(2);
    read_register(16'h0406, value);
    read_register(16'h0406, first);
    note(first == value + 1, "two triggers after the empty reads: both read back in order");
    read_register(16'h0406, value);
    note(value == 0, "and a third read returns 0");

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
