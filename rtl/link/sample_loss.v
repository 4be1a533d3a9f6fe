// Ticks on which a watched sample link delivered no frame to the aligned sets, gathered into lost-data records.
module sample_loss (
    input  wire        fit_clk,
    input  wire        fit_rst,
    input  wire        set_valid,
    input  wire [5:0]  set_links,          // links that delivered an entry, live or not
    input  wire        set_placed,         // placed from its count on the axis of the set before
    input  wire [47:0] set_tick,
    input  wire [47:0] set_expected,       // tick that follows the previous set
    input  wire [47:0] sob_tick,
    input  wire        sob_valid,
    input  wire        record_full,
    output wire        record_write,
    output wire [47:0] record_data         // {count, burst-relative first lost tick}
);

// WATCHED LINKS
// A link is watched from the first set it delivers to until fit_clk is reset.
reg [5:0] watched = 6'd0;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        watched <= 6'd0;
    else if (set_valid)
        watched <= watched | set_links;

// ABSENT LINKS AND GAP
reg        checked    = 1'b0;
reg        absent     = 1'b0;         // a watched link delivered nothing
reg        gap_before = 1'b0;         // ticks without any set may precede this one
reg [47:0] distance   = 48'd0;        // set tick minus the expected tick
reg [47:0] expected   = 48'd0;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        checked <= 1'b0;
    else
        checked <= set_valid;

always @(posedge fit_clk)
    if (set_valid) begin
        absent     <= (watched & ~set_links) != 6'd0;
        gap_before <= set_placed && (watched != 6'd0);
        distance   <= set_tick - set_expected;
        expected   <= set_expected;
    end

reg        counted  = 1'b0;
reg        missing  = 1'b0;           // the set itself lost a tick
reg        adding   = 1'b0;           // the set adds lost ticks
reg [15:0] gap      = 16'd0;

// Missing and gap are cleared in a cycle without a checked set, so the count
// can add them on every clock without an enable.
wire        gap_open  = gap_before && !distance[47];
wire        gap_large = (distance[46:16] != 31'd0);
wire [15:0] gap_value = !gap_open ? 16'd0 : gap_large ? 16'hFFFF : distance[15:0];

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        counted <= 1'b0;
        missing <= 1'b0;
        adding  <= 1'b0;
        gap     <= 16'd0;
    end else begin
        counted <= checked;
        missing <= checked && absent;
        adding  <= checked && (absent || (gap_open && distance[46:0] != 47'd0));
        gap     <= checked ? gap_value : 16'd0;
    end

// PENDING RECORD
// A record waits at least 1024 cycles after it opens and is sent once a set
// is whole again, or after 4095 cycles while a link stays absent.
reg        pending = 1'b0;
reg [15:0] count   = 16'd0;
reg [47:0] first   = 48'd0;
reg [11:0] age     = 12'd0;
reg        aged    = 1'b0;            // age has reached 1024
reg        expired = 1'b0;            // age has reached 4095
reg        calm    = 1'b1;            // the last set was whole
reg        opened  = 1'b0;

wire due = pending && !record_full && ((calm && aged) || expired);

// The sum with the pending count and the sum without it are formed side by
// side, so only the final select waits for due. The lost tick of the set
// itself enters as the carry of both sums.
/* verilator lint_off UNUSEDSIGNAL */
wire [17:0] sum_kept  = {1'b0, count, 1'b1} + {1'b0, gap, missing};
wire [17:0] sum_fresh = {1'b0, 16'd0, 1'b1} + {1'b0, gap, missing};
/* verilator lint_on UNUSEDSIGNAL */
wire [15:0] kept      = sum_kept[17]  ? 16'hFFFF : sum_kept[16:1];
wire [15:0] fresh     = sum_fresh[17] ? 16'hFFFF : sum_fresh[16:1];

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        pending <= 1'b0;
        count   <= 16'd0;
        age     <= 12'd0;
        aged    <= 1'b0;
        expired <= 1'b0;
        calm    <= 1'b1;
        opened  <= 1'b0;
    end else begin
        if (counted)
            calm <= !missing;
        count  <= (pending && !due) ? kept : fresh;
        opened <= adding && (due || !pending);
        if (due) begin
            pending <= adding;
            age     <= 12'd0;
            aged    <= 1'b0;
            expired <= 1'b0;
        end else begin
            if (adding)
                pending <= 1'b1;
            if (pending && !expired) begin
                age     <= age + 12'd1;
                aged    <= aged || (age[9:0] == 10'h3FF);
                expired <= (age == 12'hFFE);
            end
        end
    end

// The first tick is taken a clock after the record opens. The expected tick
// is still that of the set, because sets are at least three cycles apart.
always @(posedge fit_clk)
    if (opened)
        first <= expected;

// BURST-RELATIVE TICK
// The bases survive a reset of fit_clk, like those of the aligner. A first
// tick before the current base belongs to the burst before. The record is
// at least 1024 cycles old when it is sent, so the registered value is
// settled by then.
reg [47:0] base_current  = 48'd0;
reg [31:0] base_previous = 32'd0;
reg [31:0] relative      = 32'd0;

always @(posedge fit_clk)
    if (sob_valid) begin
        base_previous <= base_current[31:0];
        base_current  <= sob_tick;
    end

/* verilator lint_off UNUSEDSIGNAL */
wire [47:0] since_current  = first - base_current;
/* verilator lint_on UNUSEDSIGNAL */
wire [31:0] since_previous = first[31:0] - base_previous;

always @(posedge fit_clk)
    relative <= since_current[47] ? since_previous : since_current[31:0];

assign record_write = due;
assign record_data  = {count, relative};

endmodule
