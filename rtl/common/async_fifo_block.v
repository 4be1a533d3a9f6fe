// First-word-fall-through asynchronous FIFO in block RAM with Gray pointers, reset as a unit from either side.
module async_fifo_block #(
    parameter WIDTH    = 32,
    parameter ADDR     = 4,
    parameter PREFETCH = 0     // head in a register of its own, pops at least three clocks apart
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

// STORAGE
(* ram_style = "block", no_rw_check *)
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

always @(posedge wr_clk or posedge wr_reset_any)
    if (wr_reset_any) begin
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
(* async_reg = "true" *) reg [ADDR:0] wr_gray_meta = 0;
(* async_reg = "true" *) reg [ADDR:0] wr_gray_sync = 0;

reg  [ADDR:0] wr_bin_at_rd = 0;
reg           empty_q      = 1'b1;

// The empty flag is preset by either reset and held set until both are
// released, so it shows the reset without a gate and alone guards the pop.
assign rd_count = wr_bin_at_rd - rd_bin;
assign rd_empty = empty_q;

wire pop = rd_en && !empty_q;

// The next two read pointers are kept in registers, in binary and in Gray
// code, so that rd_en only selects between registers. The written pointer is
// compared a clock ahead with all three read pointers, and the pop picks the
// result for the empty flag.
reg  [ADDR:0] rd_bin_next        = 1;
reg  [ADDR:0] rd_bin_after_next  = 2;
reg  [ADDR:0] rd_gray_next       = 1;
reg  [ADDR:0] rd_gray_after_next = 3;
reg           popped             = 1'b0;
reg  [2:0]    meets              = 3'b001;    // written pointer equals rd_bin, next, after next

wire [ADDR:0]   rd_bin_later  = rd_bin_after_next + 1'b1;
wire            at_write      = popped ? meets[1] : meets[0];
wire            at_write_next = popped ? meets[2] : meets[1];

// The block RAM is read at the pointer that the clock edge is about to set,
// so its output latch holds the head entry from that edge on, as a
// first-word-fall-through read needs. While the FIFO is empty the reader
// reads the word that the writer fills next, and a read that meets the
// write returns undefined data. The word is read again on every clock, and
// the written pointer reaches the reader two synchronizer stages after the
// write, so the head is whole before the empty flag falls.
generate
if (PREFETCH == 0) begin : g_direct
    wire [ADDR-1:0] read_address = pop ? rd_bin_next[ADDR-1:0] : rd_bin[ADDR-1:0];
    reg  [WIDTH-1:0] head = {WIDTH{1'b0}};

    always @(posedge rd_clk)
        head <= mem[read_address];

    assign rd_data = head;
end else begin : g_prefetch
    // The block RAM is read from registered pointers at the entry after the
    // head, and a pop moves that word into the head register, so the pop
    // selects no read address and the head leaves through a plain register.
    // While the FIFO is empty the block and the head follow the entry the
    // writer fills next, as above. The word after the head is read again on
    // every clock, so it is whole one clock after a pop or after the empty
    // flag falls. Pops must therefore come three clocks apart and two clocks
    // after the flag falls, which the simulation checks.
    wire [ADDR-1:0] ahead_address = empty_q ? rd_bin[ADDR-1:0] : rd_bin_next[ADDR-1:0];
    reg [WIDTH-1:0] ahead = {WIDTH{1'b0}};
    reg [WIDTH-1:0] head  = {WIDTH{1'b0}};

    always @(posedge rd_clk)
        ahead <= mem[ahead_address];

    always @(posedge rd_clk)
        if (pop || empty_q)
            head <= ahead;

    assign rd_data = head;

`ifndef SYNTHESIS
    integer since_pop  = 3;
    integer since_fill = 2;

    always @(posedge rd_clk) begin
        if (pop && (since_pop < 3 || since_fill < 2))
            $error("%m: pop %0d clocks after the last pop and %0d after the FIFO filled", since_pop, since_fill);
        since_pop  <= pop ? 1 : since_pop + 1;
        since_fill <= empty_q ? 0 : since_fill + 1;
    end
`endif
end
endgenerate

always @(posedge rd_clk or posedge rd_reset_any)
    if (rd_reset_any) begin
        rd_bin             <= 0;
        rd_bin_next        <= 1;
        rd_bin_after_next  <= 2;
        rd_gray            <= 0;
        rd_gray_next       <= 1;
        rd_gray_after_next <= 3;
        wr_gray_meta       <= 0;
        wr_gray_sync       <= 0;
        wr_bin_at_rd       <= 0;
        popped             <= 1'b0;
        meets              <= 3'b001;
        empty_q            <= 1'b1;
    end else begin
        wr_gray_meta <= wr_gray;
        wr_gray_sync <= wr_gray_meta;
        wr_bin_at_rd <= gray2bin(wr_gray_sync);
        meets        <= {wr_gray_sync == rd_gray_after_next, wr_gray_sync == rd_gray_next, wr_gray_sync == rd_gray};
        popped       <= pop;
        empty_q      <= pop ? at_write_next : at_write;
        if (pop) begin
            rd_bin             <= rd_bin_next;
            rd_bin_next        <= rd_bin_after_next;
            rd_bin_after_next  <= rd_bin_later;
            rd_gray            <= rd_gray_next;
            rd_gray_next       <= rd_gray_after_next;
            rd_gray_after_next <= rd_bin_later ^ (rd_bin_later >> 1);
        end
    end

endmodule
