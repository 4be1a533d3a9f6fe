// Neighbour link receive lanes: gearbox, acquisition on clean typed frames, SECDED check, DELAYF centring and frame buffer.
module neighbour_phy_rx #(
    parameter FIFO_ADDR = 4
) (
    input  wire         lane_clk,
    input  wire         lane_rst,
    input  wire [7:0]   lane_data,            // lane k at [4k+3:4k], bit 0 earliest
    output wire [1:0]   delay_loadn,
    output wire [1:0]   delay_move,
    output wire [1:0]   delay_direction,
    input  wire [1:0]   delay_cflag,

    input  wire [7:0]   cfg_lock_frames,      // consecutive clean frames to lock, 1 to 255
    input  wire [7:0]   cfg_loss_errors,      // uncorrectable frames in a window that drop the lock
    input  wire [15:0]  cfg_loss_window,      // window length in frames
    output wire [31:0]  status,
    output reg  [3:0]   count_corrected,      // low bits of the counts
    output reg  [3:0]   count_uncorrectable,
    output reg  [3:0]   count_frames,
    output reg  [3:0]   count_acquisitions,
    output wire [13:0]  delay_taps,           // lane k at [7k+6:7k]
    output wire         aligned,

    input  wire         fit_clk,
    input  wire         fit_rst,
    input  wire         frame_pop,
    output wire [51:0]  frame_data,           // {aligned, uncorrectable, corrected, data[48:0]}
    output wire         frame_empty
);

// The search is the one of the sample link with 28-bit lane words: a skew of
// 0 to 3 words per lane, then a common bit offset of 0 to 27, then a slip of
// 0, +1 or -1 bit per lane. A hypothesis holds while frames decode clean with
// a type of 0 to 4. Frame counts do not exist here, so the lock rests on the
// code alone, which a misaligned word passes by chance once in about 200.
// Types 5 to 7 count as uncorrectable.

// GEARBOX
reg  [9:0]  offsets = 10'd0;
reg  [3:0]  skews   = 4'd0;
wire [27:0] raw_word;
wire [2:0]  raw_lane;
wire        raw_strobe;
wire [55:0] code_word;
wire        code_strobe;

link_gearbox #(.LANES(2), .WIDTH(28), .OFFSET_BITS(5)) u_gearbox (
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
wire [55:0] code_reduced;
reg  [55:0] syndrome_held = 56'd0;
reg         code_valid    = 1'b0;
wire [48:0] unused_decoded;
wire        dec_corrected;
wire        dec_uncorrectable;
wire [6:0]  dec_position;

syndrome_word #(.N(56)) u_syndrome (
    .code    (code_word),
    .reduced (code_reduced)
);

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst)
        code_valid <= 1'b0;
    else
        code_valid <= code_strobe;

always @(posedge lane_clk)
    if (code_strobe)
        syndrome_held <= code_reduced;

secded_dec #(.N(56), .K(49)) u_decoder (
    .code           (syndrome_held),
    .data           (unused_decoded),
    .corrected      (dec_corrected),
    .uncorrectable  (dec_uncorrectable),
    .error_position (dec_position)
);

reg [55:0] verdict_code          = 56'd0;
reg        verdict_valid         = 1'b0;
reg        verdict_corrected     = 1'b0;
reg        verdict_uncorrectable = 1'b0;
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
        verdict_position <= dec_position;
    end

// CORRECTION
// The position is split into two one-hot groups, so each data bit is one
// small gate of its code bit and two group lines.
reg [6:0] flip_high;
reg [7:0] flip_low;
integer p, d;

always @* begin
    for (p = 0; p < 7; p = p + 1)
        flip_high[p] = verdict_corrected && verdict_position[6:3] == p[3:0];
    for (p = 0; p < 8; p = p + 1)
        flip_low[p] = verdict_position[2:0] == p[2:0];
end

// Data bits sit at the positions that are not powers of two, in order.
reg [48:0] decoded;
always @* begin
    d = 0;
    decoded = 49'd0;
    for (p = 1; p < 56; p = p + 1)
        if ((p & (p - 1)) != 0) begin
            decoded[d] = verdict_code[p] ^ (flip_high[p / 8] & flip_low[p % 8]);
            d = d + 1;
        end
