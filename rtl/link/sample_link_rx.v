// Sample link receiver: gearbox, acquisition from live frames, SECDED check, DELAYF centring and frame buffer.
module sample_link_rx #(
    parameter FIFO_ADDR   = 5,
    parameter LOCK_FRAMES = 16,    // consecutive clean frames that lock the link
    parameter LOSS_ERRORS = 4,     // bad frames in a window that drop the lock
    parameter LOSS_WINDOW = 16,    // window length in frames
    parameter TRUST_FRAMES = 4096  // clean frames before a corrected frame is taken as data
) (
    input  wire         lane_clk,
    input  wire         lane_rst,
    input  wire [19:0]  lane_data,            // lane k at [4k+3:4k], bit 0 earliest
    output wire [4:0]   delay_loadn,
    output wire [4:0]   delay_move,
    output wire [4:0]   delay_direction,
    input  wire [4:0]   delay_cflag,

    input  wire         cfg_prbs_enable,
    output wire [31:0]  status,
    output reg  [3:0]   count_corrected,      // low bits of the counts
    output reg  [3:0]   count_uncorrectable,
    output reg  [3:0]   count_count_errors,
    output reg  [3:0]   count_dropped,
    output reg  [3:0]   count_acquisitions,
    output wire [39:0]  count_prbs_errors,    // lane k at [8k+7:8k]
    output wire [34:0]  delay_taps,           // lane k at [7k+6:7k]
    output wire         aligned,

    input  wire         fit_clk,
    input  wire         fit_rst,
    input  wire         frame_pop,
    output wire [63:0]  frame_data,           // {live, restart, count[5:0], s3, s2, s1, s0}
    output wire         frame_empty,
    output reg  [FIFO_ADDR:0] frame_level = 0    // entries in the buffer, a fit_clk cycle late
);

// Acquisition algorithm. A hypothesis is a bit offset and a skew of 0 to 3
// words per lane. Lane 4 carries the frame count in its own bits, so its
// offset is found alone, as the rotation at which those bits count up by one
// on consecutive words. The other lanes are placed relative to lane 4 from a
// reference offset each (the alignment of the last lock, else the rotation
// found on the training word, else zero) and a slip of 0, +1 or -1 bit.
//
// The search runs in passes, and each pass hands over to the next when its
// hypotheses are used up:
//   recall    the alignment of the last lock, unchanged
//   scan      the offset of lane 4, one rotation after another
//   relative  the skews and offsets of the last lock moved with lane 4, for
//             each of the 81 slips of lanes 0 to 3
//   full      every skew (fastest digit) for each of the 81 slips
// and the full pass returns to the scan. A hypothesis is kept while frames
// are clean or corrected and their counts follow on, and the link locks after
// cfg_lock_frames clean ones. The first failing frame moves on. Only clean
// frames count, because a misaligned word decodes as corrected about once in
// four. The alignment of the last lock and the fill phase of the gearbox are
// kept through a reset of the lane domain, and the recall pass comes first
// after a reset or a loss of lock.

localparam [1:0] RECALL   = 2'd0,
                 SCAN     = 2'd1,
                 RELATIVE = 2'd2,
                 FULL     = 2'd3;

localparam [2:0] SETTLE_FRAMES = 3'd4;   // frames skipped after a change of hypothesis
localparam [3:0] SCAN_RUN      = 4'd8;   // consecutive counts that accept a lane 4 offset

// GEARBOX
reg  [19:0] offsets = 20'd0;
reg  [9:0]  skews   = 10'd0;
wire [13:0] raw_word;
wire [2:0]  raw_lane;
wire        raw_strobe;
wire [69:0] code_word;
wire        code_strobe;

link_gearbox #(.LANES(5), .WIDTH(14), .OFFSET_BITS(4)) u_gearbox (
    .clk         (lane_clk),
    .rst         (lane_rst),
    .in_data     (lane_data),
    .offset      (offsets),
    .skew        (skews),
    .raw_lane    (raw_lane),
    .raw         (raw_word),
    .raw_strobe  (raw_strobe),
    .word        (code_word),
    .word_strobe (code_strobe)
);

