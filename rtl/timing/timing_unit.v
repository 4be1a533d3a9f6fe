// Timing unit: command line, burst counting, tick counter and clock fallback.
module timing_unit #(
    parameter WINDOW_LOG2    = 12,
    parameter SETTLE_WINDOWS = 16
) (
    input  wire        osc_clk,
    input  wire        osc_rst,
    input  wire        exp_clk,
    input  wire        exp_rst,
    input  wire        tick_clk,
    input  wire        tick_rst,

    input  wire        cmd_trigger_bit,     // exp_clk, first half of the tick
    input  wire        cmd_serial_bit,      // exp_clk, second half
    input  wire        force_standalone,    // asynchronous
    input  wire        links_acquired,      // asynchronous

    output wire        select_osc,          // osc_clk
    output wire        exp_present,         // osc_clk
    output wire        switching,           // osc_clk
    output wire        loss_pulse,          // osc_clk

    output wire [47:0] free_tick,
    output wire [47:0] base_tick,
    output wire        base_valid,
    output wire        sob_pulse,
    output wire [31:0] burst_rel_tick,
    output wire        fallback_flag,
    output wire [31:0] latched_count,
    output wire [15:0] burst_number,
    output wire [31:0] trigger_count,         // tick_clk
    output wire [31:0] clock_losses,          // tick_clk
    output wire [31:0] parity_errors,         // tick_clk
    output wire [31:0] events_lost,           // tick_clk
    output wire        report_valid,
    output wire [31:0] report_count,
    output wire [15:0] report_burst,
    input  wire        trig_pop,
    output wire [31:0] trig_head,
    output wire [10:0] trig_level
);

// EXPERIMENT CLOCK DOMAIN
reg [2:0] exp_div = 3'd0;

always @(posedge exp_clk)
    exp_div <= exp_div + 3'd1;

wire        trigger, sob, eob, report, parity_error;
wire [31:0] event_tick, latched;
wire [47:0] exp_free, event_free;
wire [15:0] number;

command_decoder u_decoder (
    .exp_clk(exp_clk), .exp_rst(exp_rst),
    .trigger_bit(cmd_trigger_bit), .serial_bit(cmd_serial_bit),
    .trigger(trigger), .sob(sob), .eob(eob), .report(report),
    .parity_error(parity_error), .unknown_code(),
    .free_tick(exp_free), .event_free_tick(event_free),
    .burst_tick(), .event_tick(event_tick),
    .latched_count(latched), .burst_number(number));

// EVENTS TO TICK DOMAIN
wire        event_any = trigger | sob | eob | report;
wire [131:0] event_word_in = {event_free, trigger, sob, eob, report, event_tick, latched, number};
wire [131:0] event_word;
wire        event_empty, event_ready, event_full;

async_fifo_block #(.WIDTH(132), .ADDR(6)) u_events (
    .wr_clk(exp_clk), .wr_rst(exp_rst), .wr_en(event_any), .wr_data(event_word_in),
    .wr_full(event_full), .wr_count(), .wr_in_reset(),
    .rd_clk(tick_clk), .rd_rst(tick_rst), .rd_en(event_ready), .rd_data(event_word),
    .rd_empty(event_empty), .rd_count(), .rd_in_reset());

// Events meet a full FIFO only while the tick domain is held in reset.
reg [31:0] events_lost_exp = 32'd0;

always @(posedge exp_clk)
    if (event_any && event_full)
        events_lost_exp <= events_lost_exp + 32'd1;

// Triggers are counted here, so one that finds the event FIFO full while
// tick_clk is stopped is still counted.
reg [31:0] triggers_exp = 32'd0;

always @(posedge exp_clk)
    if (trigger)
        triggers_exp <= triggers_exp + 32'd1;

gray_sync #(.WIDTH(32)) u_triggers (
    .src_clk(exp_clk), .src_count(triggers_exp), .dst_clk(tick_clk), .dst_count(trigger_count));

gray_sync #(.WIDTH(32)) u_events_lost (
    .src_clk(exp_clk), .src_count(events_lost_exp), .dst_clk(tick_clk), .dst_count(events_lost));

wire [47:0] exp_free_at_tick;
gray_sync #(.WIDTH(48)) u_exp_free (
    .src_clk(exp_clk), .src_count(exp_free), .dst_clk(tick_clk), .dst_count(exp_free_at_tick));

// OSCILLATOR DOMAIN
wire sob_at_osc, parity_at_osc, fallback, lost_since_sob;

sync_pulse u_sob_osc (
    .src_clk(exp_clk), .src_rst(exp_rst), .src_pulse(sob),
    .dst_clk(osc_clk), .dst_rst(osc_rst), .dst_pulse(sob_at_osc));

sync_pulse u_parity_osc (
    .src_clk(exp_clk), .src_rst(exp_rst), .src_pulse(parity_error),
    .dst_clk(osc_clk), .dst_rst(osc_rst), .dst_pulse(parity_at_osc));

clock_monitor #(
    .WINDOW_LOG2(WINDOW_LOG2),
    .EXPECTED(1 << (WINDOW_LOG2 - 2)),
    .SETTLE_WINDOWS(SETTLE_WINDOWS)
) u_monitor (
    .osc_clk(osc_clk), .osc_rst(osc_rst),
    .exp_div8(exp_div[2]), .force_standalone(force_standalone), .sob_seen(sob_at_osc),
    .select_osc(select_osc), .exp_present(exp_present), .fallback(fallback),
    .loss_pulse(loss_pulse), .switching(switching), .lost_since_sob(lost_since_sob));

reg [31:0] clock_losses_osc = 32'd0;
reg [31:0] parity_errors_osc = 32'd0;

always @(posedge osc_clk) begin
    if (loss_pulse)
        clock_losses_osc <= clock_losses_osc + 32'd1;
    if (parity_at_osc)
        parity_errors_osc <= parity_errors_osc + 32'd1;
end

gray_sync #(.WIDTH(32)) u_clock_losses (
    .src_clk(osc_clk), .src_count(clock_losses_osc), .dst_clk(tick_clk), .dst_count(clock_losses));
gray_sync #(.WIDTH(32)) u_parity_errors (
    .src_clk(osc_clk), .src_count(parity_errors_osc), .dst_clk(tick_clk), .dst_count(parity_errors));

// TICK DOMAIN
tick_counter u_tick (
    .tick_clk(tick_clk), .tick_rst(tick_rst),
    .exp_free_tick(exp_free_at_tick),
    .event_valid(!event_empty),
    .event_trigger(event_word[83]), .event_sob(event_word[82]),
    .event_eob(event_word[81]), .event_report(event_word[80]),
    .event_tick(event_word[79:48]), .event_latched(event_word[47:16]),
    .event_burst_number(event_word[15:0]), .event_free_tick(event_word[131:84]),
    .event_ready(event_ready),
    .fallback_async(fallback), .select_osc_async(select_osc),
    .switching_async(switching), .lost_since_sob_async(lost_since_sob),
    .links_acquired_async(links_acquired),
    .free_tick(free_tick), .base_tick(base_tick), .base_valid(base_valid),
    .sob_pulse(sob_pulse), .burst_rel_tick(burst_rel_tick),
    .fallback_flag(fallback_flag), .latched_count(latched_count),
    .burst_number(burst_number),
    .report_valid(report_valid), .report_count(report_count), .report_burst(report_burst),
    .trig_pop(trig_pop), .trig_head(trig_head), .trig_level(trig_level));

endmodule