end

reg        frame_valid = 1'b0;
reg [48:0] frame_word  = 49'd0;
reg        frame_fixed = 1'b0;
reg        frame_bad   = 1'b0;
reg [1:0]  lane_error  = 2'd0;

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
        frame_valid <= 1'b0;
        frame_word  <= 49'd0;
        frame_fixed <= 1'b0;
        frame_bad   <= 1'b0;
        lane_error  <= 2'd0;
    end else begin
        frame_valid <= verdict_valid;
        if (verdict_valid) begin
            frame_word    <= decoded;
            frame_fixed   <= verdict_corrected && decoded[2:0] <= 3'd4;
            frame_bad     <= verdict_uncorrectable || decoded[2:0] > 3'd4;
            lane_error[0] <= verdict_corrected && verdict_position < 7'd28;
            lane_error[1] <= verdict_corrected && verdict_position >= 7'd28;
        end
    end

// CENTRING
localparam [1:0] HUNT   = 2'd0,
                 SETTLE = 2'd1,
                 LOCKED = 2'd2;

reg [1:0] state = SETTLE;

wire [1:0] unused_train_valid;
wire [7:0] unused_train_offset;
wire [1:0] lane_sweeping;
wire [1:0] unused_lane_training;

lane_centre #(.LANES(2), .WIDTH(28), .TRAINING(0)) u_centre (
    .clk             (lane_clk),
    .rst             (lane_rst),
    .raw_lane        (raw_lane),
    .raw_word        (raw_word),
    .raw_strobe      (raw_strobe),
    .locked          (state == LOCKED),
    .frame_strobe    (frame_valid),
    .bit_error       (lane_error),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_cflag     (delay_cflag),
    .tap             (delay_taps),
    .train_offset    (unused_train_offset),
    .train_valid     (unused_train_valid),
    .sweeping        (lane_sweeping),
    .training        (unused_lane_training)
);

// HYPOTHESIS
reg [4:0] base = 5'd0;
reg [3:0] slip = 4'd0;
reg [3:0] skew = 4'd0;

