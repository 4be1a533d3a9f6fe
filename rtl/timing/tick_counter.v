// Free-running tick, burst base, fallback flag and trigger FIFO in tick_clk.
module tick_counter (
    input  wire        tick_clk,
    input  wire        tick_rst,

    // from the experiment clock domain
    input  wire [47:0] exp_free_tick,      // Gray-crossed free-running exp_clk count
    input  wire        event_valid,
    input  wire        event_trigger,
    input  wire        event_sob,
    input  wire        event_eob,
    input  wire        event_report,
    input  wire [31:0] event_tick,
    input  wire [31:0] event_latched,
    input  wire [15:0] event_burst_number,
    input  wire [47:0] event_free_tick,    // exp_clk count at the start of burst
    output wire        event_ready,

    // status, asynchronous levels
    input  wire        fallback_async,
    input  wire        select_osc_async,
    input  wire        switching_async,
    input  wire        lost_since_sob_async,
    input  wire        links_acquired_async,    // every sample link aligned

    output reg  [47:0] free_tick = 48'd0,
    output reg  [47:0] base_tick = 48'd0,
    output reg         base_valid = 1'b0,      // pulse: base_tick changed
    output reg         sob_pulse = 1'b0,       // pulse: the change was a start of burst
    output wire [31:0] burst_rel_tick,
    output reg         fallback_flag = 1'b0,
    output reg  [31:0] latched_count = 32'd0,
    output reg  [15:0] burst_number = 16'd0,

    // burst count report towards the primitive stream
    output reg         report_valid = 1'b0,
    output reg  [31:0] report_count = 32'd0,
    output reg  [15:0] report_burst = 16'd0,

    // trigger FIFO read port
    input  wire        trig_pop,
    output wire [31:0] trig_head,
    output wire [10:0] trig_level
);

// STATUS SYNCHRONIZATION
wire fallback, select_osc, switching, lost_since_sob, links_acquired;

sync_bit #(.WIDTH(5)) u_sync (
    .clk(tick_clk),
    .d({fallback_async, select_osc_async, switching_async, lost_since_sob_async, links_acquired_async}),
    .q({fallback, select_osc, switching, lost_since_sob, links_acquired}));

// FREE-RUNNING TICK
// Never cleared, not even by tick_rst: every Gray-coded copy of it must step
// by one.
always @(posedge tick_clk)
    free_tick <= free_tick + 48'd1;

assign burst_rel_tick = free_tick[31:0] - base_tick[31:0];

// BURST BASE
// While the board runs on the experiment clock, free_tick minus the crossed
// exp_clk count is a constant offset. It is measured once it has been steady
// for a few clocks, and measured again after a return from the oscillator,
// where it drifts. A start of burst carries its exp_clk count, so its base
// is that count plus the offset, whatever the delay of the event's own
// crossing. A start of burst seen on the oscillator is applied at the return.
// Until the first start of burst has been applied the base stays 0, so the
// switch to the experiment clock after power-up, like any return before that
// start of burst, has no base to take again and changes nothing.
wire [47:0] candidate = free_tick - exp_free_tick;
reg  [47:0] offset = 48'd0;
reg         offset_valid = 1'b0;
reg  [47:0] sob_exp_tick = 48'd0;
reg         sob_pending = 1'b0;
reg         rebase_pending = 1'b0;
reg         sob_applied = 1'b0;     // kept through tick_rst, like the base
reg         select_osc_last = 1'b1;
reg  [2:0]  stable = 3'd0;
reg  [3:0]  settle = 4'd15;
reg  [47:0] candidate_last = 48'd0;

assign event_ready = 1'b1;

