// Behavioural model of the ECP5 MULT18X18D multiplier with its optional registers, for simulation only.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
module MULT18X18D (
    input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  CLK3, CLK2, CLK1, CLK0,
    input  CE3, CE2, CE1, CE0,
    input  RST3, RST2, RST1, RST0,
    input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output P35, P34, P33, P32, P31, P30,
    output P29, P28, P27, P26, P25, P24,
    output P23, P22, P21, P20, P19, P18,
    output P17, P16, P15, P14, P13, P12,
    output P11, P10, P9, P8, P7, P6,
    output P5, P4, P3, P2, P1, P0,
    output SIGNEDP
);

parameter REG_INPUTA_CLK   = "NONE";  // NONE or CLK0 to CLK3
parameter REG_INPUTA_CE    = "CE0";
parameter REG_INPUTA_RST   = "RST0";
parameter REG_INPUTB_CLK   = "NONE";
parameter REG_INPUTB_CE    = "CE0";
parameter REG_INPUTB_RST   = "RST0";
parameter REG_INPUTC_CLK   = "NONE";
parameter REG_INPUTC_CE    = "CE0";
parameter REG_INPUTC_RST   = "RST0";
parameter REG_PIPELINE_CLK = "NONE";
parameter REG_PIPELINE_CE  = "CE0";
parameter REG_PIPELINE_RST = "RST0";
parameter REG_OUTPUT_CLK   = "NONE";
parameter REG_OUTPUT_CE    = "CE0";
parameter REG_OUTPUT_RST   = "RST0";
parameter CLK0_DIV         = "ENABLED";
parameter CLK1_DIV         = "ENABLED";
parameter CLK2_DIV         = "ENABLED";
parameter CLK3_DIV         = "ENABLED";
parameter HIGHSPEED_CLK    = "NONE";
parameter GSR              = "ENABLED";
parameter CAS_MATCH_REG    = "FALSE";
parameter SOURCEB_MODE     = "B_SHIFT";
parameter MULT_BYPASS      = "DISABLED";
parameter RESETMODE        = "SYNC";  // SYNC or ASYNC

// Bypass, the C and high-speed shift modes and the clock dividers are not
// modelled. Elaboration stops on any of them rather than simulate them wrongly.
generate
    if (MULT_BYPASS != "DISABLED" || SOURCEB_MODE != "B_SHIFT" || HIGHSPEED_CLK != "NONE") begin : mode_not_modelled
        MULT18X18D_mode_not_modelled fail ();
    end
endgenerate

// PIN BUSES
wire [17:0] a_pins    = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
wire [17:0] b_pins    = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
wire [17:0] c_pins    = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
wire [17:0] sria_pins = {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
                         SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0};
wire [17:0] srib_pins = {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
                         SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0};
wire [3:0]  clocks    = {CLK3, CLK2, CLK1, CLK0};
wire [3:0]  enables   = {CE3, CE2, CE1, CE0};
wire [3:0]  resets    = {RST3, RST2, RST1, RST0};

// REGISTER STAGES
// Stage 0 is input A with SIGNEDA, 1 input B with SIGNEDB, 2 input C, 3 the
// pipeline register after the array and 4 the output register. A stage whose
// clock is NONE passes its input through.
localparam [5*32-1:0] CLOCK_NAMES = {REG_OUTPUT_CLK, REG_PIPELINE_CLK, REG_INPUTC_CLK, REG_INPUTB_CLK, REG_INPUTA_CLK};
localparam [5*24-1:0] CE_NAMES    = {REG_OUTPUT_CE, REG_PIPELINE_CE, REG_INPUTC_CE, REG_INPUTB_CE, REG_INPUTA_CE};
localparam [5*32-1:0] RST_NAMES   = {REG_OUTPUT_RST, REG_PIPELINE_RST, REG_INPUTC_RST, REG_INPUTB_RST, REG_INPUTA_RST};

wire [5*37-1:0] stage_in;
wire [5*37-1:0] stage_out;

wire [17:0] a_now   = stage_out[0*37 +: 18];
wire        a_sign  = stage_out[0*37 + 18];
wire [17:0] b_now   = stage_out[1*37 +: 18];
wire        b_sign  = stage_out[1*37 + 18];

wire signed [18:0] a_extended = {a_sign & a_now[17], a_now};
wire signed [18:0] b_extended = {b_sign & b_now[17], b_now};
wire signed [37:0] product    = a_extended * b_extended;

assign stage_in[0*37 +: 37] = {18'd0, SIGNEDA, SOURCEA ? sria_pins : a_pins};
assign stage_in[1*37 +: 37] = {18'd0, SIGNEDB, SOURCEB ? srib_pins : b_pins};
assign stage_in[2*37 +: 37] = {19'd0, c_pins};
assign stage_in[3*37 +: 37] = {a_sign | b_sign, product[35:0]};
assign stage_in[4*37 +: 37] = stage_out[3*37 +: 37];

genvar k;
generate
    for (k = 0; k < 5; k = k + 1) begin : stage
        localparam [31:0] CLOCK_NAME = CLOCK_NAMES[32*k +: 32];
        localparam [23:0] CE_NAME    = CE_NAMES[24*k +: 24];
        localparam [31:0] RST_NAME   = RST_NAMES[32*k +: 32];
        localparam integer CLOCK_SEL = (CLOCK_NAME == "CLK1") ? 1 : (CLOCK_NAME == "CLK2") ? 2 :
                                       (CLOCK_NAME == "CLK3") ? 3 : 0;
        localparam integer CE_SEL    = (CE_NAME == "CE1") ? 1 : (CE_NAME == "CE2") ? 2 : (CE_NAME == "CE3") ? 3 : 0;
        localparam integer RST_SEL   = (RST_NAME == "RST1") ? 1 : (RST_NAME == "RST2") ? 2 :
                                       (RST_NAME == "RST3") ? 3 : 0;

        if (CLOCK_NAME == "NONE") begin : direct
            assign stage_out[37*k +: 37] = stage_in[37*k +: 37];
        end else begin : clocked
            wire        clock  = clocks[CLOCK_SEL];
            wire        enable = enables[CE_SEL];
            wire        reset  = resets[RST_SEL];
            reg  [36:0] value  = 37'd0;

            if (RESETMODE == "ASYNC") begin : async_reset
                always @(posedge clock or posedge reset)
                    if (reset)       value <= 37'd0;
                    else if (enable) value <= stage_in[37*k +: 37];
            end else begin : sync_reset
                always @(posedge clock)
                    if (reset)       value <= 37'd0;
                    else if (enable) value <= stage_in[37*k +: 37];
            end

            assign stage_out[37*k +: 37] = value;
        end
    end
endgenerate

// OUTPUTS
wire [17:0] c_now = stage_out[2*37 +: 18];

assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
        SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_now;
assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
        SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_now;
assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
        ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_now;
assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
        ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_now;
assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
        ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_now;
assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
        P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
        P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = stage_out[4*37 +: 36];
assign SIGNEDP = stage_out[4*37 + 36];

endmodule
