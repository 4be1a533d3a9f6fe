// Register file of the tick_clk domain.
module regs_tick (
    input  wire        tick_clk,
    input  wire        tick_rst,

    input  wire        req,
    input  wire [15:0] addr,
    input  wire        wr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] wdata,     // only the stored bits are used
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         ack = 1'b0,
    output reg  [31:0] rdata = 32'd0,
    output reg  [2:0]  status = 3'd0,

    input  wire [47:0] free_tick,
    input  wire [31:0] burst_tick,
    input  wire [31:0] burst_count,        // latched burst tick count
    input  wire [31:0] burst_number,
    input  wire [31:0] trigger_count,
    input  wire [31:0] trigger_head,       // burst-relative tick at the FIFO head
    input  wire [31:0] trigger_level,
    input  wire [31:0] clock_losses,
    input  wire [31:0] parity_errors,
    input  wire [31:0] events_lost,        // command events refused while tick_clk was held
    input  wire [31:0] reports_lost,       // burst count records refused by a full FIFO
    output reg         trigger_pop = 1'b0  // one-cycle pulse after a read of the head
);

localparam ST_OK       = 3'd0,
           ST_NONE     = 3'd1,
           ST_READONLY = 3'd5;

// A read of 0x0400 keeps the upper tick bits, and a read of 0x0401 that
// follows it directly returns them, so a block read of both is coherent.
reg [15:0] upper_kept = 16'd0;
reg        upper_valid = 1'b0;

wire known = (addr[15:4] == 12'h040) && (addr[3:0] <= 4'd11);

// One-hot selection, which maps to fewer LUTs here than a binary case.
wire [11:0] hit = 12'd1 << addr[3:0];
wire [31:0] value = ({32{hit[0]}}  & free_tick[31:0])
                  | ({32{hit[1]}}  & {16'd0, upper_valid ? upper_kept : free_tick[47:32]})
                  | ({32{hit[2]}}  & burst_tick)
                  | ({32{hit[3]}}  & burst_count)
                  | ({32{hit[4]}}  & burst_number)
                  | ({32{hit[5]}}  & trigger_count)
                  | ({32{hit[6]}}  & trigger_head)
                  | ({32{hit[7]}}  & trigger_level)
                  | ({32{hit[8]}}  & clock_losses)
                  | ({32{hit[9]}}  & parity_errors)
                  | ({32{hit[10]}} & events_lost)
                  | ({32{hit[11]}} & reports_lost);

wire read = known && !wr;

always @(posedge tick_clk) begin
    ack         <= 1'b0;
    trigger_pop <= 1'b0;
    if (tick_rst) begin
        upper_valid <= 1'b0;
    end else if (req) begin
        ack         <= 1'b1;
        rdata       <= value;
        status      <= !known ? ST_NONE : wr ? ST_READONLY : ST_OK;
        upper_valid <= read && hit[0];
        trigger_pop <= read && hit[6];
        if (read && hit[0])
            upper_kept <= free_tick[47:32];
    end
end

endmodule
