// Neighbour link transmit lanes: one SECDED-coded 56-bit frame every seven lane clocks.
module neighbour_serializer (
    input  wire        lane_clk,
    input  wire        lane_rst,
    output reg         word_read = 1'b0,
    input  wire [48:0] word,
    input  wire        word_empty,
    input  wire [48:0] idle_word,
    output wire [7:0]  lane_data          // lane k at [4k+3:4k], bit 0 first
);

// FRAME SLOTS
// The word is chosen in cycle 0, encoded in cycle 1 and loaded into the
// shifters at the end of cycle 6.
reg  [2:0]  slot      = 3'd0;
reg  [48:0] chosen    = 49'd0;
reg  [55:0] code_held = 56'd0;
reg  [27:0] shift0    = 28'd0;
reg  [27:0] shift1    = 28'd0;
wire [55:0] code;

// The head is captured one cycle before it is popped, and the pop goes with
// the cycle that uses it.
reg  [48:0] word_hold = 49'd0;

// TRAINING AFTER RESET
// No word is taken for the first 64 frames, so the idle word, a train frame
// until a word has been taken, fills them.
reg  [5:0]  train_frames = 6'd0;
wire        trained = &train_frames;

always @(posedge lane_clk)
    if (slot == 3'd6)
        word_hold <= word;

secded_enc #(.N(56), .K(49)) u_encoder (.data(chosen), .code(code));

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
        slot      <= 3'd0;
        word_read <= 1'b0;
        train_frames <= 6'd0;
        chosen    <= 49'd0;
        code_held <= 56'd0;
        shift0    <= 28'd0;
        shift1    <= 28'd0;
    end else begin
        slot      <= (slot == 3'd6) ? 3'd0 : slot + 3'd1;
        word_read <= (slot == 3'd6) && !word_empty && trained;
        if (slot == 3'd6 && !trained)
            train_frames <= train_frames + 6'd1;
        if (slot == 3'd0)
            chosen <= word_read ? word_hold : idle_word;
        if (slot == 3'd1)
            code_held <= code;
        if (slot == 3'd6) begin
            shift0 <= code_held[27:0];
            shift1 <= code_held[55:28];
        end else begin
            shift0 <= shift0 >> 4;
            shift1 <= shift1 >> 4;
        end
    end

assign lane_data = {shift1[3:0], shift0[3:0]};

endmodule
