// Burst-count and lost-sample records merged ahead of the sorter's records towards the framer.
module record_merge (
    input  wire        tick_clk,
    input  wire        tick_rst,
    input  wire        report_valid,
    input  wire [31:0] report_count,
    input  wire [15:0] report_burst,

    input  wire        fit_clk,
    input  wire        fit_rst,
    input  wire        lost_write,
    input  wire [47:0] lost_record,         // {count, burst-relative first lost tick}
    output wire        lost_full,

    input  wire        eth_clk,
    input  wire        eth_rst,
    output wire        sorter_read,
    input  wire [63:0] sorter_word,
    input  wire        sorter_special,
    input  wire        sorter_empty,

    input  wire        prim_rd_en,
    output wire [64:0] prim_rd_data,
    output wire        prim_rd_empty,
    output reg  [31:0] reports_lost = 32'd0      // tick_clk
);

localparam [7:0] TYPE_LOST        = 8'd3;
localparam [7:0] TYPE_BURST_COUNT = 8'd4;
localparam [7:0] SOURCE_LINKS     = 8'd4;
localparam [7:0] SOURCE_TIMING    = 8'd5;

// BURST COUNT RECORDS
wire [63:0] report_word;
wire        report_empty, report_full;

async_fifo #(.WIDTH(64), .ADDR(2)) u_reports (
    .wr_clk(tick_clk), .wr_rst(tick_rst), .wr_en(report_valid),
    .wr_data({TYPE_BURST_COUNT, SOURCE_TIMING, report_burst, report_count}),
    .wr_full(report_full), .wr_count(), .wr_in_reset(),
    .rd_clk(eth_clk), .rd_rst(eth_rst), .rd_en(prim_rd_en && !report_empty),
    .rd_data(report_word), .rd_empty(report_empty), .rd_count(), .rd_in_reset());

always @(posedge tick_clk)
    if (report_valid && report_full)
        reports_lost <= reports_lost + 32'd1;

// LOST SAMPLE RECORDS
// The writer holds its record while the FIFO is full, so none is dropped here.
wire [47:0] lost_word;
wire        lost_empty;

async_fifo #(.WIDTH(48), .ADDR(2)) u_lost (
    .wr_clk(fit_clk), .wr_rst(fit_rst), .wr_en(lost_write), .wr_data(lost_record),
    .wr_full(lost_full), .wr_count(), .wr_in_reset(),
    .rd_clk(eth_clk), .rd_rst(eth_rst), .rd_en(prim_rd_en && report_empty && !lost_empty),
    .rd_data(lost_word), .rd_empty(lost_empty), .rd_count(), .rd_in_reset());

// LOST-DATA FLAG
// Set when a lost-sample record goes to the framer and put on the next
// primitive behind it.
reg lost_flag = 1'b0;

wire sorter_turn    = report_empty && lost_empty;
wire take_lost      = prim_rd_en && report_empty && !lost_empty;
wire take_primitive = prim_rd_en && sorter_turn && !sorter_empty && !sorter_special;

always @(posedge eth_clk or posedge eth_rst)
    if (eth_rst)
        lost_flag <= 1'b0;
    else if (take_lost)
        lost_flag <= 1'b1;
    else if (take_primitive)
        lost_flag <= 1'b0;

// MERGE
// Reports and lost-sample records are rare, so they simply go first.
wire [63:0] primitive_word = sorter_word | {46'd0, lost_flag && !sorter_special, 17'd0};

assign sorter_read   = prim_rd_en && sorter_turn;
assign prim_rd_data  = !report_empty ? {1'b1, report_word} :
                       !lost_empty   ? {1'b1, TYPE_LOST, SOURCE_LINKS, lost_word} :
                                       {sorter_special, primitive_word};
assign prim_rd_empty = sorter_turn && sorter_empty;

endmodule