always @(posedge tick_clk) begin
    candidate_last <= candidate;
    if (candidate == candidate_last) begin
        if (stable != 3'd7)
            stable <= stable + 3'd1;
    end else
        stable <= 3'd0;
end

// After tick_clk has been stopped, the synchronizers and the Gray copy hold
// old values for a few clocks, so the offset is not taken in that time.
wire on_experiment = !select_osc && !select_osc_last && !switching;
wire offset_ready  = on_experiment && stable == 3'd7 && settle == 4'd0;

always @(posedge tick_clk or posedge tick_rst)
    if (tick_rst) begin
        offset_valid    <= 1'b0;
        sob_pending     <= 1'b0;
        rebase_pending  <= 1'b0;
        select_osc_last <= 1'b1;
        settle          <= 4'd15;
        base_valid      <= 1'b0;
        sob_pulse       <= 1'b0;
    end else begin
        base_valid      <= 1'b0;
        sob_pulse       <= 1'b0;
        select_osc_last <= select_osc;

        if (select_osc_last != select_osc) begin
            settle       <= 4'd15;
            offset_valid <= 1'b0;
        end else if (settle != 4'd0)
            settle <= settle - 4'd1;
        if (select_osc_last && !select_osc)
            rebase_pending <= 1'b1;

        if (offset_ready) begin
            offset       <= candidate;
            offset_valid <= 1'b1;
        end

        if (event_valid && event_sob) begin
            sob_exp_tick <= event_free_tick;
            sob_pending  <= 1'b1;
        end else if (offset_valid && (sob_pending || rebase_pending)) begin
            if (sob_pending || sob_applied) begin
                base_tick  <= sob_exp_tick + offset;
                base_valid <= sob_pending || (sob_exp_tick + offset != base_tick);
            end
            sob_applied    <= sob_applied || sob_pending;
            sob_pulse      <= sob_pending;
            sob_pending    <= 1'b0;
            rebase_pending <= 1'b0;
        end
    end

// FALLBACK FLAG
// Set from the loss until the base is trusted again: at the return with all
// links acquired when the burst counter ran on without a gap, otherwise at
// the next start of burst with all links acquired.
reg waiting_sob = 1'b0;

always @(posedge tick_clk or posedge tick_rst)
    if (tick_rst) begin
        fallback_flag <= 1'b0;
        waiting_sob   <= 1'b0;
    end else if (fallback) begin
        fallback_flag <= 1'b1;
        waiting_sob   <= 1'b0;
    end else if (fallback_flag) begin
        if (sob_pulse)
            waiting_sob <= 1'b0;
        if (!switching && !rebase_pending && links_acquired) begin
            if (!lost_since_sob && !waiting_sob && !sob_pending)
                fallback_flag <= 1'b0;
            else
                waiting_sob <= 1'b1;
        end
        if (waiting_sob && sob_pulse && links_acquired)
            fallback_flag <= 1'b0;
    end

// BURST RECORDS
always @(posedge tick_clk) begin
    report_valid <= 1'b0;
    if (event_valid) begin
        if (event_eob || event_report)
            latched_count <= event_latched;
        if (event_sob || event_eob || event_report)
            burst_number <= event_burst_number;
        if (event_report) begin
            report_valid <= 1'b1;
            report_count <= event_latched;
            report_burst <= event_burst_number;
        end
    end
end

// TRIGGER FIFO
// Burst-relative ticks of triggers, 1024 deep; a full FIFO drops the newest.
// The head register reads 0 unless it holds a stored entry, which takes one
// clock after a push into an empty FIFO. A pop counts only when the head was
// valid in the clock before it, which is the clock of the register read.
reg  [31:0] trig_mem [0:1023];
reg  [10:0] trig_wr = 11'd0;
reg  [10:0] trig_rd = 11'd0;
reg  [31:0] trig_out = 32'd0;
reg         head_valid = 1'b0;
reg         head_shown = 1'b0;

assign trig_level = trig_wr - trig_rd;
assign trig_head  = trig_out;

wire trig_push = event_valid && event_trigger && (trig_level != 11'd1024);
wire trig_take = trig_pop && head_shown;
wire [10:0] level_kept = trig_level - {10'd0, trig_take};

always @(posedge tick_clk) begin
    if (trig_push) begin
        trig_mem[trig_wr[9:0]] <= event_tick;
        trig_wr <= trig_wr + 11'd1;
    end
    if (trig_take)
        trig_rd <= trig_rd + 11'd1;
    head_valid <= (level_kept != 11'd0);
    head_shown <= head_valid;
    if (level_kept == 11'd0)
        trig_out <= 32'd0;
    else
        trig_out <= trig_mem[trig_take ? trig_rd[9:0] + 10'd1 : trig_rd[9:0]];
end

endmodule