// DECODE
// The syndrome of the gearbox word is registered in the strobe cycle as a
// reduced word, and the shared decoder classifies that in the next cycle. Its
// data output is left unused, and the correction is applied to the
// registered code word in the stage after. The gearbox holds a word for at
// least three cycles, so the code word is still there when the verdict is
// taken.
wire [69:0] code_reduced;
reg  [69:0] syndrome_held = 70'd0;
reg         code_valid    = 1'b0;
wire [61:0] unused_decoded;
wire        dec_corrected;
wire        dec_uncorrectable;
wire [6:0]  dec_position;

syndrome_word #(.N(70)) u_syndrome (
    .code    (code_word),
    .reduced (code_reduced)
);

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst)
        code_valid <= 1'b0;
    else
        code_valid <= code_strobe;

// A word of all zeros is what lanes held low give (a sender without power or
// a cable out). It is a code word of count 0, and it is taken as an
// uncorrectable frame, so that it neither restarts the count nor enters the
// sets as live samples.
reg zero_held = 1'b0;

always @(posedge lane_clk)
    if (code_strobe) begin
        syndrome_held <= code_reduced;
        zero_held     <= code_word == 70'd0;
    end

secded_dec #(.N(70), .K(62)) u_decoder (
    .code           (syndrome_held),
    .data           (unused_decoded),
    .corrected      (dec_corrected),
    .uncorrectable  (dec_uncorrectable),
    .error_position (dec_position)
);

reg [69:0] verdict_code          = 70'd0;
reg        verdict_valid         = 1'b0;
reg        verdict_corrected     = 1'b0;
reg        verdict_uncorrectable = 1'b0;
reg        verdict_zero          = 1'b0;
reg [6:0]  verdict_position      = 7'd0;

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
        verdict_valid         <= 1'b0;
        verdict_corrected     <= 1'b0;
        verdict_uncorrectable <= 1'b0;
    end else begin
        verdict_valid <= code_valid;
        if (code_valid) begin
            verdict_corrected     <= dec_corrected;
            verdict_uncorrectable <= dec_uncorrectable;
        end
    end

always @(posedge lane_clk)
    if (code_valid) begin
        verdict_code     <= code_word;
        verdict_zero     <= zero_held;
        verdict_position <= dec_position;
    end

// CORRECTION
// The position is split into two one-hot groups, so each data bit is one
// small gate of its code bit and two group lines.
reg [8:0] flip_high;
reg [7:0] flip_low;
integer p, d;

always @* begin
    for (p = 0; p < 9; p = p + 1)
        flip_high[p] = verdict_corrected && verdict_position[6:3] == p[3:0];
    for (p = 0; p < 8; p = p + 1)
        flip_low[p] = verdict_position[2:0] == p[2:0];
end

// Data bits sit at the positions that are not powers of two, in order.
reg [61:0] decoded;
always @* begin
    d = 0;
    decoded = 62'd0;
    for (p = 1; p < 70; p = p + 1)
        if ((p & (p - 1)) != 0) begin
            decoded[d] = verdict_code[p] ^ (flip_high[p / 8] & flip_low[p % 8]);
            d = d + 1;
        end
end

// Lane of the corrected position, 14 positions a lane, taken from the group
// of eight and the pair within it. Written as gates, because a compare
// against a constant becomes a carry chain.
wire [3:0] position_high = verdict_position[6:3];
wire [1:0] position_pair = verdict_position[2:1];
wire [4:0] position_lane = {
    position_high[3] || position_high == 4'd7,
    (position_high == 4'd5 && position_pair != 2'd0) || position_high == 4'd6,
    (position_high == 4'd3 && position_pair[1]) || position_high == 4'd4 || (position_high == 4'd5 && position_pair == 2'd0),
    (position_high == 4'd1 && position_pair == 2'd3) || position_high == 4'd2 || (position_high == 4'd3 && !position_pair[1]),
    position_high == 4'd0 || (position_high == 4'd1 && position_pair != 2'd3)
};

