// Self-synchronising PRBS-7 (x^7 + x^6 + 1) checker on one lane's 4-bit DDR words, with the low bits of an error count.
module prbs7_check (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,
    input  wire [3:0]  data,      // bit 0 earliest
    output reg  [7:0]  errors     // bits that break the recurrence, low bits of the count
);

// Every bit must equal the XOR of the bits six and seven before it. A single
// line error breaks the recurrence three times, so it is counted three times.
reg  [6:0]  history = 7'd0;    // bit 6 is the latest
wire [10:0] stream  = {data, history};

wire [3:0] mismatch;

genvar j;
generate
    for (j = 0; j < 4; j = j + 1) begin : g_bit
        assign mismatch[j] = stream[7+j] ^ stream[1+j] ^ stream[j];
    end
endgenerate

// The history refills within two words, so counting starts two words after
// the enable to avoid charging the switch-over to the lane. The mismatches
// are registered, already masked, and added up in front of the counter,
// which keeps the recurrence and the sum in separate small gates.
reg [3:0] missed = 4'd0;
reg [1:0] armed  = 2'd0;

always @(posedge clk or posedge rst)
    if (rst) begin
        history <= 7'd0;
        missed  <= 4'd0;
        armed   <= 2'd0;
    end else begin
        history <= stream[10:4];
        armed   <= {armed[0], enable};
        missed  <= mismatch & {4{enable && armed[1]}};
    end

wire [2:0] found = {2'b00, missed[0]} + {2'b00, missed[1]} + {2'b00, missed[2]} + {2'b00, missed[3]};

// The count keeps its value through a reset of the domain. The register
// file keeps the full count and is updated from these bits at least every
// 34 clocks, during which they can move by 136 at most.
initial errors = 8'd0;

always @(posedge clk)
    errors <= errors + {5'd0, found};

endmodule
