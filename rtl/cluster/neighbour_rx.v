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

// The FIFO's block RAM output is registered once before any logic, so the
// entry stage starts from fabric registers. The FIFO is read in every clock
// in which it has a frame, so the register is a plain delay of one clock.
reg         in_valid = 1'b0;
reg  [48:0] in_data = 49'd0;
reg         in_uncorrectable = 1'b0;
reg         in_aligned = 1'b0;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        in_valid <= 1'b0;
    else
        in_valid <= !rx_empty;

always @(posedge fit_clk) begin
    in_data          <= rx_data;
    in_uncorrectable <= rx_uncorrectable;
    in_aligned       <= rx_aligned;
end

reg         e_valid = 1'b0;
reg  [48:0] e_data = 49'd0;
reg         e_broken = 1'b0;        // uncorrectable, unaligned or of type 5 to 7
reg  [3:0]  e_flaw = 4'd0;          // payload rule broken, per type: burst, mark, peak, idle
reg         e_burst = 1'b0;
reg  [15:0] e_first = 16'd0;
reg  [15:0] e_last = 16'd0;

// Payload bits that a frame type leaves unused are sent as zeros, and an idle
// frame repeats its watermark in payload bits 28 to 43. A frame that breaks
// either rule, or a peak of row 12 to 15, is a misaligned or garbled word
// that happened to pass the code, and counts as uncorrectable. The rules are
// checked per type on the FIFO output and selected by type a cycle later.
wire [2:0] rx_type    = in_data[2:0];
wire       rx_broken  = in_uncorrectable || !in_aligned || rx_type > TYPE_TRAIN;
wire       idle_flaw  = |in_data[32:21] || in_data[48:33] != in_data[20:5];
wire       peak_flaw  = |in_data[48:41] || in_data[8:5] > 4'd11;
wire       mark_flaw  = |in_data[48:37];
wire       burst_flaw = |in_data[48:5];

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        e_valid <= 1'b0;
        e_burst <= 1'b0;
    end else begin
        e_valid <= in_valid;
        e_burst <= in_valid && !rx_broken && rx_type == TYPE_BURST && !burst_flaw;
    end

always @(posedge fit_clk) begin
    e_data   <= in_data;
    e_broken <= rx_broken;
    e_flaw   <= {burst_flaw, mark_flaw, peak_flaw, idle_flaw};
end

wire [2:0] e_type = e_data[2:0];
/* verilator lint_off UNUSEDSIGNAL */
wire [43:0] payload = e_data[48:5];
/* verilator lint_on UNUSEDSIGNAL */

reg rx_malformed;
always @*
    case (e_type)
        TYPE_IDLE:  rx_malformed = e_flaw[0];
        TYPE_PEAK:  rx_malformed = e_flaw[1];
        TYPE_MARK:  rx_malformed = e_flaw[2];
        TYPE_BURST: rx_malformed = e_flaw[3];
        default:    rx_malformed = 1'b0;
    endcase

wire e_bad = e_broken || rx_malformed;

// BASE
// Burst frames and the board's own starts of burst are paired in order, and
// each waits at most WINDOW cycles for the other. A burst frame that finds
// no start of burst leaves the side without a base. A start of burst that
// waits in a window with a loss is in doubt, because its burst frame may
// have been the lost one. When such a window ends the side takes its own
// latest base. A burst frame that comes before the next start of burst and
// before any data frame is taken is paired with it late. A start of burst
// whose window ends without a loss was not the far end's, and the base stays.
localparam [10:0] WINDOW = 11'd2047;

reg  [15:0] base = 16'd0;
reg         base_known = 1'b0;      // a base has been taken since power-up
reg  [15:0] own_base = 16'd0;       // latest own start of burst
reg  [15:0] own_older = 16'd0;      // the one before it
reg  [1:0]  own_waiting = 2'd0;     // own starts of burst not yet paired
reg         base_wait = 1'b0;       // a burst frame found no start of burst
reg         wait_open = 1'b0;       // and its window still runs
reg         suspect = 1'b0;         // a frame may have been lost in the window
reg  [10:0] window = 11'd0;
reg         adopt = 1'b0;           // take own_base now
reg         adopted = 1'b0;         // own_base was taken without its burst frame, no frame since
reg         gap_pending = 1'b1;     // a frame may have been hidden since the last good one