reg        frame_valid   = 1'b0;
reg [55:0] frame_samples = 56'd0;
reg [5:0]  frame_count   = 6'd0;
reg [5:0]  frame_lane4   = 6'd0;   // count bits as received, before correction
reg        frame_fixed   = 1'b0;
reg        frame_bad     = 1'b0;
reg [4:0]  lane_error    = 5'd0;

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
        frame_valid   <= 1'b0;
        frame_fixed   <= 1'b0;
        frame_bad     <= 1'b0;
        lane_error    <= 5'd0;
    end else begin
        frame_valid <= verdict_valid;
        if (verdict_valid) begin
            frame_fixed   <= verdict_corrected;
            frame_bad     <= verdict_uncorrectable || verdict_zero;
            lane_error    <= {5{verdict_corrected}} & position_lane;
        end
    end

// The frame fields are data only and need no reset.
always @(posedge lane_clk)
    if (verdict_valid) begin
        frame_samples <= decoded[55:0];
        frame_count   <= decoded[61:56];
        frame_lane4   <= {verdict_code[69:65], verdict_code[63]};
    end

// CENTRING AND PRBS
wire [4:0]  train_valid;
wire [19:0] train_offset;
wire [4:0]  lane_sweeping;
wire [4:0]  lane_training;

localparam [1:0] HUNT   = 2'd0,
                 SETTLE = 2'd1,
                 LOCKED = 2'd2;

reg [1:0] state = SETTLE;

// LOCKED is the only state with bit 1 set, so that bit alone tells the lock.
wire locked = state[1];

lane_centre #(.LANES(5), .WIDTH(14), .TRAINING(1)) u_centre (
    .clk             (lane_clk),
    .rst             (lane_rst),
    .raw_lane        (raw_lane),
    .raw_word        (raw_word),
    .raw_strobe      (raw_strobe),
    .locked          (locked),
    .frame_strobe    (frame_valid),
    .bit_error       (lane_error),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_cflag     (delay_cflag),
    .tap             (delay_taps),
    .train_offset    (train_offset),
    .train_valid     (train_valid),
    .sweeping        (lane_sweeping),
    .training        (lane_training)
);

genvar lane;
generate
    for (lane = 0; lane < 5; lane = lane + 1) begin : g_lane
        prbs7_check u_prbs (
            .clk    (lane_clk),
            .rst    (lane_rst),
            .enable (cfg_prbs_enable),
            .data   (lane_data[4*lane +: 4]),
            .errors (count_prbs_errors[8*lane +: 8])
        );
    end
endgenerate

// REMEMBERED ALIGNMENT
// Configuration values only, never cleared by the reset.
reg [19:0] memory_offsets = 20'd0;
reg [9:0]  memory_skews   = 10'd0;
reg        memory_valid   = 1'b0;

// HYPOTHESIS
// slip holds one base-3 digit per lane for lanes 0 to 3: 0 is no slip, 1 is
// +1, 2 is -1.
reg [1:0] pass        = SCAN;
reg [3:0] lane4       = 4'd0;    // offset of lane 4
reg [7:0] slip        = 8'd0;
reg [9:0] skew_search = 10'd0;

// First stage: each lane's reference, registered on its own because it
// comes through a selector.
reg [19:0] reference;
reg [19:0] reference_held = 20'd0;

always @* begin
    for (k = 0; k < 5; k = k + 1)
        reference[4*k +: 4] = (pass == FULL && train_valid[k]) ? train_offset[4*k +: 4] :
                              memory_valid ? memory_offsets[4*k +: 4] : 4'd0;
end

always @(posedge lane_clk)
    reference_held <= reference;

