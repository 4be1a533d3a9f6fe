// Unsigned multiplier in one MULT18X18D with its input, pipeline and output registers, three cycles.
module fit_multiply #(
    parameter A_WIDTH = 18,  // 1 to 18
    parameter B_WIDTH = 18   // 1 to 18
) (
    input  wire                       clk,
    input  wire [A_WIDTH-1:0]         a,
    input  wire [B_WIDTH-1:0]         b,
    output wire [A_WIDTH+B_WIDTH-1:0] p
);

localparam P_WIDTH = A_WIDTH + B_WIDTH;

generate
    if (A_WIDTH < 1 || A_WIDTH > 18 || B_WIDTH < 1 || B_WIDTH > 18) begin : width_out_of_range
        fit_multiply_width_out_of_range fail ();
    end
endgenerate

`ifdef SYNTHESIS
// Synthesis instantiates the block because yosys maps a product to
// MULT18X18D without its registers. With all three register stages on CLK0,
// nextpnr times the block as REGS=ALL and both fabric routes end at a
// register of their own. The shift inputs and the spare clock, enable and
// reset pins are left open, because nextpnr finds no route from the fabric
// to a shift input tied to zero.
wire [17:0] a_wide = {{(18-A_WIDTH){1'b0}}, a};
wire [17:0] b_wide = {{(18-B_WIDTH){1'b0}}, b};
/* verilator lint_off UNUSEDSIGNAL */
wire [35:0] p_wide;  // zero above P_WIDTH
/* verilator lint_on UNUSEDSIGNAL */

/* verilator lint_off PINCONNECTEMPTY */
MULT18X18D #(
    .REG_INPUTA_CLK   ("CLK0"), .REG_INPUTA_CE   ("CE0"), .REG_INPUTA_RST   ("RST0"),
    .REG_INPUTB_CLK   ("CLK0"), .REG_INPUTB_CE   ("CE0"), .REG_INPUTB_RST   ("RST0"),
    .REG_INPUTC_CLK   ("NONE"),
    .REG_PIPELINE_CLK ("CLK0"), .REG_PIPELINE_CE ("CE0"), .REG_PIPELINE_RST ("RST0"),
    .REG_OUTPUT_CLK   ("CLK0"), .REG_OUTPUT_CE   ("CE0"), .REG_OUTPUT_RST   ("RST0"),
    .CLK0_DIV         ("ENABLED"),
    .HIGHSPEED_CLK    ("NONE"),
    .SOURCEB_MODE     ("B_SHIFT"),
    .MULT_BYPASS      ("DISABLED"),
    .CAS_MATCH_REG    ("FALSE"),
    .RESETMODE        ("SYNC"),
    .GSR              ("DISABLED")
) u_mult (
    .A17 (a_wide[17]), .A16 (a_wide[16]), .A15 (a_wide[15]), .A14 (a_wide[14]), .A13 (a_wide[13]), .A12 (a_wide[12]),
    .A11 (a_wide[11]), .A10 (a_wide[10]), .A9  (a_wide[9]),  .A8  (a_wide[8]),  .A7  (a_wide[7]),  .A6  (a_wide[6]),
    .A5  (a_wide[5]),  .A4  (a_wide[4]),  .A3  (a_wide[3]),  .A2  (a_wide[2]),  .A1  (a_wide[1]),  .A0  (a_wide[0]),
    .B17 (b_wide[17]), .B16 (b_wide[16]), .B15 (b_wide[15]), .B14 (b_wide[14]), .B13 (b_wide[13]), .B12 (b_wide[12]),
    .B11 (b_wide[11]), .B10 (b_wide[10]), .B9  (b_wide[9]),  .B8  (b_wide[8]),  .B7  (b_wide[7]),  .B6  (b_wide[6]),
    .B5  (b_wide[5]),  .B4  (b_wide[4]),  .B3  (b_wide[3]),  .B2  (b_wide[2]),  .B1  (b_wide[1]),  .B0  (b_wide[0]),
    .C17 (1'b0), .C16 (1'b0), .C15 (1'b0), .C14 (1'b0), .C13 (1'b0), .C12 (1'b0),
    .C11 (1'b0), .C10 (1'b0), .C9  (1'b0), .C8  (1'b0), .C7  (1'b0), .C6  (1'b0),
    .C5  (1'b0), .C4  (1'b0), .C3  (1'b0), .C2  (1'b0), .C1  (1'b0), .C0  (1'b0),
    .SIGNEDA (1'b0), .SIGNEDB (1'b0), .SOURCEA (1'b0), .SOURCEB (1'b0),
    .CLK0 (clk),  .CLK1 (), .CLK2 (), .CLK3 (),
    .CE0  (1'b1), .CE1  (), .CE2  (), .CE3  (),
    .RST0 (1'b0), .RST1 (), .RST2 (), .RST3 (),
    .SRIA17 (), .SRIA16 (), .SRIA15 (), .SRIA14 (), .SRIA13 (), .SRIA12 (),
    .SRIA11 (), .SRIA10 (), .SRIA9  (), .SRIA8  (), .SRIA7  (), .SRIA6  (),
    .SRIA5  (), .SRIA4  (), .SRIA3  (), .SRIA2  (), .SRIA1  (), .SRIA0  (),
    .SRIB17 (), .SRIB16 (), .SRIB15 (), .SRIB14 (), .SRIB13 (), .SRIB12 (),
    .SRIB11 (), .SRIB10 (), .SRIB9  (), .SRIB8  (), .SRIB7  (), .SRIB6  (),
    .SRIB5  (), .SRIB4  (), .SRIB3  (), .SRIB2  (), .SRIB1  (), .SRIB0  (),
    .SROA17 (), .SROA16 (), .SROA15 (), .SROA14 (), .SROA13 (), .SROA12 (),
    .SROA11 (), .SROA10 (), .SROA9  (), .SROA8  (), .SROA7  (), .SROA6  (),
    .SROA5  (), .SROA4  (), .SROA3  (), .SROA2  (), .SROA1  (), .SROA0  (),
    .SROB17 (), .SROB16 (), .SROB15 (), .SROB14 (), .SROB13 (), .SROB12 (),
    .SROB11 (), .SROB10 (), .SROB9  (), .SROB8  (), .SROB7  (), .SROB6  (),
    .SROB5  (), .SROB4  (), .SROB3  (), .SROB2  (), .SROB1  (), .SROB0  (),
    .ROA17 (), .ROA16 (), .ROA15 (), .ROA14 (), .ROA13 (), .ROA12 (),
    .ROA11 (), .ROA10 (), .ROA9  (), .ROA8  (), .ROA7  (), .ROA6  (),
    .ROA5  (), .ROA4  (), .ROA3  (), .ROA2  (), .ROA1  (), .ROA0  (),
    .ROB17 (), .ROB16 (), .ROB15 (), .ROB14 (), .ROB13 (), .ROB12 (),
    .ROB11 (), .ROB10 (), .ROB9  (), .ROB8  (), .ROB7  (), .ROB6  (),
    .ROB5  (), .ROB4  (), .ROB3  (), .ROB2  (), .ROB1  (), .ROB0  (),
    .ROC17 (), .ROC16 (), .ROC15 (), .ROC14 (), .ROC13 (), .ROC12 (),
    .ROC11 (), .ROC10 (), .ROC9  (), .ROC8  (), .ROC7  (), .ROC6  (),
    .ROC5  (), .ROC4  (), .ROC3  (), .ROC2  (), .ROC1  (), .ROC0  (),
    .P35 (p_wide[35]), .P34 (p_wide[34]), .P33 (p_wide[33]), .P32 (p_wide[32]), .P31 (p_wide[31]), .P30 (p_wide[30]),
    .P29 (p_wide[29]), .P28 (p_wide[28]), .P27 (p_wide[27]), .P26 (p_wide[26]), .P25 (p_wide[25]), .P24 (p_wide[24]),
    .P23 (p_wide[23]), .P22 (p_wide[22]), .P21 (p_wide[21]), .P20 (p_wide[20]), .P19 (p_wide[19]), .P18 (p_wide[18]),
    .P17 (p_wide[17]), .P16 (p_wide[16]), .P15 (p_wide[15]), .P14 (p_wide[14]), .P13 (p_wide[13]), .P12 (p_wide[12]),
    .P11 (p_wide[11]), .P10 (p_wide[10]), .P9  (p_wide[9]),  .P8  (p_wide[8]),  .P7  (p_wide[7]),  .P6  (p_wide[6]),
    .P5  (p_wide[5]),  .P4  (p_wide[4]),  .P3  (p_wide[3]),  .P2  (p_wide[2]),  .P1  (p_wide[1]),  .P0  (p_wide[0]),
    .SIGNEDP ()
);
/* verilator lint_on PINCONNECTEMPTY */

assign p = p_wide[P_WIDTH-1:0];
`else
reg [A_WIDTH-1:0] a_in  = {A_WIDTH{1'b0}};
reg [B_WIDTH-1:0] b_in  = {B_WIDTH{1'b0}};
reg [P_WIDTH-1:0] p_mid = {P_WIDTH{1'b0}};
reg [P_WIDTH-1:0] p_out = {P_WIDTH{1'b0}};

always @(posedge clk) begin
    a_in  <= a;
    b_in  <= b;
    p_mid <= a_in * b_in;
    p_out <= p_mid;
end

assign p = p_out;
`endif

endmodule