wire        loss_seen;              // the link is down or a frame was lost
wire        f_good;                 // a data frame taken, from the frame stage
wire        waiting    = base_wait && wait_open;
wire        own_any    = own_waiting != 2'd0;
wire        own_pairs  = sob_valid && (waiting || (e_burst && !own_any));
wire        own_enters = sob_valid && !own_pairs;
wire        far_pairs  = e_burst && own_any;
wire        far_late   = e_burst && !own_any && !sob_valid && adopted;
wire        far_enters = e_burst && !own_any && (sob_valid ? waiting : !adopted);
wire        expire     = (own_any || waiting) && window == 11'd0 && !sob_valid && !e_burst;
wire        doubt      = own_any && suspect;

// An idle or mark frame that, extended with the own latest base, lies within
// 256 ticks of the own current tick belongs to the burst that the own start
// of burst opened. When the base differs, its burst frame was lost and the
// own base is taken at once. A frame of the previous burst lands a burst
// length away, so this holds for bursts longer than 512 ticks.
reg  [15:0] since_own = 16'd0;      // own ticks since the latest own start of burst
reg  [1:0]  phase = 2'd0;
reg         off_own = 1'b0;         // base differs from own_base
reg         e_near_own = 1'b0;
/* verilator lint_off UNUSEDSIGNAL */
wire [15:0] own_behind = since_own - in_data[20:5];
/* verilator lint_on UNUSEDSIGNAL */
wire        e_datatype = e_type == TYPE_IDLE || e_type == TYPE_PEAK || e_type == TYPE_MARK;
wire        catch      = e_valid && !e_bad && e_datatype && e_near_own && off_own && base_known;

