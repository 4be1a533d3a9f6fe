// Register file of one side's lane_clk domain: three sample links and the neighbour receiver.
module regs_lane #(
    parameter SIDE = 0          // 0 left (links 0 to 2), 1 right (links 3 to 5)
) (
    input  wire            lane_clk,
    input  wire            lane_rst,

    input  wire            req,
    input  wire [15:0]     addr,
    input  wire            wr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]     wdata,     // only the stored bits are used
    /* verilator lint_on UNUSEDSIGNAL */
    output reg             ack = 1'b0,
    output reg  [31:0]     rdata = 32'd0,
    output reg  [2:0]      status = 3'd0,

    // configuration shadow, kept through a lane_clk reset
    output reg  [2:0]      prbs_enable = 3'd0,

    // sample links of this side, link j at [32*j +: 32] or [4*j +: 4]; the
    // counters give the low bits of their counts, which the bank completes
    input  wire [3*32-1:0] link_status,
    input  wire [3*4-1:0]  link_corrected,
    input  wire [3*4-1:0]  link_uncorrectable,
    input  wire [3*4-1:0]  link_count_errors,
    input  wire [3*4-1:0]  link_frames_dropped,
    input  wire [3*4-1:0]  link_acquisitions,
    input  wire [15*8-1:0] prbs_errors,         // link j lane k at [8*(5*j+k) +: 8]
    input  wire [3*35-1:0] delay_taps,          // link j lane k at [35*j+7*k +: 7]

    // neighbour receiver of this side
    input  wire [31:0]     neighbour_status,
    input  wire [3:0]      neighbour_corrected,
    input  wire [3:0]      neighbour_uncorrectable,
    input  wire [3:0]      neighbour_frames,
    input  wire [3:0]      neighbour_acquisitions,
    input  wire [13:0]     neighbour_taps         // lane k at [7k +: 7]
);

localparam ST_OK       = 3'd0,
           ST_NONE     = 3'd1,
           ST_READONLY = 3'd5;

localparam [11:0] LINK_BASE      = (SIDE == 0) ? 12'h020 : 12'h023;
localparam [11:0] NEIGHBOUR_PAGE = (SIDE == 0) ? 12'h026 : 12'h027;

// DECODE
// The bridge holds the address from its request to the answer, so the
// decode is registered from it on every clock and the request is delayed by
// one clock to meet it.
wire [11:0] page   = addr[15:4];
wire [11:0] offset = page - LINK_BASE;

reg         taken = 1'b0;
reg         link_hit = 1'b0;
reg         neighbour_hit = 1'b0;
reg  [1:0]  link = 2'd0;
reg  [3:0]  item = 4'd0;
reg         write = 1'b0;

// The answer logic sees the reset a clock late, so the reset, which comes
// from the bridge's side of the device, is not a timed path into it. A
// request is only taken outside the reset, and the bridge ignores an answer
// while the target is in reset.
reg         in_reset = 1'b1;

always @(posedge lane_clk) begin
    in_reset      <= lane_rst;
    taken         <= req && !lane_rst;
    link_hit      <= offset < 12'd3;
    neighbour_hit <= page == NEIGHBOUR_PAGE;
    link          <= offset[1:0];
    item          <= addr[3:0];
    write         <= wr;
end

// The taps of five lanes need 35 bits, so lanes 0 to 3 are at item 12 and
// lane 4 at item 13.
wire [34:0] taps = delay_taps[35*link +: 35];

// COUNTER BANK
// Item i of link j is source 10j + i - 1 for the counters 1 to 5 and
// 10j + i - 2 for the PRBS counters 7 to 11. Item i (1 to 4) of the
// neighbour receiver is source 29 + i.
localparam [33:0] PRBS_SOURCES = {4'b0000, 5'b11111, 5'b00000, 5'b11111, 5'b00000, 5'b11111, 5'b00000};

reg [8*34-1:0] sources;
integer j;

always @* begin
    sources = {8*34{1'b0}};
    for (j = 0; j < 3; j = j + 1) begin
        sources[8*(10*j+0) +: 8] = {4'd0, link_corrected[4*j +: 4]};
        sources[8*(10*j+1) +: 8] = {4'd0, link_uncorrectable[4*j +: 4]};
        sources[8*(10*j+2) +: 8] = {4'd0, link_count_errors[4*j +: 4]};
        sources[8*(10*j+3) +: 8] = {4'd0, link_frames_dropped[4*j +: 4]};
        sources[8*(10*j+4) +: 8] = {4'd0, link_acquisitions[4*j +: 4]};
        sources[8*(10*j+5) +: 40] = prbs_errors[40*j +: 40];
    end
    sources[8*30 +: 8] = {4'd0, neighbour_corrected};
    sources[8*31 +: 8] = {4'd0, neighbour_uncorrectable};
    sources[8*32 +: 8] = {4'd0, neighbour_frames};
    sources[8*33 +: 8] = {4'd0, neighbour_acquisitions};
end

wire link_counter      = link_hit && ((item >= 4'd1 && item <= 4'd5) || (item >= 4'd7 && item <= 4'd11));
wire neighbour_counter = neighbour_hit && item >= 4'd1 && item <= 4'd4;
wire [5:0] link_first  = {link, 3'b000} + {3'b000, link, 1'b0};     // 10 * link
wire [5:0] counter_index = neighbour_hit ? 6'd29 + {2'b00, item} :
                           link_first + {2'b00, item} - ((item >= 4'd7) ? 6'd2 : 6'd1);
wire       counter_read  = taken && !write && (link_counter || neighbour_counter);
wire       bank_done;
wire [31:0] bank_value;

counter_bank #(.SOURCES(34), .WIDE(PRBS_SOURCES)) u_bank (
    .clk        (lane_clk),
    .low        (sources),
    .read       (counter_read),
    .read_index (counter_index),
    .read_cancel(in_reset),
    .read_done  (bank_done),
    .read_value (bank_value)
);

// OTHER REGISTERS
reg [31:0] value;
reg [2:0]  code;

always @* begin
    value = 32'd0;
    code  = write ? ST_READONLY : ST_OK;
    if (link_hit)
        case (item)
        4'd0:  value = link_status[32*link +: 32];
        4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11: ;
        4'd6: begin
            value = {31'd0, write ? wdata[0] : prbs_enable[link]};
            code  = ST_OK;
        end
        4'd12: value = {4'd0, taps[27:0]};
        4'd13: value = {25'd0, taps[34:28]};
        default: code = ST_NONE;
        endcase
    else if (neighbour_hit)
        case (item)
        4'd0: value = neighbour_status;
        4'd1, 4'd2, 4'd3, 4'd4: ;
        4'd5: value = {18'd0, neighbour_taps};
        default: code = ST_NONE;
        endcase
    else
        code = ST_NONE;
end

// ACCESS
// A counter read is answered when the bank has visited its source, tens of
// clocks later, with the address still held by the bridge. The bank's value
// is zero at every other time, and so is the value of the other registers
// at a counter address. A reset cancels the bank's request, because the
// bridge answers it itself.
always @(posedge lane_clk) begin
    ack <= 1'b0;
    if (!in_reset && ((taken && !counter_read) || bank_done)) begin
        ack    <= 1'b1;
        rdata  <= value | bank_value;
        status <= code;
        if (taken && write && link_hit && item == 4'd6)
            prbs_enable[link] <= wdata[0];
    end
end

endmodule
