// Read-modify-write histogram memory and peak counters of the three channels of one fit lane.
module spectra_lane (
    input  wire        fit_clk,
    input  wire        fit_rst,
    input  wire        count_valid,
    input  wire [11:0] count_address,   // {slot, bin}
    input  wire        req_valid,
    input  wire        req_clear,
    input  wire [11:0] req_address,     // {slot, bin}, or {3, 0, slot} for a peak counter
    output wire        req_taken,
    output reg         done = 1'b0,
    output reg  [31:0] done_data = 32'd0  // zero unless done
);

localparam [1:0] OP_NONE  = 2'd0;
localparam [1:0] OP_COUNT = 2'd1;
localparam [1:0] OP_READ  = 2'd2;
localparam [1:0] OP_CLEAR = 2'd3;

// PEAK COUNTERS
// The peak counter of slot s is word {3, 0, s}, in the quarter of the memory
// that no bin uses. A peak leaves its counter increment pending, and the
// increment takes the port in the next cycle without a peak. A slot peaks at
// most once in nine cycles and the lane at most three times, so every
// increment is written before its slot peaks again. Pending and issued
// increments are not reset, because a counter is never cleared.
reg  [2:0]  tally_pending = 3'd0;

wire [1:0]  count_slot  = count_address[11:10];
wire        tally_valid = |tally_pending;
wire [1:0]  tally_slot  = tally_pending[0] ? 2'd0 : tally_pending[1] ? 2'd1 : 2'd2;
wire        tally_issue = tally_valid && !count_valid;

always @(posedge fit_clk) begin
    if (tally_issue)
        tally_pending[tally_slot] <= 1'b0;
    if (count_valid)
        tally_pending[count_slot] <= 1'b1;
end

// ISSUE
// Peaks always take the port, then pending counter increments, then a
// register request. Two peaks never hit one bin within nine cycles, so only
// a register request can meet a write in flight. A request waits while its
// word is being written, and a peak counted behind a clear of its bin starts
// from zero. A request waits at most a few cycles.
reg  [1:0]  b_op = OP_NONE;
reg         b_tally = 1'b0;
reg  [11:0] b_address = 12'd0;
reg  [1:0]  c_op = OP_NONE;
reg         c_tally = 1'b0;
reg  [11:0] c_address = 12'd0;

wire b_writes = b_op == OP_COUNT || b_op == OP_CLEAR || b_tally;
wire c_writes = c_op == OP_COUNT || c_op == OP_CLEAR || c_tally;
wire req_blocked = (b_writes && b_address == req_address) || (c_writes && c_address == req_address);
wire cleared_ahead = (b_op == OP_CLEAR && b_address == count_address) ||
                     (c_op == OP_CLEAR && c_address == count_address);

wire [1:0]  issue_op      = count_valid ? OP_COUNT :
                            req_valid && !tally_valid && !req_blocked ? (req_clear ? OP_CLEAR : OP_READ) : OP_NONE;
wire [11:0] issue_address = count_valid ? count_address :
                            tally_valid ? {2'b11, 8'd0, tally_slot} : req_address;

assign req_taken = req_valid && !count_valid && !tally_valid && !req_blocked;

// MEMORY
// Eight 4096x4 block RAMs, so the read data needs no multiplexer. The issue
// rules above never use a word read in the cycle it is written, so no
// bypass is built for that case.
(* ram_style = "block", no_rw_check *)
reg  [31:0] memory [0:4095];
reg  [31:0] memory_q = 32'd0;
reg  [31:0] old_q = 32'd0;

integer n;
initial
    for (n = 0; n < 4096; n = n + 1)
        memory[n] = 32'd0;

reg  [31:0] write_data;

always @(posedge fit_clk) begin
    memory_q <= memory[issue_address];
    old_q    <= memory_q;
    if (c_writes)
        memory[c_address] <= write_data;
end

// PIPELINE
reg         b_zero = 1'b0;
reg         c_zero = 1'b0;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        b_op   <= OP_NONE;
        c_op   <= OP_NONE;
        b_zero <= 1'b0;
        c_zero <= 1'b0;
    end else begin
        b_op   <= issue_op;
        c_op   <= b_op;
        b_zero <= count_valid && cleared_ahead;
        c_zero <= b_zero;
    end

always @(posedge fit_clk) begin
    b_tally   <= tally_issue;
    c_tally   <= b_tally;
    b_address <= issue_address;
    c_address <= b_address;
end

// UPDATE
// Bins saturate, peak counters wrap. A full bin is found from the carry out
// of its increment, which keeps a wide AND off the path into the memory.
wire [31:0] old_value = c_zero ? 32'd0 : old_q;
wire [32:0] increment = {1'b0, old_q} + 33'd1;
wire        saturate  = increment[32] && !c_tally;

always @*
    if (c_op == OP_CLEAR)
        write_data = 32'd0;
    else if (c_zero)
        write_data = 32'd1;
    else
        write_data = increment[31:0] | {32{saturate}};

wire c_done = c_op == OP_READ || c_op == OP_CLEAR;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        done <= 1'b0;
    else
        done <= c_done;

always @(posedge fit_clk)
    done_data <= c_done ? old_value : 32'd0;

endmodule