function [4:0] lane_offset;
    input [4:0] base_value;
    input [1:0] slip_digit;
    reg   [5:0] sum;
    begin
        sum = {1'b0, base_value} +
              ((slip_digit == 2'd1) ? 6'd1 : (slip_digit == 2'd2) ? 6'd27 : 6'd0);
        if (sum >= 6'd28)
            sum = sum - 6'd28;
        lane_offset = sum[4:0];
    end
endfunction

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
        offsets <= 10'd0;
        skews   <= 4'd0;
    end else begin
        skews        <= skew;
        offsets[4:0] <= lane_offset(base, slip[1:0]);
        offsets[9:5] <= lane_offset(base, slip[3:2]);
    end

wire [3:0] slip_next = (slip[1:0] != 2'd2) ? {slip[3:2], slip[1:0] + 2'd1} :
                       (slip[3:2] != 2'd2) ? {slip[3:2] + 2'd1, 2'd0} : 4'd0;

// ACQUISITION AND CHECKING
reg [2:0]  settle     = 3'd5;
reg [7:0]  good_run   = 8'd0;
reg [15:0] window     = 16'd0;
reg [7:0]  bad_frames = 8'd0;

reg        push       = 1'b0;
reg [51:0] push_data  = 52'd0;
reg        add_fixed  = 1'b0;
reg        add_bad    = 1'b0;
reg        add_frame  = 1'b0;
reg        add_lock   = 1'b0;

// Limits compared one cycle late. Frames come seven cycles apart, so each
// flag is current when the next frame is judged.
reg lock_reached   = 1'b0;
reg loss_reached   = 1'b0;
reg window_reached = 1'b0;

always @(posedge lane_clk) begin
    lock_reached   <= (good_run + 1'b1 >= cfg_lock_frames);
    loss_reached   <= (bad_frames + 1'b1 >= cfg_loss_errors);
    window_reached <= (window + 1'b1 >= cfg_loss_window);
end

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
        state      <= SETTLE;
        settle     <= 3'd5;
        base       <= 5'd0;
        slip       <= 4'd0;
        skew       <= 4'd0;
        good_run   <= 8'd0;
        window     <= 16'd0;
        bad_frames <= 8'd0;
        push       <= 1'b0;
        push_data  <= 52'd0;
        add_fixed  <= 1'b0;
        add_bad    <= 1'b0;
        add_frame  <= 1'b0;
        add_lock   <= 1'b0;
    end else begin
        push      <= 1'b0;
        add_fixed <= 1'b0;
        add_bad   <= 1'b0;
        add_frame <= 1'b0;
        add_lock  <= 1'b0;

        // One entry per frame slot, whatever the state.
        if (frame_valid) begin
            push      <= 1'b1;
            push_data <= {state == LOCKED, frame_bad, frame_fixed, frame_word};
        end

        if (frame_valid)
            case (state)
                SETTLE: begin
                    settle <= settle - 1'b1;
                    if (settle == 3'd1)
                        state <= HUNT;
                end

                HUNT: begin
                    if (!frame_bad && !frame_fixed) begin
                        good_run <= good_run + 1'b1;
                        if (lock_reached) begin
                            state      <= LOCKED;
                            window     <= 16'd0;
                            bad_frames <= 8'd0;
                            add_lock   <= 1'b1;
                        end
                    end else begin
                        good_run <= 8'd0;
                        state    <= SETTLE;
                        skew     <= skew + 1'b1;
                        settle   <= 3'd1;
                        if (skew == 4'hF) begin
                            settle <= 3'd5;
                            base   <= (base == 5'd27) ? 5'd0 : base + 1'b1;
                            if (base == 5'd27)
                                slip <= slip_next;
                        end
                    end
                end

                default: begin
                    add_frame <= 1'b1;
                    add_fixed <= frame_fixed;
                    add_bad   <= frame_bad;

                    window <= window + 1'b1;
                    if (window_reached) begin
                        window     <= 16'd0;
                        bad_frames <= 8'd0;
                    end

                    if (frame_bad) begin
                        bad_frames <= bad_frames + 1'b1;
                        if (loss_reached) begin
                            state    <= SETTLE;
                            settle   <= 3'd1;
                            good_run <= 8'd0;
                        end
                    end
                end
            endcase
    end

// FRAME BUFFER
wire fifo_wr_in_reset;
wire fifo_full;
wire [FIFO_ADDR:0] unused_wr_level;
wire [FIFO_ADDR:0] unused_rd_level;
wire unused_rd_in_reset;

async_fifo #(.WIDTH(52), .ADDR(FIFO_ADDR)) u_buffer (
    .wr_clk      (lane_clk),
    .wr_rst      (lane_rst),
    .wr_en       (push && !fifo_wr_in_reset),
    .wr_data     (push_data),
    .wr_full     (fifo_full),
    .wr_count    (unused_wr_level),
    .wr_in_reset (fifo_wr_in_reset),
    .rd_clk      (fit_clk),
    .rd_rst      (fit_rst),
    .rd_en       (frame_pop),
    .rd_data     (frame_data),
    .rd_empty    (frame_empty),
    .rd_count    (unused_rd_level),
    .rd_in_reset (unused_rd_in_reset)
);

// COUNTERS
// Only the low bits of each count are kept here, and the register file
// completes them. They keep their values through a reset of the domain and
// move by one a frame at most. An entry lost to a full buffer is counted as
// uncorrectable, because the merger sees the same gap.
initial begin
    count_corrected     = 4'd0;
    count_uncorrectable = 4'd0;
    count_frames        = 4'd0;
    count_acquisitions  = 4'd0;
end

always @(posedge lane_clk) begin
    if (add_fixed)
        count_corrected <= count_corrected + 1'b1;
    if (add_bad || (push && fifo_full && aligned))
        count_uncorrectable <= count_uncorrectable + 1'b1;
    if (add_frame)
        count_frames <= count_frames + 1'b1;
    if (add_lock)
        count_acquisitions <= count_acquisitions + 1'b1;
end

// STATUS
assign aligned = (state == LOCKED);
assign status  = {18'd0, base, |slip, lane_sweeping, 3'd0, state, aligned};

endmodule
