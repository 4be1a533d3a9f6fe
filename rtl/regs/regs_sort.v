// Register file of the sort_clk domain.
module regs_sort (
    input  wire        sort_clk,
    input  wire        sort_rst,

    input  wire        req,
    input  wire [15:0] addr,
    input  wire        wr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] wdata,     // only the stored bits are used
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         ack = 1'b0,
    output reg  [31:0] rdata = 32'd0,
    output reg  [2:0]  status = 3'd0,

    // configuration shadows, kept through a sort_clk reset
    output reg  [11:0] delay = 12'd802,     // D in bins
    output reg  [3:0]  window = 4'd4,       // Wc in bins
    output reg         delay_written = 1'b0, // one-cycle pulse on a write to D

    // counters
    input  wire [31:0] accepted_count,
    input  wire [31:0] late_count,
    input  wire [31:0] ahead_count,
    input  wire [31:0] lost_count,
    input  wire [31:0] primitives_count,
    input  wire [31:0] overflow_count,     // clusters refused by a full lane FIFO
    input  wire [31:0] dropped_count       // records refused by a full primitive FIFO
);

// D is kept between 16 and 4000 bins: beyond 4031 the span from the guard
// to the far limit is longer than the ring and bins a lap apart would alias.
wire        wdata_high = |wdata[31:12];
wire [11:0] delay_in  = (wdata_high || wdata[11:0] > 12'd4000) ? 12'd4000 :
                        (wdata[11:4] == 8'd0)                ? 12'd16   : wdata[11:0];
wire [3:0]  window_in = (wdata_high || wdata[11:4] != 8'd0) ? 4'd15 :
                        (wdata[3:0] == 4'd0)                ? 4'd1  : wdata[3:0];

localparam ST_OK       = 3'd0,
           ST_NONE     = 3'd1,
           ST_READONLY = 3'd5;

// Configuration is read from the master copies in eth_clk, so D and Wc have
// no read path here. A write answers with the value it stored.
wire config_hit  = (addr == 16'h0300) || (addr == 16'h0301);
wire counter_hit = (addr[15:4] == 12'h031) && (addr[3:0] <= 4'd6);

reg [31:0] counter;

always @*
    case (addr[2:0])
    3'd0:    counter = accepted_count;
    3'd1:    counter = late_count;
    3'd2:    counter = ahead_count;
    3'd3:    counter = lost_count;
    3'd4:    counter = primitives_count;
    3'd5:    counter = overflow_count;
    default: counter = dropped_count;
    endcase

always @(posedge sort_clk) begin
    ack           <= 1'b0;
    delay_written <= 1'b0;
    if (req && !sort_rst) begin
        ack    <= 1'b1;
        status <= config_hit ? ST_OK : counter_hit ? (wr ? ST_READONLY : ST_OK) : ST_NONE;
        if (config_hit)
            rdata <= !wr ? 32'd0 : addr[0] ? {28'd0, window_in} : {20'd0, delay_in};
        else
            rdata <= counter;
        if (wr && addr == 16'h0300) begin
            delay         <= delay_in;
            delay_written <= 1'b1;
        end
        if (wr && addr == 16'h0301)
            window <= window_in;
    end
end

endmodule