always @(posedge fit_clk) begin
    phase <= sob_valid || phase == 2'd2 ? 2'd0 : phase + 2'd1;
    if (sob_valid)
        since_own <= 16'd0;
    else if (phase == 2'd2)
        since_own <= since_own + 16'd1;
    e_near_own <= in_data[2:0] != TYPE_PEAK && (own_behind[15:8] == 8'd0 || own_behind[15:8] == 8'hff);
    off_own    <= base != own_base;
end

wire [1:0]  own_sum    = own_waiting + {1'b0, own_enters} - {1'b0, far_pairs};
wire [1:0]  own_next   = own_waiting == 2'd2 && own_enters && !far_pairs ? 2'd2 : own_sum;

// A late burst frame needs no term here, because the base has stayed at
// own_base since it was taken.
wire [15:0] base_next = far_pairs ? (own_waiting[1] ? own_older : own_base) :
                        own_pairs ? sob_tick[15:0] :
                        adopt || catch ? own_base : base;

// The bases survive a reset of fit_clk, because they change only with a
// start of burst.
always @(posedge fit_clk) begin
    base <= base_next;
    if (far_pairs || own_pairs || adopt || far_late)
        base_known <= 1'b1;
    if (adopt || catch)
        adopted <= 1'b1;
    else if (sob_valid || far_late || f_good)
        adopted <= 1'b0;
    if (sob_valid) begin
        own_older <= own_base;
        own_base  <= sob_tick[15:0];
    end
end

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        own_waiting <= 2'd0;
        base_wait   <= 1'b0;
        wait_open   <= 1'b0;
        suspect     <= 1'b0;
        window      <= 11'd0;
        adopt       <= 1'b0;
    end else begin
        adopt <= expire && own_any && suspect;

        if (own_enters || far_enters)
            window <= WINDOW;
        else if (window != 11'd0)
            window <= window - 11'd1;

        own_waiting <= expire || catch ? 2'd0 : own_next;

        if (far_enters) begin
            base_wait <= 1'b1;
            wait_open <= sob_valid || !waiting;
        end else if (sob_valid) begin
            base_wait <= 1'b0;
            wait_open <= 1'b0;
        end else if (expire) begin
            wait_open <= 1'b0;
        end

        // A start of burst that finds a stale burst frame, or a third one
        // in a window, leaves the pairing in doubt.
        if (own_enters)
            suspect <= (own_any && suspect) || gap_pending || loss_seen || base_wait ||
                       (own_waiting[1] && !far_pairs);
        else
            suspect <= own_any && !f_good && (suspect || loss_seen);
    end

// Frame ticks are extended on entry with the base that the frame will see,
// so the comparisons with the watermark can start a cycle early.
wire [15:0] rx_first = rx_type == TYPE_PEAK ? in_data[40:25] : in_data[20:5];
wire [15:0] rx_last  = rx_type == TYPE_PEAK ? in_data[40:25] :
                       rx_type == TYPE_MARK ? in_data[36:21] : in_data[20:5];

// The sum is formed with each of the four bases that base_next can choose,
// and the choice is made on the sums, so the pairing and catch decisions
// that select the base do not run through the adders.
wire [15:0] first_older = own_older + rx_first;
wire [15:0] first_own   = own_base + rx_first;
wire [15:0] first_sob   = sob_tick[15:0] + rx_first;
wire [15:0] first_base  = base + rx_first;
wire [15:0] last_older  = own_older + rx_last;
wire [15:0] last_own    = own_base + rx_last;
wire [15:0] last_sob    = sob_tick[15:0] + rx_last;
wire [15:0] last_base   = base + rx_last;

always @(posedge fit_clk) begin
    // idle w, peak tick, mark first; equal to base_next + rx_first
    e_first <= far_pairs ? (own_waiting[1] ? first_older : first_own) :
               own_pairs ? first_sob :
               adopt || catch ? first_own : first_base;
    // idle w, peak tick, mark last; equal to base_next + rx_last
    e_last  <= far_pairs ? (own_waiting[1] ? last_older : last_own) :
               own_pairs ? last_sob :
               adopt || catch ? last_own : last_base;
end

`ifndef SYNTHESIS
// The base register takes base_next in the same clock, so each entry tick
// equals the base that follows plus the frame tick it was formed from.
reg [15:0] rx_first_q = 16'd0;
reg [15:0] rx_last_q  = 16'd0;
reg        checked    = 1'b0;

always @(posedge fit_clk) begin
    rx_first_q <= rx_first;
    rx_last_q  <= rx_last;
    checked    <= 1'b1;
    if (checked && (e_first != base + rx_first_q || e_last != base + rx_last_q))
        $error("%m: entry ticks %h %h differ from the base %h plus the frame ticks %h %h",
               e_first, e_last, base, rx_first_q, rx_last_q);
end
`endif

// FRAME STAGE
reg         f_valid = 1'b0;
reg         f_bad = 1'b0;
reg         f_data = 1'b0;
reg  [2:0]  f_type = 3'd0;
/* verilator lint_off UNUSEDSIGNAL */
reg  [1:0]  f_status = 2'd0;        // [0] is the far end's receive alignment, which this side does not use
/* verilator lint_on UNUSEDSIGNAL */
reg  [3:0]  f_row = 4'd0;
reg  [15:0] f_energy = 16'd0;
reg  [15:0] f_first = 16'd0;
reg  [15:0] f_last = 16'd0;
reg  [15:0] f_close = 16'd0;        // last tick of an unknown range that this frame closes
reg  [15:0] frame_watermark = 16'd0;

reg         f_burst = 1'b0;         // a burst frame, with or without a base
reg         f_doubt = 1'b0;         // the base was in doubt on entry

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        f_valid <= 1'b0;
        f_burst <= 1'b0;
    end else begin
        f_valid <= e_valid;
        f_burst <= e_burst;
    end

always @(posedge fit_clk) begin
    f_bad           <= e_bad || base_wait || far_enters || catch;
    f_doubt         <= doubt;
    f_data          <= e_type == TYPE_IDLE || e_type == TYPE_PEAK || e_type == TYPE_MARK;
    f_type          <= e_type;
    f_status        <= e_data[4:3];
    f_row           <= payload[3:0];
    f_energy        <= payload[19:4];
    f_first         <= e_first;
    f_last          <= e_last;
    frame_watermark <= e_type == TYPE_PEAK ? e_last - 16'd1 : e_last;
    f_close         <= e_type == TYPE_IDLE ? e_last + 16'd1 : e_last;
end

// BELOW THE WATERMARK
// A good data frame never lies below the watermark. One that does is counted
// and handled like an uncorrectable frame. An idle frame may repeat the
// watermark, a peak or mark frame may not.
// Each frame is compared on entry with the watermark and with the one that
// the frame ahead may set, and the outcome of that frame picks the result,
// so no subtraction sits in the watermark loop.
reg  watermark_taken = 1'b0;    // the frame ahead set the watermark
reg  below_kept = 1'b0;         // below the watermark held now
reg  below_taken = 1'b0;        // below the watermark of the frame ahead
reg  near_kept = 1'b0;          // less than 256 ticks above the watermark held now
reg  near_taken = 1'b0;         // the same for the watermark of the frame ahead

/* verilator lint_off UNUSEDSIGNAL */
wire [15:0] kept_above  = e_first - watermark;
wire [15:0] taken_above = e_first - frame_watermark;
/* verilator lint_on UNUSEDSIGNAL */
wire        e_idle      = e_type == TYPE_IDLE;

always @(posedge fit_clk) begin
    below_kept  <= kept_above[15] || (!e_idle && e_first == watermark);
    below_taken <= taken_above[15] || (!e_idle && e_first == frame_watermark);
    near_kept   <= kept_above[15:8] == 8'd0;
    near_taken  <= taken_above[15:8] == 8'd0;
end

// While the base is in doubt, a data frame is taken only if it continues the
// watermark within 255 ticks, as a frame of the old base does. A frame of a
// new base extended with the old one lands anywhere.
wire f_below = watermark_valid && (watermark_taken ? below_taken : below_kept);
wire f_near  = watermark_valid && (watermark_taken ? near_taken : near_kept);
wire f_far   = f_doubt && !f_near;
assign f_good = f_valid && !f_bad && f_data && !f_below && !f_far;
wire f_lost  = f_valid && (f_bad || (f_data && (f_below || f_far)) || f_type == TYPE_TRAIN);

assign loss_seen = !aligned_fit || f_lost;

// STATE
// gap_pending is set by anything that may have hidden a frame, and the next
// good frame closes the unknown range from the last watermark plus one. An
// idle frame closes it one tick above its watermark, because the sender
// repeats the watermark of a peak frame (its tick minus one) in the idle
// frames after it, so a lost peak can lie one tick above an idle watermark.
// Without a watermark the range reaches 16383 ticks back, but not before
// the first base: until then the far end's ticks lie on its own axis, and
// such a range could cover the board's ticks of the first burst.
reg  [15:0] new_first;
reg         add_range;
wire        gap_range = gap_pending && (watermark_valid || base_known);

always @* begin
    add_range = f_good && (gap_range || f_type == TYPE_MARK);
    if (f_type == TYPE_MARK && !gap_range)
        new_first = f_first;
    else if (watermark_valid)
        new_first = watermark + 16'd1;
    else
        new_first = f_first - 16'd16383;
end

// Frames below the watermark are a scaler and survive the domain reset. The
// count is registered once before the wide increment, so it lands a cycle late.
reg below_seen = 1'b0;

always @(posedge fit_clk) begin
    below_seen <= f_valid && !f_bad && f_data && f_below;
    if (below_seen)
        frames_below <= frames_below + 32'd1;
end

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        link_up         <= 1'b0;
        remote_fallback <= 1'b0;
        watermark_valid <= 1'b0;
        watermark       <= 16'd0;
        watermark_taken <= 1'b0;
        gap_pending     <= 1'b1;
    end else begin
        link_up         <= aligned_fit;
        watermark_taken <= f_good;

        if (!aligned_fit || f_lost)
            gap_pending <= 1'b1;

        // The first ticks after a burst frame may lie below the last
        // watermark of the old base, so the watermark starts afresh.
        if (f_burst)
            watermark_valid <= 1'b0;

        // a base taken without its burst frame
        if (adopt) begin
            watermark_valid <= 1'b0;
            gap_pending     <= 1'b1;
        end

        if (f_good) begin
            gap_pending     <= 1'b0;
            remote_fallback <= f_status[1];
            watermark_valid <= 1'b1;
            watermark       <= frame_watermark;
        end

        // the own base taken from a frame of the new burst
        if (catch) begin
            watermark_valid <= 1'b0;
            gap_pending     <= 1'b1;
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
        unknown <= {99'd0, add_range, new_first, f_close};
        floor   <= 204'd0;
    end

endmodule
