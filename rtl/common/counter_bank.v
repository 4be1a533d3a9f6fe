// Bank of 32-bit event counters in block RAM, brought up to date in turn from the low bits of each source's own count.
module counter_bank #(
    parameter SOURCES = 34,                          // 8 to 64
    parameter [SOURCES-1:0] WIDE = {SOURCES{1'b0}}   // sources that give eight low bits, the others give four
) (
    input  wire                 clk,
    input  wire [8*SOURCES-1:0] low,          // source s at [8s +: 8], free-running and wrapping
    input  wire                 read,
    input  wire [5:0]           read_index,
    input  wire                 read_cancel,  // drops a request still waiting
    output reg                  read_done = 1'b0,
    output reg  [31:0]          read_value = 32'd0   // zero except with read_done
);

// Every source keeps a small counter of its own events that is never
// cleared. The bank holds the full count of each source, and the low bits of
// that count always equal the source's counter as it was at the last visit.
// One source is visited per clock, so the counter of a narrow source must
// move by less than 16, and that of a wide source by less than 256, in
// SOURCES clocks. A visit adds the difference and carries into the upper
// bits when the source's counter has wrapped.
//
// A read waits for the next visit of its source and returns the value that
// the visit writes, so it includes every event up to about six clocks
// before the answer. It takes at most SOURCES + 6 clocks.

localparam GROUPS = (SOURCES + 7) / 8;
localparam [5:0] LAST = SOURCES - 1;

integer g, k;

// SCAN
// The one-hot visit vector follows the binary index and is rebuilt from it
// within one round.
reg [5:0]         scan  = 6'd0;
reg [SOURCES-1:0] visit = {{SOURCES-1{1'b0}}, 1'b1};

always @(posedge clk) begin
    scan  <= (scan == LAST) ? 6'd0 : scan + 1'b1;
    visit <= {visit[SOURCES-2:0], scan == LAST};
end

// SELECT
// The visited source is picked by its visit bit in groups of eight, and the
// groups are combined in the next clock. Narrow sources have their upper
// bits masked, so their logic is removed.
reg [8*GROUPS-1:0] group_low = {8*GROUPS{1'b0}};
reg [8*GROUPS-1:0] group_next;
reg [7:0]          chosen    = 8'd0;
reg [7:0]          merged;
reg [5:0]          index_1   = 6'd0;
reg [5:0]          index_2   = 6'd0;
reg                wide_1    = 1'b0;
reg                wide_2    = 1'b0;

always @* begin
    group_next = {8*GROUPS{1'b0}};
    for (k = 0; k < SOURCES; k = k + 1)
        if (visit[k])
            group_next[8*(k/8) +: 8] = group_next[8*(k/8) +: 8] | (low[8*k +: 8] & (WIDE[k] ? 8'hFF : 8'h0F));

    merged = 8'd0;
    for (g = 0; g < GROUPS; g = g + 1)
        merged = merged | group_low[8*g +: 8];
end

always @(posedge clk) begin
    group_low <= group_next;
    wide_1    <= |(visit & WIDE);
    index_1   <= scan;
    chosen    <= merged;
    wide_2    <= wide_1;
    index_2   <= index_1;
end

// STORE
// Two 1024x18 blocks, written through port A and read through port B with
// the output register, so a stored value arrives two clocks after its
// address, in step with the chosen source. A source is written back four
// clocks after it is read and read again SOURCES clocks later, so a read
// never meets a write of the same word.
wire [35:0] stored;
reg  [31:0] update       = 32'd0;
reg  [5:0]  index_4      = 6'd0;
wire [35:0] update_wide  = {4'd0, update};

// Writes start once the first visit reaches the write stage. Before that
// the write address would meet the read address of the same clock.
reg  [3:0]  primed       = 4'd0;

always @(posedge clk)
    primed <= {primed[2:0], 1'b1};

genvar half;
generate
    for (half = 0; half < 2; half = half + 1) begin : g_half
        wire [17:0] write_data = update_wide[18*half +: 18];
        wire [17:0] read_data;
        wire [17:0] unused_write_side;

        DP16KD #(
            .DATA_WIDTH_A (18),
            .DATA_WIDTH_B (18),
            .REGMODE_A    ("NOREG"),
            .REGMODE_B    ("OUTREG"),
            .RESETMODE    ("SYNC"),
            .CSDECODE_A   ("0b000"),
            .CSDECODE_B   ("0b000"),
            .WRITEMODE_A  ("NORMAL"),
            .WRITEMODE_B  ("NORMAL"),
            .GSR          ("DISABLED")
        ) u_ram (
            .CLKA (clk), .CEA (1'b1), .OCEA (1'b1), .WEA (primed[3]), .RSTA (1'b0),
            .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
            .ADA13 (1'b0), .ADA12 (1'b0), .ADA11 (1'b0), .ADA10 (1'b0),
            .ADA9 (index_4[5]), .ADA8 (index_4[4]), .ADA7 (index_4[3]), .ADA6 (index_4[2]),
            .ADA5 (index_4[1]), .ADA4 (index_4[0]), .ADA3 (1'b0), .ADA2 (1'b0), .ADA1 (1'b1), .ADA0 (1'b1),
            .DIA17 (write_data[17]), .DIA16 (write_data[16]), .DIA15 (write_data[15]), .DIA14 (write_data[14]),
            .DIA13 (write_data[13]), .DIA12 (write_data[12]), .DIA11 (write_data[11]), .DIA10 (write_data[10]),
            .DIA9 (write_data[9]), .DIA8 (write_data[8]), .DIA7 (write_data[7]), .DIA6 (write_data[6]),
            .DIA5 (write_data[5]), .DIA4 (write_data[4]), .DIA3 (write_data[3]), .DIA2 (write_data[2]),
            .DIA1 (write_data[1]), .DIA0 (write_data[0]),
            .DOA17 (unused_write_side[17]), .DOA16 (unused_write_side[16]), .DOA15 (unused_write_side[15]),
            .DOA14 (unused_write_side[14]), .DOA13 (unused_write_side[13]), .DOA12 (unused_write_side[12]),
            .DOA11 (unused_write_side[11]), .DOA10 (unused_write_side[10]), .DOA9 (unused_write_side[9]),
            .DOA8 (unused_write_side[8]), .DOA7 (unused_write_side[7]), .DOA6 (unused_write_side[6]),
            .DOA5 (unused_write_side[5]), .DOA4 (unused_write_side[4]), .DOA3 (unused_write_side[3]),
            .DOA2 (unused_write_side[2]), .DOA1 (unused_write_side[1]), .DOA0 (unused_write_side[0]),

            .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
            .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
            .ADB13 (1'b0), .ADB12 (1'b0), .ADB11 (1'b0), .ADB10 (1'b0),
            .ADB9 (scan[5]), .ADB8 (scan[4]), .ADB7 (scan[3]), .ADB6 (scan[2]),
            .ADB5 (scan[1]), .ADB4 (scan[0]), .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
            .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
            .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
            .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
            .DOB17 (read_data[17]), .DOB16 (read_data[16]), .DOB15 (read_data[15]), .DOB14 (read_data[14]),
            .DOB13 (read_data[13]), .DOB12 (read_data[12]), .DOB11 (read_data[11]), .DOB10 (read_data[10]),
            .DOB9 (read_data[9]), .DOB8 (read_data[8]), .DOB7 (read_data[7]), .DOB6 (read_data[6]),
            .DOB5 (read_data[5]), .DOB4 (read_data[4]), .DOB3 (read_data[3]), .DOB2 (read_data[2]),
            .DOB1 (read_data[1]), .DOB0 (read_data[0])
        );

        assign stored[18*half +: 18] = read_data;
    end
endgenerate

// UPDATE
// The wrap of the low bits is found in one clock and carried into the upper
// bits in the next. A narrow source carries at bit 4.
reg [31:4] old     = 28'd0;
reg [7:0]  chosen_3 = 8'd0;
reg        wide_3  = 1'b0;
reg        wrap    = 1'b0;
reg [5:0]  index_3 = 6'd0;
wire       carry   = wide_3 ? wrap : (wrap && old[7:4] == 4'hF);

always @(posedge clk) begin
    old      <= stored[31:4];
    chosen_3 <= chosen;
    wide_3   <= wide_2;
    wrap     <= wide_2 ? (chosen < stored[7:0]) : (chosen[3:0] < stored[3:0]);
    index_3  <= index_2;

    update[31:8] <= old[31:8] + {23'd0, carry};
    update[7:4]  <= wide_3 ? chosen_3[7:4] : old[7:4] + {3'd0, wrap};
    update[3:0]  <= chosen_3[3:0];
    index_4      <= index_3;
end

// READ
// A new request replaces one still waiting. One that arrives in the clock
// in which the old one is answered is kept for the next visit of its own
// source. The value is zero while no answer is given, so it can be merged
// into a read bus by OR.
reg       pending = 1'b0;
reg [5:0] target  = 6'd0;
wire      answer  = pending && !read_cancel && index_4 == target;

always @(posedge clk) begin
    read_done  <= answer;
    read_value <= answer ? update : 32'd0;
    if (read_cancel) begin
        pending <= 1'b0;
    end else if (read) begin
        pending <= 1'b1;
        target  <= read_index;
    end else if (answer) begin
        pending <= 1'b0;
    end
end

// Bits 32 to 35 of the blocks are written as zero and never read.
wire [3:0] unused_stored = stored[35:32];

endmodule
