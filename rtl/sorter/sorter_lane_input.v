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
    output wire        empty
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

// DROP TRACKING
reg        drop_pending = 1'b0;
reg [15:0] drop_count   = 16'd0;
reg [47:0] drop_tick    = 48'd0;

/* verilator lint_off UNUSEDSIGNAL */
wire          wr_full;
/* verilator lint_on UNUSEDSIGNAL */
wire          wr_in_reset;
wire [ADDR:0] wr_count;

// Space is registered so that the FIFO level never reaches the write data
// mux. Only this side adds entries, so space seen a clock late is never
// space that has gone.
reg space = 1'b0;

// The marker goes in as soon as there is space again, and the handshake
// holds the sender off for that one cycle.
wire write_marker = drop_pending && space;

// Space is known again only one clock after the FIFO leaves reset, so the
// sender is held off for that clock too. A cluster taken in it would be
// dropped as if the FIFO were full.
reg leaving_reset = 1'b1;

assign clu_ready = !wr_in_reset && !leaving_reset && !write_marker;

wire take  = clu_valid && clu_ready;
wire drop  = take && !space;

// The write enable leaves out the FIFO's reset flag, which is already in
// the FIFO's own full flag, to keep one gate off the path to the LUT RAM
// write enables. The sender is held off by clu_ready in the same clock.
wire store = clu_valid && !write_marker && space;
wire write = write_marker || store;

// The FIFO's reset flag is a register of its own, read here as data.
/* verilator lint_off SYNCASYNCNET */
always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        space         <= 1'b0;
        leaving_reset <= 1'b1;
    end else begin
        space         <= !wr_in_reset && (write ? (wr_count < (1 << ADDR) - 1) : !wr_count[ADDR]);
        leaving_reset <= wr_in_reset;
    end
/* verilator lint_on SYNCASYNCNET */

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        drop_pending <= 1'b0;
        drop_count   <= 16'd0;
        drop_tick    <= 48'd0;
    end else if (write_marker) begin
        drop_pending <= 1'b0;
        drop_count   <= 16'd0;
    end else if (drop) begin
        drop_pending <= 1'b1;
        if (!drop_pending)
            drop_tick <= clu_tick;
        if (drop_count != 16'hFFFF)
            drop_count <= drop_count + 1'b1;
    end

wire [76:0] wr_data = write_marker ? {1'b1, 4'd0, drop_count, 8'd0, drop_tick}
                                   : {1'b0, clu_flags, clu_energy, clu_fine, clu_tick};

// CROSSING
/* verilator lint_off UNUSEDSIGNAL */
wire [ADDR:0] rd_count;
wire          rd_in_reset;
/* verilator lint_on UNUSEDSIGNAL */

// Block RAM (three DP16KD) rather than LUT RAM, which needed about 300
// logic cells per lane for the storage and its read multiplexer.
async_fifo_block #(
    .WIDTH (77),
    .ADDR  (ADDR)
) u_fifo (
    .wr_clk      (fit_clk),
    .wr_rst      (fit_rst),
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

endmodule
