// Pipelined non-restoring divider giving the floor quotient, one quotient bit per stage.
module fit_divider #(
    parameter NUM_WIDTH = 32,  // dividend, below den * 2^QUO_WIDTH
    parameter DEN_WIDTH = 15,
    parameter QUO_WIDTH = 31
) (
    input  wire                 clk,
    input  wire [NUM_WIDTH-1:0] num,
    input  wire [DEN_WIDTH-1:0] den,
    output wire [QUO_WIDTH-1:0] quo,
    output wire [DEN_WIDTH-1:0] den_out,
    output wire [2*QUO_WIDTH-1:0] newest  // two newest quotient bits of each stage
);

localparam HEAD_WIDTH = NUM_WIDTH - QUO_WIDTH;

// STAGE CHAIN
// Non-restoring recurrence: a negative partial remainder is not restored
// but adds the divisor in the next stage. Its sign then says whether the
// restoring trial would have fitted, so the quotient bits are exact and
// need no correction. The remainder lies in [-den, den), so one extra bit
// holds its sign and the add or subtract is done modulo 2^(DEN_WIDTH+1).
// Each stage holds the remainder, the divisor and one shift word, which
// starts as the low dividend bits and fills with quotient bits from the
// right.
localparam REM_WIDTH = DEN_WIDTH + 1;

/* verilator lint_off UNUSEDSIGNAL */
wire [(QUO_WIDTH+1)*REM_WIDTH-1:0] rem_chain;  // last remainder unused
/* verilator lint_on UNUSEDSIGNAL */
wire [(QUO_WIDTH+1)*DEN_WIDTH-1:0] den_chain;
wire [(QUO_WIDTH+1)*QUO_WIDTH-1:0] word_chain;

assign rem_chain[REM_WIDTH-1:0]  = {{(REM_WIDTH-HEAD_WIDTH){1'b0}}, num[NUM_WIDTH-1:QUO_WIDTH]};
assign den_chain[DEN_WIDTH-1:0]  = den;
assign word_chain[QUO_WIDTH-1:0] = num[QUO_WIDTH-1:0];

genvar i;
generate
    for (i = 0; i < QUO_WIDTH; i = i + 1) begin : step
        /* verilator lint_off UNUSEDSIGNAL */
        wire [REM_WIDTH-1:0] rem_in  = rem_chain[i*REM_WIDTH +: REM_WIDTH];  // sign read by stage 0 only
        /* verilator lint_on UNUSEDSIGNAL */
        wire [DEN_WIDTH-1:0] den_in  = den_chain[i*DEN_WIDTH +: DEN_WIDTH];
        wire [QUO_WIDTH-1:0] word_in = word_chain[i*QUO_WIDTH +: QUO_WIDTH];

        wire [REM_WIDTH-1:0] shifted = {rem_in[REM_WIDTH-2:0], word_in[QUO_WIDTH-1]};
        wire [REM_WIDTH-1:0] next;
        wire                 sub;

        // After stage 0 the select is the quotient bit of the stage before,
        // which is the inverted sign of the remainder. Taken from the flip-flop
        // it needs no inverter in front of the carry chain.
        if (i == 0) begin : first
            assign sub = ~rem_in[REM_WIDTH-1];
        end else begin : later
            assign sub = word_in[0];
        end

        fit_addsub #(
            .WIDTH (REM_WIDTH)
        ) u_addsub (
            .a   (shifted),
            .b   ({1'b0, den_in}),
            .sub (sub),
            .sum (next)
        );

        wire fits = ~next[REM_WIDTH-1];

        reg [REM_WIDTH-1:0] rem_q;
        reg [DEN_WIDTH-1:0] den_q;
        reg [QUO_WIDTH-1:0] word_q;

        always @(posedge clk) begin
            rem_q  <= next;
            den_q  <= den_in;
            word_q <= {word_in[QUO_WIDTH-2:0], fits};
        end

        assign rem_chain[(i+1)*REM_WIDTH +: REM_WIDTH]  = rem_q;
        assign den_chain[(i+1)*DEN_WIDTH +: DEN_WIDTH]  = den_q;
        assign word_chain[(i+1)*QUO_WIDTH +: QUO_WIDTH] = word_q;
        assign newest[2*i +: 2] = word_q[1:0];
    end
endgenerate

assign quo     = word_chain[QUO_WIDTH*QUO_WIDTH +: QUO_WIDTH];
assign den_out = den_chain[QUO_WIDTH*DEN_WIDTH +: DEN_WIDTH];

endmodule
