// Cluster crossing of one lane from fit_clk to sort_clk, with counted drops when the FIFO is full.
// The hierarchy is kept so that synthesis does not merge the reset logic of all eight lanes into
// one net that reaches every lane's write enables across the device.
(* keep_hierarchy *)
module sorter_lane_input #(
    parameter ADDR = 5
) (
    input  wire        fit_clk,
    input  wire        fit_rst,
    input  wire        clu_valid,
    output wire        clu_ready,
    input  wire [47:0] clu_tick,
    input  wire [7:0]  clu_fine,
    input  wire [15:0] clu_energy,
    input  wire [3:0]  clu_flags,

    input  wire        sort_clk,
    input  wire        sort_rst,
    input  wire        pop,
    output wire [76:0] entry,         // {marker, flags, energy, fine, tick}
    output wire        empty,
    output reg  [ADDR+1:0] discarded = 0  // clusters emptied by a reset, one clock after it ends
);

// FIFO DEPTH
// A lane carries at most one cluster per tick on average and the ring takes
// one per tick (two sort_clk), so the FIFO only absorbs bursts. If the lane
// delivers at most n + B clusters in any n ticks, the backlog never exceeds
// B plus what sits in the pointer synchronizers (two sort_clk and two
// fit_clk, under one tick, one entry) plus the entry in the read-modify-write
// slot (one), so 2^ADDR >= B + 2. With ADDR = 5 a burst allowance of B = 30
// clusters above the one-per-tick pace is covered. Beyond that clusters are
// dropped here, counted and reported by a marker entry, never lost silently.

// RESET BRANCH
wire lane_rst;

reset_sync u_lane_rst (.clk(fit_clk), .rst_in(fit_rst), .rst_out(lane_rst));

// DROP TRACKING
reg        drop_pending = 1'b0;
reg [15:0] drop_count   = 16'd0;
reg [47:0] drop_tick;

/* verilator lint_off UNUSEDSIGNAL */
wire          wr_full;
/* verilator lint_on UNUSEDSIGNAL */
wire          wr_in_reset;
wire [ADDR:0] wr_count;

// Space is registered so that the FIFO level never reaches the write data
// mux. Only this side adds entries, so space seen a clock late is never
// space that has gone.
reg space = 1'b0;

// The marker goes in as soon as there is space again, and the sender is
// held off for that one cycle.
wire write_marker = drop_pending && space;

// READY
// clu_ready is a register, computed a clock ahead from the next values of
// the marker condition and of the FIFO's reset. The sender is held off in
// the clock after the FIFO leaves reset, because space is known only from
// then on, and in every clock that writes a marker. A reset of the sort side
// reaches ready a clock after the FIFO's reset flag, so a cluster taken in
// that clock meets a FIFO in reset and is discarded with its contents.
reg ready = 1'b0;

assign clu_ready = ready;

wire take  = clu_valid && ready;
wire store = take && space;
wire drop  = take && !space;
wire write = write_marker || store;

wire space_next        = !wr_in_reset && (write ? (wr_count < (1 << ADDR) - 1) : !wr_count[ADDR]);
wire drop_pending_next = write_marker ? 1'b0 : (drop_pending || drop);

always @(posedge fit_clk or posedge lane_rst)
    if (lane_rst) begin
        space <= 1'b0;
        ready <= 1'b0;
    end else begin
        space <= space_next;
        ready <= !wr_in_reset && !(drop_pending_next && space_next);
    end

always @(posedge fit_clk or posedge lane_rst)
    if (lane_rst) begin
        drop_pending <= 1'b0;
        drop_count   <= 16'd0;
    end else if (write_marker) begin
        drop_pending <= 1'b0;
        drop_count   <= 16'd0;
    end else if (drop) begin
        drop_pending <= 1'b1;
        if (drop_count != 16'hFFFF)
            drop_count <= drop_count + 1'b1;
    end

always @(posedge fit_clk)
    if (drop && !drop_pending)
        drop_tick <= clu_tick;

wire [76:0] wr_data = write_marker ? {1'b1, 4'd0, drop_count, 8'd0, drop_tick}
                                   : {1'b0, clu_flags, clu_energy, clu_fine, clu_tick};

// CROSSING
/* verilator lint_off UNUSEDSIGNAL */
wire [ADDR:0] rd_count;
/* verilator lint_on UNUSEDSIGNAL */
wire          rd_in_reset;

// Block RAM (three DP16KD) rather than LUT RAM, which needed about 300
// logic cells per lane for the storage and its read multiplexer.
async_fifo_block #(
    .WIDTH (77),
    .ADDR  (ADDR)
) u_fifo (
    .wr_clk      (fit_clk),
    .wr_rst      (lane_rst),
    .wr_en       (write),
    .wr_data     (wr_data),
    .wr_full     (wr_full),
    .wr_count    (wr_count),
    .wr_in_reset (wr_in_reset),
    .rd_clk      (sort_clk),
    .rd_rst      (sort_rst),
    .rd_en       (pop),
    .rd_data     (entry),
    .rd_empty    (empty),
    .rd_count    (rd_count),
    .rd_in_reset (rd_in_reset)
);

// DISCARD COUNT
// Clusters written and clusters read or discarded are counted in registers
// that no reset clears. A reset of either side empties the FIFO, so the
// difference when the read side leaves reset is what the reset discarded.
// Markers are not counted.
// Both counts are kept in Gray code, because their enables follow the
// asynchronous assertion of a reset, and then only one bit can be caught
// changing. A cluster taken in the clock the FIFO's reset begins counts as
// written and so as discarded.
localparam COUNT = ADDR + 2;

function [COUNT-1:0] to_binary;
    input [COUNT-1:0] g;
    integer i;
    begin
        to_binary[COUNT-1] = g[COUNT-1];
        for (i = COUNT - 2; i >= 0; i = i - 1)
            to_binary[i] = to_binary[i+1] ^ g[i];
    end
endfunction

function [COUNT-1:0] to_gray;
    input [COUNT-1:0] b;
    begin
        to_gray = b ^ (b >> 1);
    end
endfunction

reg [COUNT-1:0] written_gray = 0;

always @(posedge fit_clk)
    if (store)
        written_gray <= to_gray(to_binary(written_gray) + 1'b1);

wire [COUNT-1:0] written_seen;

gray_sync #(.WIDTH(COUNT)) u_written (
    .src_clk   (fit_clk),
    .src_count (to_binary(written_gray)),
    .dst_clk   (sort_clk),
    .dst_count (written_seen)
);

// The end of the reset is taken from registers two clocks after the read
// side is released. Clusters written after the release reach written_seen
// two clocks later than that, those written before it within five clocks
// of the reset's start.
reg [COUNT-1:0] settled_gray = 0;    // clusters read or discarded
reg             held = 1'b1, held_was = 1'b1;

wire reset_over = held_was && !held;

always @(posedge sort_clk) begin
    held      <= rd_in_reset;
    held_was  <= held;
    discarded <= reset_over ? written_seen - to_binary(settled_gray) : {COUNT{1'b0}};
    if (reset_over)
        settled_gray <= to_gray(written_seen);
    else if (pop && !empty && !entry[76])
        settled_gray <= to_gray(to_binary(settled_gray) + 1'b1);
end

endmodule
