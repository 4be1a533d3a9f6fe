// Neighbour link frame interpretation for one side: watermark, remote peaks and unknown ranges.
module neighbour_rx (
    input  wire         fit_clk,
    input  wire         fit_rst,
    input  wire         sob_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [47:0]  sob_tick,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         link_aligned,      // asynchronous level from the lane side

    input  wire         rx_empty,
    input  wire [48:0]  rx_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         rx_corrected,      // a corrected frame is a good frame; the lane side counts it
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         rx_uncorrectable,
    input  wire         rx_aligned,
    output wire         rx_rd_en,

    output reg          link_up = 1'b0,
    output reg          remote_fallback = 1'b0,
    output reg          watermark_valid = 1'b0,
    output reg  [15:0]  watermark = 16'd0,      // free-running tick, low bits
    output reg  [1583:0] history = 1584'd0,     // [36:0] peak event {valid, row, tick, energy}
    output reg  [203:0] floor = 204'd0,         // not used
    output reg  [131:0] unknown = 132'd0,       // [32:0] range event {valid, first, last}
    output reg  [31:0]  frames_below = 32'd0
);

// All ticks here are the low 16 bits of the free-running tick. Every
// comparison is a signed 16-bit difference, which is the nearest value to the
// tick it is compared with.

localparam [2:0] TYPE_IDLE  = 3'd0;
localparam [2:0] TYPE_PEAK  = 3'd1;
localparam [2:0] TYPE_MARK  = 3'd2;
localparam [2:0] TYPE_BURST = 3'd3;
localparam [2:0] TYPE_TRAIN = 3'd4;


// ALIGNMENT
wire aligned_fit;
sync_bit #(.WIDTH(1), .INIT(1'b0)) u_aligned (.clk(fit_clk), .d(link_aligned), .q(aligned_fit));

// ENTRY STAGE
assign rx_rd_en = !rx_empty;

reg         e_valid = 1'b0;
reg  [48:0] e_data = 49'd0;
reg         e_bad = 1'b0;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) e_valid <= 1'b0;
    else         e_valid <= !rx_empty;

// Payload bits that a frame type leaves unused are sent as zeros, and an idle
// frame repeats its watermark in payload bits 28 to 43. A frame that breaks
// either rule, or a peak of row 12 to 15, is a misaligned or garbled word
// that happened to pass the code, and counts as uncorrectable.
reg rx_malformed;
always @*
    case (rx_data[2:0])
        TYPE_IDLE:  rx_malformed = |rx_data[32:21] || rx_data[48:33] != rx_data[20:5];
        TYPE_PEAK:  rx_malformed = |rx_data[48:41] || rx_data[8:5] > 4'd11;
        TYPE_MARK:  rx_malformed = |rx_data[48:37];
        TYPE_BURST: rx_malformed = |rx_data[48:5];
        default:    rx_malformed = 1'b0;
    endcase

always @(posedge fit_clk) begin
    e_data <= rx_data;
    e_bad  <= rx_uncorrectable || !rx_aligned || rx_data[2:0] > TYPE_TRAIN || rx_malformed;
end

// BASE
// The base follows the burst frames. A burst frame that arrives before the
// own start of burst leaves the link without a base until that start of
// burst comes, and the frames meanwhile are treated as uncorrectable.
reg  [15:0] base = 16'd0;
reg  [15:0] own_base = 16'd0;
reg         own_new = 1'b0;
reg         base_wait = 1'b0;

wire [2:0]  e_type = e_data[2:0];
/* verilator lint_off UNUSEDSIGNAL */
wire [43:0] payload = e_data[48:5];
/* verilator lint_on UNUSEDSIGNAL */
wire        e_burst = e_valid && !e_bad && e_type == TYPE_BURST;

// The bases survive a reset of fit_clk, because they change only with a
// start of burst.
always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        own_new   <= 1'b0;
        base_wait <= 1'b0;
    end else begin
        if (sob_valid) begin
            own_base <= sob_tick[15:0];
            own_new  <= 1'b1;
        end
        if (sob_valid && base_wait) begin
            base      <= sob_tick[15:0];
            base_wait <= 1'b0;
            own_new   <= 1'b0;
        end else if (e_burst) begin
            if (own_new && !sob_valid) begin
                base    <= own_base;
                own_new <= 1'b0;
            end else if (sob_valid) begin
                base    <= sob_tick[15:0];
                own_new <= 1'b0;
            end else begin
                base_wait <= 1'b1;
            end
        end
    end