// Second stage: each lane's reference with its slip, and the step of lane 4
// from its reference.
reg [29:0] slipped      = 30'd0;   // six bits a lane, -1 to 14
reg [5:0]  delta        = 6'd0;
reg [1:0]  slip_digit;
reg [29:0] slipped_next;
reg [3:0]  step;
reg [4:0]  step_difference;
integer k;

always @* begin
    for (k = 0; k < 5; k = k + 1) begin
        slip_digit = (k == 4) ? 2'd0 : slip[2*k +: 2];
        slipped_next[6*k +: 6] = {2'b00, reference_held[4*k +: 4]} +
                                 ((slip_digit == 2'd1) ? 6'd1 : (slip_digit == 2'd2) ? 6'd63 : 6'd0);
    end
    // Adding 14 after a borrow is taking 2 off in four bits.
    step_difference = {1'b0, lane4} - {1'b0, reference_held[19:16]};
    step = step_difference[3:0] - {2'b00, step_difference[4], 1'b0};
end

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
        slipped <= 30'd0;
        delta   <= 6'd0;
    end else begin
        slipped <= slipped_next;
        delta   <= {2'b00, step};
    end

// Third stage: each lane's offset, and its skew biased by one with the word
// that the offset wrapped into taken off in the passes that follow a lock.
reg [19:0] placed_offsets = 20'd0;
reg [14:0] placed_skews   = 15'd0;
reg [19:0] offsets_next;
reg [14:0] placed_next;
// The offset is the sum modulo 14. The sum runs from -1 to 27, so it wraps
// at most once, and adding or taking off 14 moves its low four bits by two.
// Both the offset and the skew then take a single small sum.
reg [5:0]  sum;
reg        below;        // the sum is under 0
reg        above;        // the sum is 14 or more
reg [1:0]  skew_from;
reg [1:0]  skew_add;     // 1 for the bias, plus or minus the wrap

always @* begin
    for (k = 0; k < 5; k = k + 1) begin
        sum       = slipped[6*k +: 6] + delta;
        below     = sum[5];
        above     = !sum[5] && (sum[4] || sum[3:1] == 3'b111);
        skew_from = (pass == FULL) ? skew_search[2*k +: 2] : memory_skews[2*k +: 2];
        skew_add  = (pass == FULL || !(below || above)) ? 2'd1 : below ? 2'd2 : 2'd0;
        if (pass == SCAN) begin
            offsets_next[4*k +: 4] = lane4;
            placed_next[3*k +: 3]  = 3'd1;
        end else begin
            offsets_next[4*k +: 4] = sum[3:0] + {below, below, below || above, 1'b0};
            placed_next[3*k +: 3]  = {1'b0, skew_from} + {1'b0, skew_add};
        end
    end
end

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
        placed_offsets <= 20'd0;
        placed_skews   <= 15'd0;
    end else begin
        placed_offsets <= offsets_next;
        placed_skews   <= placed_next;
    end

// Fourth stage: only the skews between lanes matter, so the smallest skew is
// brought to zero. A hypothesis whose skews then span more than three words
// is impossible and fails at once. That verdict is registered one clock
// after the skews, which the settling frames leave ample time for. The
// alignment is held while locked, because the lock itself rewrites the
// remembered alignment that the earlier stages start from.
reg [4:0]  present;
reg [2:0]  smallest;
reg [14:0] lifted;
reg [4:0]  beyond   = 5'd0;    // lanes whose skew is more than three words above the smallest
reg        possible = 1'b0;

always @* begin
    present = 5'd0;
    for (k = 0; k < 5; k = k + 1)
        if (!(placed_skews[3*k + 2] && placed_skews[3*k +: 2] != 2'b00))
            present[placed_skews[3*k +: 3]] = 1'b1;
    smallest = present[0] ? 3'd0 : present[1] ? 3'd1 : present[2] ? 3'd2 :
               present[3] ? 3'd3 : present[4] ? 3'd4 : 3'd5;
    for (k = 0; k < 5; k = k + 1)
        lifted[3*k +: 3] = placed_skews[3*k +: 3] - smallest;
end

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
        offsets  <= 20'd0;
        skews    <= 10'd0;
        beyond   <= 5'd0;
        possible <= 1'b0;
    end else if (!locked) begin
        offsets  <= placed_offsets;
        possible <= (beyond == 5'd0);
        for (k = 0; k < 5; k = k + 1) begin
            skews[2*k +: 2] <= lifted[3*k +: 2];
            beyond[k]       <= lifted[3*k + 2];
        end
    end

// Next slip vector, counting in base 3 over the four digits.
reg [7:0] slip_next;
reg       carry;
always @* begin
    slip_next = slip;
    carry     = 1'b1;
    for (k = 0; k < 4; k = k + 1)
        if (carry) begin
            if (slip[2*k +: 2] == 2'd2) begin
                slip_next[2*k +: 2] = 2'd0;
            end else begin
                slip_next[2*k +: 2] = slip[2*k +: 2] + 1'b1;
                carry = 1'b0;
            end
        end
end

wire slip_last = (slip == 8'b10101010);

// ACQUISITION AND CHECKING
// A frame already in the pipeline when the hypothesis changes was built with
// the old one, and the delay line needs four words to refill, so
// SETTLE_FRAMES frames are skipped after every change.
localparam RUN_BITS    = $clog2(LOCK_FRAMES + 1);
localparam WINDOW_BITS = $clog2(LOSS_WINDOW + 1);
localparam BAD_BITS    = $clog2(LOSS_ERRORS + 1);
localparam [RUN_BITS-1:0]    LOCK_LAST   = LOCK_FRAMES - 1;
localparam [WINDOW_BITS-1:0] WINDOW_LAST = LOSS_WINDOW - 1;
localparam [BAD_BITS-1:0]    LOSS_LAST   = LOSS_ERRORS - 1;

reg [2:0]             settle       = SETTLE_FRAMES;
reg [RUN_BITS-1:0]    good_run     = {RUN_BITS{1'b0}};
reg [5:0]             last_count   = 6'd0;
reg [WINDOW_BITS-1:0] window       = {WINDOW_BITS{1'b0}};
reg [BAD_BITS-1:0]    bad_frames   = {BAD_BITS{1'b0}};
reg [3:0]             scan_run     = 4'd0;
reg                   waking       = 1'b1;
reg                   any_training = 1'b0;
reg                   any_sweeping = 1'b0;

// Limits compared one cycle late. Frames come at least three cycles apart,
// so each flag is current when the next frame is judged. A count is cleared
// whenever its limit acts, so an equality stands for the threshold.
reg        lock_reached   = 1'b0;
reg        loss_reached   = 1'b0;
reg        window_reached = 1'b0;

always @(posedge lane_clk) begin
    any_training   <= |lane_training;
    any_sweeping   <= |lane_sweeping;
    lock_reached   <= (good_run == LOCK_LAST);
    loss_reached   <= (bad_frames == LOSS_LAST);
    window_reached <= (window == WINDOW_LAST);
end

// The count that follows last_count is registered, and it is current when a
// frame arrives, because last_count only moves in a judge cycle and frames
// come at least three cycles apart.
reg  [5:0] expected    = 6'd1;
// A count 0 out of order is a restart, unless the frame before it was a
// count 0 out of order too. A restart right after the count 0 that followed
// 63 is taken. A run of all-zero words is a run of uncorrectable frames.
reg        zero_before = 1'b0;
wire       follows     = (frame_count == expected) || (frame_count == 6'd0 && !zero_before);
wire       counts_up   = (frame_lane4 == expected);

// JUDGE
// Each frame is judged one cycle after it arrives, from flags registered in
// between, so the control works on single bits. Nothing that the flags read
// changes in that cycle except through the holds, which take precedence.
reg        judge         = 1'b0;
reg        frame_good    = 1'b0;    // decodes and follows on under a possible hypothesis
reg        frame_drop    = 1'b0;    // locked: uncorrectable or out of order
reg        frame_restart = 1'b0;
reg        scan_step     = 1'b0;
reg        scan_done     = 1'b0;
reg        settle_done   = 1'b0;

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst)
        judge <= 1'b0;
    else
        judge <= frame_valid;

always @(posedge lane_clk) begin
    frame_good    <= possible && !frame_bad && (good_run == {RUN_BITS{1'b0}} || follows);
    frame_drop    <= frame_bad || !follows;
    frame_restart <= (frame_count == 6'd0) && (expected != 6'd0);
    scan_step     <= (scan_run == 4'd0) || counts_up;
    scan_done     <= (scan_run + 1'b1 == SCAN_RUN);
    settle_done   <= (settle == 3'd1);
    expected      <= last_count + 1'b1;
end

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst)
        zero_before <= 1'b0;
    else if (judge)
        zero_before <= frame_restart && !frame_bad;

reg        push        = 1'b0;
reg [63:0] push_data   = 64'd0;
reg        add_fixed   = 1'b0;
reg        add_bad     = 1'b0;
reg        add_count   = 1'b0;
reg        add_drop    = 1'b0;
reg        add_reject  = 1'b0;
reg        add_lock    = 1'b0;

// frame hold, described at the hold itself
localparam TRUST_BITS = $clog2(TRUST_FRAMES);

reg                  held_valid   = 1'b0;
reg [63:0]           held_data    = 64'd0;
reg                  held_clean   = 1'b1;
reg                  held_fixed   = 1'b0;   // corrected and in order
reg                  held_trusted = 1'b0;
reg                  before_clean = 1'b1;   // the frame before the held one
reg [TRUST_BITS-1:0] clean_run    = {TRUST_BITS{1'b1}};
reg                  trusted      = 1'b1;

wire frame_clean = !frame_drop && !frame_fixed;
wire held_keep   = held_fixed ? (frame_clean && held_trusted) : (frame_clean || before_clean);

wire       fifo_full;
wire       fifo_wr_in_reset;
wire [FIFO_ADDR:0] unused_wr_level;
wire [FIFO_ADDR:0] rd_level;
wire       unused_rd_in_reset;

always @(posedge lane_clk)
    if (add_lock) begin
        memory_offsets <= offsets;
        memory_skews   <= skews;
        memory_valid   <= 1'b1;
    end

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
        state       <= SETTLE;
        settle      <= SETTLE_FRAMES;
        pass        <= SCAN;
        lane4       <= 4'd0;
        slip        <= 8'd0;
        skew_search <= 10'd0;
        scan_run    <= 4'd0;
        waking      <= 1'b1;
        good_run    <= {RUN_BITS{1'b0}};
        last_count  <= 6'd0;
        window      <= {WINDOW_BITS{1'b0}};
        bad_frames  <= {BAD_BITS{1'b0}};
        push        <= 1'b0;
        add_fixed   <= 1'b0;
        add_bad     <= 1'b0;
        add_count   <= 1'b0;
        add_drop    <= 1'b0;
        add_reject  <= 1'b0;
        add_lock    <= 1'b0;
    end else begin
        push       <= 1'b0;
        add_fixed  <= 1'b0;
        add_bad    <= 1'b0;
        add_count  <= 1'b0;
        add_drop   <= 1'b0;
        add_reject <= 1'b0;
        add_lock   <= 1'b0;
        waking     <= 1'b0;

        // Training carries no frames, and a lane that moves its delay gives
        // no fair verdict, so the search waits meanwhile. After training the
        // search starts again from the scan of lane 4.
        if (waking) begin
            if (memory_valid) begin
                pass  <= RECALL;
                lane4 <= memory_offsets[19:16];
            end
        end else if (any_training && !locked) begin
            state    <= SETTLE;
            settle   <= SETTLE_FRAMES;
            pass     <= SCAN;
            slip     <= 8'd0;
            scan_run <= 4'd0;
            good_run <= {RUN_BITS{1'b0}};
        end else if (any_sweeping && !locked) begin
            state    <= SETTLE;
            settle   <= SETTLE_FRAMES;
            scan_run <= 4'd0;
            good_run <= {RUN_BITS{1'b0}};
        end else if (judge)
            case (state)
                SETTLE: begin
                    settle <= settle - 1'b1;
                    if (settle_done)
                        state <= HUNT;
                end

                HUNT:
                    if (pass == SCAN) begin
                        // Lane 4 alone: its count bits must step by one.
                        last_count <= frame_lane4;
                        if (scan_step) begin
                            scan_run <= scan_run + 1'b1;
                            if (scan_done) begin
                                scan_run    <= 4'd0;
                                pass        <= memory_valid ? RELATIVE : FULL;
                                slip        <= 8'd0;
                                skew_search <= 10'd0;
                                state       <= SETTLE;
                                settle      <= SETTLE_FRAMES;
                            end
                        end else begin
                            scan_run <= 4'd0;
                            lane4    <= (lane4 == 4'd13) ? 4'd0 : lane4 + 1'b1;
                            state    <= SETTLE;
                            settle   <= SETTLE_FRAMES;
                        end
                    end else if (frame_good && frame_fixed) begin
                        // A wrong skew mixes words of neighbouring frames, and
                        // such a word decodes as corrected about once in four,
                        // so only clean frames count towards the lock. A
                        // corrected frame that follows on is tolerated.
                        last_count <= frame_count;
                    end else if (frame_good) begin
                        good_run   <= good_run + 1'b1;
                        last_count <= frame_count;
                        if (lock_reached) begin
                            state      <= LOCKED;
                            window     <= {WINDOW_BITS{1'b0}};
                            bad_frames <= {BAD_BITS{1'b0}};
                            add_lock   <= 1'b1;
                        end
                    end else begin
                        good_run <= {RUN_BITS{1'b0}};
                        state    <= SETTLE;
                        settle   <= SETTLE_FRAMES;
                        case (pass)
                            RECALL: begin
                                pass <= SCAN;
                            end
                            RELATIVE: begin
                                slip <= slip_next;
                                if (slip_last) begin
                                    pass <= FULL;
                                    slip <= 8'd0;
                                end
                            end
                            default: begin
                                skew_search <= skew_search + 1'b1;
                                if (skew_search == 10'h3FF) begin
                                    slip <= slip_next;
                                    if (slip_last) begin
                                        pass <= SCAN;
                                        slip <= 8'd0;
                                    end
                                end
                            end
                        endcase
                    end

                default: begin
                    // Every frame slot writes one entry, that of the frame
                    // before, out of the hold. A bad frame goes in as a
                    // placeholder that is not live and carries the expected
                    // count, so the buffer keeps one entry per tick.
                    push       <= held_valid;
                    add_reject <= held_valid && held_data[63] && !held_keep;
                    if (frame_drop) begin
                        last_count <= expected;
                        add_bad    <= frame_bad;
                        add_count  <= !frame_bad;
                        add_drop   <= 1'b1;
                    end else begin
                        last_count <= frame_count;
                        add_fixed  <= frame_fixed;
                    end

                    window <= window + 1'b1;
                    if (window_reached) begin
                        window     <= {WINDOW_BITS{1'b0}};
                        bad_frames <= {BAD_BITS{1'b0}};
                    end

                    // Corrected frames count here too, because a lane slipped
                    // by one bit can decode as corrected on every frame.
                    if (frame_drop || frame_fixed) begin
                        bad_frames <= bad_frames + 1'b1;
                        if (loss_reached) begin
                            state    <= SETTLE;
                            settle   <= SETTLE_FRAMES;
                            pass     <= RECALL;
                            lane4    <= memory_offsets[19:16];
                            slip     <= 8'd0;
                            good_run <= {RUN_BITS{1'b0}};
                        end
                    end
                end
            endcase
    end

// FRAME HOLD
// Every frame waits one frame in the hold, and leaves it live only if
//   clean:     the frame before or the frame after it is clean
//   corrected: the frame after it is clean, and so were the TRUST_FRAMES
//              frames before it
// A lane that slips on a plesiochronous link gives words with several wrong
// bits, and some of them decode as corrected with the count intact. The
// held frame is discarded when the lock is lost, and the frame that
// completed the lock counts as the clean one before the first. The trust
// count has no reset, so it starts full and outlives a lane reset.
always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst)
        held_valid <= 1'b0;
    else if (!locked)
        held_valid <= 1'b0;
    else if (judge)
        held_valid <= 1'b1;

always @(posedge lane_clk)
    if (!locked)
        held_clean <= 1'b1;
    else if (judge) begin
        held_data    <= frame_drop ? {1'b0, 1'b0, expected, 56'd0} :
                                     {1'b1, frame_restart, frame_count, frame_samples};
        held_clean   <= frame_clean;
        held_fixed   <= !frame_drop && frame_fixed;
        held_trusted <= trusted;
        before_clean <= held_clean;
        push_data    <= {held_data[63] && held_keep, held_data[62:0]};
        if (!frame_clean) begin
            clean_run <= {TRUST_BITS{1'b0}};
            trusted   <= 1'b0;
        end else if (!trusted) begin
            clean_run <= clean_run + 1'b1;
            trusted   <= &clean_run;
        end
    end

// FRAME BUFFER
// The entry is only read when push is set. A refused frame keeps its
// samples, which the aligner ignores on an entry that is not live.

wire write = push && !fifo_wr_in_reset;

async_fifo_block #(.WIDTH(64), .ADDR(FIFO_ADDR), .PREFETCH(1)) u_buffer (
    .wr_clk      (lane_clk),
    .wr_rst      (lane_rst),
    .wr_en       (write),
    .wr_data     (push_data),
    .wr_full     (fifo_full),
    .wr_count    (unused_wr_level),
    .wr_in_reset (fifo_wr_in_reset),
    .rd_clk      (fit_clk),
    .rd_rst      (fit_rst),
    .rd_en       (frame_pop),
    .rd_data     (frame_data),
    .rd_empty    (frame_empty),
    .rd_count    (rd_level),
    .rd_in_reset (unused_rd_in_reset)
);

// The level is registered here, so that the path to the aligner starts
// from a register at the buffer.
always @(posedge fit_clk)
    frame_level <= rd_level;

// COUNTERS
// Only the low bits of each count are kept here, and the register file
// completes them. They keep their values through a reset of the domain and
// move by one a frame at most.
initial begin
    count_corrected     = 4'd0;
    count_uncorrectable = 4'd0;
    count_count_errors  = 4'd0;
    count_dropped       = 4'd0;
    count_acquisitions  = 4'd0;
end

// A frame refused by the hold is counted a clock after the frame that
// refused it, which can be dropped itself.
reg reject_late = 1'b0;

always @(posedge lane_clk) begin
    reject_late <= add_reject;
    if (add_fixed)
        count_corrected <= count_corrected + 1'b1;
    if (add_bad)
        count_uncorrectable <= count_uncorrectable + 1'b1;
    if (add_count)
        count_count_errors <= count_count_errors + 1'b1;
    if (add_drop || reject_late || (push && fifo_full))
        count_dropped <= count_dropped + 1'b1;
    if (add_lock)
        count_acquisitions <= count_acquisitions + 1'b1;
end

// STATUS
assign aligned = locked;

// live: the last entry written into the buffer carries live samples
reg live = 1'b0;

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst)
        live <= 1'b0;
    else if (!locked)
        live <= 1'b0;
    else if (push)
        live <= push_data[63];

// The status word is registered, because the register file of the side
// reads it through its own multiplexer, and a read takes many clocks.
reg [5:0] status_word = 6'd0;

always @(posedge lane_clk)
    status_word <= {offsets[3:0], live, aligned};

assign status = {26'd0, status_word};

endmodule
