// First-word-fall-through asynchronous FIFO with Gray pointers, reset as a unit from either side.
module async_fifo #(
    parameter WIDTH      = 32,
    parameter ADDR       = 4,
    parameter WRITE_HOLD = 0     // a write side reset only holds the writer, written entries are still read
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    output wire [ADDR:0]    wr_count,
    output wire             wr_in_reset,

    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_empty,
    output wire [ADDR:0]    rd_count,
    output wire             rd_in_reset
);

// RESETS
// Either side's reset clears both pointers, so a reset on one side can never
// make the other side replay old entries. The writer sees full and the reader
// sees empty until both sides are out of reset.
wire rd_rst_at_wr, wr_rst_at_rd;

reset_sync u_rd_rst_at_wr (.clk(wr_clk), .rst_in(rd_rst), .rst_out(rd_rst_at_wr));
reset_sync u_wr_rst_at_rd (.clk(rd_clk), .rst_in(wr_rst), .rst_out(wr_rst_at_rd));

wire wr_reset_any = wr_rst | rd_rst_at_wr;
wire rd_reset_any = rd_rst | wr_rst_at_rd;

// The holds follow the combined resets without delay, so a transfer in the
// first cycle after both sides are released is accepted.
assign wr_in_reset = wr_reset_any;
assign rd_in_reset = rd_reset_any;

// With WRITE_HOLD a reset of the write side clears no pointer. The writer
// only sees the FIFO full, and the reader drains what was written before.
wire wr_clear = WRITE_HOLD ? rd_rst_at_wr : wr_reset_any;
wire rd_clear = WRITE_HOLD ? rd_rst : rd_reset_any;

// STORAGE
reg [WIDTH-1:0] mem [0:(1<<ADDR)-1];

// POINTERS
reg  [ADDR:0] wr_bin  = 0;
reg  [ADDR:0] wr_gray = 0;
reg  [ADDR:0] rd_bin  = 0;
reg  [ADDR:0] rd_gray = 0;

function [ADDR:0] gray2bin;
    input [ADDR:0] g;
    integer i;
    begin
        gray2bin[ADDR] = g[ADDR];
        for (i = ADDR - 1; i >= 0; i = i - 1)
            gray2bin[i] = gray2bin[i+1] ^ g[i];
    end
endfunction

// WRITE SIDE
wire [ADDR:0] wr_bin_next = wr_bin + 1'b1;

(* async_reg = "true" *) reg [ADDR:0] rd_gray_meta = 0;
(* async_reg = "true" *) reg [ADDR:0] rd_gray_sync = 0;

// The full flag is registered from the pointers, so the write enable of the
// memory depends on wr_en alone. Both it and the converted read pointer lag
// by a clock, which only makes the flag conservative.
reg  [ADDR:0] rd_bin_at_wr = 0;
reg           full_q = 1'b0;

// The level after a push and without one are both formed from registers,
// and the push only selects the full flag between them.
wire push = wr_en && !wr_full;
wire [ADDR:0] level_pushed = wr_bin_next - rd_bin_at_wr;
wire [ADDR:0] level_kept   = wr_bin - rd_bin_at_wr;

// The memory write is registered once, so the push does not fan out to the
// write enables of every LUT RAM in the clock it is decided. The Gray pointer
// seen by the reader moves with the write, never before it.
reg             write_pending = 1'b0;
reg [ADDR-1:0]  write_address = 0;
reg [WIDTH-1:0] write_data;

always @(posedge wr_clk) begin
    write_address <= wr_bin[ADDR-1:0];
    write_data    <= wr_data;
    if (write_pending)
        mem[write_address] <= write_data;
end

always @(posedge wr_clk or posedge wr_clear)
    if (wr_clear) begin
        wr_bin        <= 0;
        wr_gray       <= 0;
        write_pending <= 1'b0;
        rd_gray_meta <= 0;
        rd_gray_sync <= 0;
        rd_bin_at_wr <= 0;
        full_q       <= 1'b0;
    end else begin
        rd_gray_meta <= rd_gray;
        rd_gray_sync <= rd_gray_meta;
        rd_bin_at_wr <= gray2bin(rd_gray_sync);
        full_q        <= push ? level_pushed[ADDR] : level_kept[ADDR];
        write_pending <= push;
        wr_gray       <= wr_bin ^ (wr_bin >> 1);
        if (push)
            wr_bin <= wr_bin_next;
    end


assign wr_count = wr_bin - rd_bin_at_wr;
assign wr_full  = wr_reset_any || full_q;

// READ SIDE
wire [ADDR:0] rd_bin_next = rd_bin + 1'b1;

(* async_reg = "true" *) reg [ADDR:0] wr_gray_meta = 0;
(* async_reg = "true" *) reg [ADDR:0] wr_gray_sync = 0;

reg  [ADDR:0] wr_bin_at_rd = 0;
// Either reset presets the empty flag and holds it, so the flag alone is
// the reader's empty and no reset term reaches the read logic as data.
// With WRITE_HOLD only the reader's own reset does.
reg           empty_q = 1'b1;

assign rd_count = wr_bin_at_rd - rd_bin;
assign rd_empty = empty_q;
assign rd_data  = mem[rd_bin[ADDR-1:0]];

wire pop = rd_en && !rd_empty;
wire [ADDR:0] rd_bin_after = pop ? rd_bin_next : rd_bin;

always @(posedge rd_clk or posedge rd_clear)
    if (rd_clear) begin
        rd_bin       <= 0;
        rd_gray      <= 0;
        wr_gray_meta <= 0;
        wr_gray_sync <= 0;
        wr_bin_at_rd <= 0;
        empty_q      <= 1'b1;
    end else begin
        wr_gray_meta <= wr_gray;
        wr_gray_sync <= wr_gray_meta;
        wr_bin_at_rd <= gray2bin(wr_gray_sync);
        empty_q      <= (wr_bin_at_rd == rd_bin_after);
        if (pop) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

endmodule