// FRAME STAGE
reg         f_valid = 1'b0;
reg         f_bad = 1'b0;
reg  [2:0]  f_type = 3'd0;
/* verilator lint_off UNUSEDSIGNAL */
reg  [1:0]  f_status = 2'd0;        // [0] is the far end's receive alignment, which this side does not use
/* verilator lint_on UNUSEDSIGNAL */
reg  [3:0]  f_row = 4'd0;
reg  [15:0] f_energy = 16'd0;
reg  [15:0] f_first = 16'd0;     // idle w, peak tick, mark first
reg  [15:0] f_last = 16'd0;      // idle w, peak tick, mark last

reg         f_burst = 1'b0;         // a burst frame, with or without a base

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        f_valid <= 1'b0;
        f_burst <= 1'b0;
    end else begin
        f_valid <= e_valid;
        f_burst <= e_burst;
    end

always @(posedge fit_clk) begin
    f_bad    <= e_bad || base_wait || (e_burst && !own_new && !sob_valid);
    f_type   <= e_type;
    f_status <= e_data[4:3];
    f_row    <= payload[3:0];
    f_energy <= payload[19:4];
    case (e_type)
        TYPE_PEAK: begin
            f_first <= base + payload[35:20];
            f_last  <= base + payload[35:20];
        end
        TYPE_MARK: begin
            f_first <= base + payload[15:0];
            f_last  <= base + payload[31:16];
        end
        default: begin
            f_first <= base + payload[15:0];
            f_last  <= base + payload[15:0];
        end
    endcase
end

// A good data frame never lies below the watermark. One that does is counted
// and handled like an uncorrectable frame.
wire        f_data = f_type == TYPE_IDLE || f_type == TYPE_PEAK || f_type == TYPE_MARK;
wire [15:0] first_above = f_first - watermark;
/* verilator lint_off UNUSEDSIGNAL */
wire [15:0] last_above  = f_last - watermark;
/* verilator lint_on UNUSEDSIGNAL */
wire        last_below  = last_above[15];
wire        f_below = watermark_valid && (f_type == TYPE_IDLE ? last_below :
                                          ($signed(first_above) <= 0));
wire        f_good = f_valid && !f_bad && f_data && !f_below;
wire        f_lost = f_valid && (f_bad || (f_data && f_below) || f_type == TYPE_TRAIN);

// STATE
// gap_pending is set by anything that may have hidden a frame, and the next
// good frame closes the unknown range from the last watermark plus one.
reg         gap_pending = 1'b1;
reg  [15:0] frame_watermark;
reg  [15:0] new_first;
reg         add_range;

always @* begin
    case (f_type)
        TYPE_PEAK: frame_watermark = f_last - 16'd1;
        default:   frame_watermark = f_last;
    endcase
    add_range = f_good && (gap_pending || f_type == TYPE_MARK);
    if (f_type == TYPE_MARK && !gap_pending)
        new_first = f_first;
    else if (watermark_valid)
        new_first = watermark + 16'd1;
    else
        new_first = f_first - 16'd16383;
end

// Frames below the watermark are a scaler and survive the domain reset.
always @(posedge fit_clk)
    if (f_valid && !f_bad && f_data && f_below)
        frames_below <= frames_below + 32'd1;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        link_up         <= 1'b0;
        remote_fallback <= 1'b0;
        watermark_valid <= 1'b0;
        watermark       <= 16'd0;
        gap_pending     <= 1'b1;
    end else begin
        link_up <= aligned_fit;

        if (!aligned_fit || f_lost)
            gap_pending <= 1'b1;

        // The first ticks after a burst frame may lie below the last
        // watermark of the old base, so the watermark starts afresh.
        if (f_burst)
            watermark_valid <= 1'b0;

        if (f_good) begin
            gap_pending     <= 1'b0;
            remote_fallback <= f_status[1];
            watermark_valid <= 1'b1;
            watermark       <= frame_watermark;
        end
    end

// EVENTS TO THE MERGER
// The receiver passes each remote peak and each closed unknown range on as a
// one-cycle event, in the same cycle as the watermark that the frame gives.
// The merger keeps the history per row and the ranges in arrival order, so
// ranges are never merged. Only the low bits of the two buses are used.
always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        history <= 1584'd0;
        unknown <= 132'd0;
        floor   <= 204'd0;
    end else begin
        history <= {1547'd0, f_good && f_type == TYPE_PEAK && f_row < 4'd12, f_row, f_last, f_energy};
        unknown <= {99'd0, add_range, new_first, f_last};
        floor   <= 204'd0;
    end

endmodule
