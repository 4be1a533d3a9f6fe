// Experiment clock monitor on the local oscillator, with fallback and return.
module clock_monitor #(
    parameter LOSS_CYCLES   = 16,
    parameter WINDOW_LOG2   = 12,
    parameter EXPECTED      = 1024,   // divided-clock changes per window at 40.08 MHz
    parameter TOLERANCE     = 10,
    parameter SETTLE_WINDOWS = 16,
    parameter SWITCH_HOLD   = 255     // oscillator cycles the PLL-derived domains stay reset after a switch
) (
    input  wire osc_clk,
    input  wire osc_rst,
    input  wire exp_div8,          // experiment clock divided by 8, asynchronous here
    input  wire force_standalone,  // asynchronous level
    input  wire sob_seen,          // start of burst decoded, pulse in osc_clk

    output reg  select_osc = 1'b1,
    output reg  exp_present = 1'b0,
    output reg  fallback = 1'b1,
    output reg  loss_pulse = 1'b0,
    output reg  switching = 1'b1,
    output reg  lost_since_sob = 1'b0
);

// INPUT SYNCHRONIZATION
wire div_sync, force_sync;
sync_bit #(.WIDTH(2)) u_sync (.clk(osc_clk), .d({exp_div8, force_standalone}), .q({div_sync, force_sync}));

reg div_last = 1'b0;
wire change = div_sync ^ div_last;

always @(posedge osc_clk)
    div_last <= div_sync;

// LOSS DETECTION
// A level of the divided clock lasts about four oscillator cycles; sixteen
// cycles without a change cannot come from a running clock, even with the
// sampling jitter of two nearly equal frequencies.
reg [4:0] quiet = LOSS_CYCLES;
wire lost = (quiet >= LOSS_CYCLES);

always @(posedge osc_clk or posedge osc_rst)
    if (osc_rst)
        quiet <= LOSS_CYCLES;
    else if (change)
        quiet <= 5'd0;
    else if (!lost)
        quiet <= quiet + 5'd1;

// FREQUENCY WINDOW
reg [WINDOW_LOG2-1:0] window = 0;
reg [WINDOW_LOG2:0]   changes = 0;
reg [4:0]             good_windows = 5'd0;
wire window_end = &window;
localparam integer          LOW_LIMIT  = EXPECTED - TOLERANCE;
localparam integer          HIGH_LIMIT = EXPECTED + TOLERANCE;
localparam [WINDOW_LOG2:0] GOOD_LOW   = LOW_LIMIT[WINDOW_LOG2:0];
localparam [WINDOW_LOG2:0] GOOD_HIGH  = HIGH_LIMIT[WINDOW_LOG2:0];
wire window_good = (changes >= GOOD_LOW) && (changes <= GOOD_HIGH);

always @(posedge osc_clk or posedge osc_rst)
    if (osc_rst) begin
        window       <= 0;
        changes      <= 0;
        good_windows <= 5'd0;
    end else begin
        window <= window + 1'b1;
        if (window_end) begin
            changes <= {{WINDOW_LOG2{1'b0}}, change};
            if (window_good && !lost) begin
                if (good_windows != 5'h1F)
                    good_windows <= good_windows + 5'd1;
            end else
                good_windows <= 5'd0;
        end else if (change)
            changes <= changes + 1'b1;
        if (lost)
            good_windows <= 5'd0;
    end

wire settled = (good_windows >= SETTLE_WINDOWS);

// SELECTION
// A forced switch stops tick_clk like a loss does, so it raises the fallback
// flag and breaks the burst continuity in the same way. The board starts on
// the oscillator with the flag set, so whatever it makes before the first
// switch to the experiment clock is flagged.
reg [7:0] hold = 8'hFF;
wire to_oscillator = !select_osc && (lost || force_sync);

always @(posedge osc_clk or posedge osc_rst)
    if (osc_rst) begin
        select_osc  <= 1'b1;
        exp_present <= 1'b0;
        fallback    <= 1'b1;
        loss_pulse  <= 1'b0;
        hold        <= SWITCH_HOLD;
        switching   <= 1'b1;
    end else begin
        exp_present <= !lost;
        loss_pulse  <= 1'b0;

        // switching rises in the same clock as the selection changes
        if (to_oscillator) begin
            select_osc <= 1'b1;
            fallback   <= 1'b1;
            loss_pulse <= lost;
            hold       <= SWITCH_HOLD;
            switching  <= 1'b1;
        end else if (select_osc && !force_sync && !lost && settled) begin
            select_osc <= 1'b0;
            fallback   <= 1'b0;
            hold       <= SWITCH_HOLD;
            switching  <= 1'b1;
        end else begin
            if (hold != 8'd0)
                hold <= hold - 8'd1;
            switching <= (hold > 8'd1);
        end
    end

// BURST CONTINUITY
// Set by any loss or switch to the oscillator, cleared by the next start of
// burst: tells whether the burst base can be taken again at the return.
// Only a loss of a clock that was present sets it, so the wait for the
// first clock after power-up interrupts no burst.
always @(posedge osc_clk or posedge osc_rst)
    if (osc_rst)
        lost_since_sob <= 1'b0;
    else if ((lost && exp_present) || to_oscillator)
        lost_since_sob <= 1'b1;
    else if (sob_seen)
        lost_since_sob <= 1'b0;

endmodule
