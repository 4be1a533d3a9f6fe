// Port B read-modify-write of one lane's ring: late and far rules, one cluster per two-clock slot, forwarding.
module sorter_rmw (
    input  wire        sort_clk,
    input  wire        sort_rst,
    input  wire        slot,            // first clock of a two-clock slot
    input  wire        clearing,
    input  wire [48:0] late_limit_next, // bin presented to port A plus 9, next clock
    input  wire [13:0] ahead_limit_next, // current bin plus 65, next clock

    // lane FIFO
    input  wire [76:0] entry,           // {marker, flags, energy, fine, tick}
    input  wire        empty,
    output wire        pop,

    // port B
    output wire        ram_enable,
    output wire        ram_write,
    output wire [11:0] ram_address,
    output wire [35:0] ram_write_data,
    input  wire [35:0] ram_read_data,

    // one event per slot at most
    output reg         event_accepted = 1'b0,
    output reg         event_late     = 1'b0,
    output reg         event_ahead    = 1'b0,
    output reg         event_lost     = 1'b0,
    output reg         event_marker   = 1'b0,
    output reg  [47:0] event_tick     = 48'd0,
    output reg  [15:0] event_count    = 16'd0   // clusters dropped, for a marker
);

// SLOT PHASE
// The shared slot and limit registers reach every lane across the device,
// so each lane keeps its own copies.
wire        slot_here;
wire [48:0] late_limit;
wire [13:0] ahead_limit;

sorter_copy u_copy (
    .sort_clk         (sort_clk),
    .slot             (slot),
    .late_limit_next  (late_limit_next),
    .ahead_limit_next (ahead_limit_next),
    .slot_here        (slot_here),
    .late_limit_here  (late_limit),
    .ahead_limit_here (ahead_limit)
);

// A cluster is late at or before rp + 8 and too far past the current bin
// + 64, with both limits computed once for all lanes. The late check (clock
// 2k) and the write (clock 2k+3) are three clocks apart and port A moves by
// at most one bin per clock, so a guard of 8 keeps every write at least 5
// bins ahead of the bin port A reads and clears.

// HEAD
// The FIFO head is registered in the clock before the slot. Nothing pops in
// between, so it is still the head when the slot pops it, unless the FIFO's
// read side has entered reset meanwhile: then the FIFO shows empty, the
// cluster is not started, and the reset's discard count takes it.
reg        head_valid = 1'b0;
reg [76:0] head = 77'd0;

always @(posedge sort_clk or posedge sort_rst)
    if (sort_rst)
        head_valid <= 1'b0;
    else if (!slot_here)
        head_valid <= !empty;
    else
        head_valid <= 1'b0;

always @(posedge sort_clk)
    if (!slot_here)
        head <= entry;

wire        head_marker = head[76];
wire [3:0]  head_flags  = head[75:72];
wire [15:0] head_energy = head[71:56];
wire [7:0]  head_fine   = head[55:48];
wire [47:0] head_tick   = head[47:0];
wire [48:0] head_bin    = {head_tick, head_fine[7]};

// CLOCK 2K: LATE RULE AND READ
wire start = slot_here && head_valid && !empty;

assign pop = start;

// Only the late rule takes the full width. While clusters are accepted the
// far limit lies less than 8192 bins past the late limit (D is at most
// 4000), so a bin that passes the late rule and is within 8192 bins of it
// is compared with the far limit on 14 bits, and any bin further on is far.
/* verilator lint_off UNUSEDSIGNAL */
wire [48:0] past_guard = head_bin - late_limit;
wire [13:0] past_ahead = head_bin[13:0] - ahead_limit;
/* verilator lint_on UNUSEDSIGNAL */

wire is_late   = past_guard[48];
wire is_ahead  = (past_guard[47:13] != 35'd0) || !past_ahead[13];
wire is_marker = head_marker;
wire is_lost   = !is_marker && clearing;
wire accept    = start && !is_marker && !clearing && !is_late && !is_ahead;

// The events and the read-modify-write of a cluster already popped have no
// reset, so a reset neither loses its count nor its write. No cluster starts
// while the reset is held, and the slot phase runs on, so the write lands
// ahead of the clear that follows and is counted there.
always @(posedge sort_clk) begin
    event_accepted <= accept;
    event_marker   <= start && is_marker;
    event_lost     <= start && is_lost;
    event_late     <= start && !is_marker && !clearing && is_late;
    event_ahead    <= start && !is_marker && !clearing && !is_late && is_ahead;
end

always @(posedge sort_clk) begin
    event_tick  <= head_tick;
    event_count <= head_energy;
end

// READ STAGE, clocks 2k+1 and 2k+2
reg        read_valid = 1'b0;
reg [11:0] read_address = 12'd0;
reg [7:0]  read_fine = 8'd0;
reg [15:0] read_energy = 16'd0;
reg [3:0]  read_flags = 4'd0;

always @(posedge sort_clk)
    if (slot_here)
        read_valid <= accept;

always @(posedge sort_clk)
    if (slot_here) begin
        read_address <= head_bin[11:0];
        read_fine    <= head_fine;
        read_energy  <= head_energy;
        read_flags   <= head_flags;
    end

// SUM STAGE, clocks 2k+2 to 2k+4, written in clock 2k+3
reg        sum_valid = 1'b0;
reg [11:0] sum_address = 12'd0;
reg [35:0] sum = 36'd0;

// Forwarding is decided in clock 2k+1. The sum register then holds cluster
// k-1, whose write (clock 2k+1) came after the read of cluster k (clock 2k).
// Only an accepted cluster is in the sum register, so nothing is forwarded
// from an empty slot or from a late or far cluster. Two slots back needs
// nothing, because that write precedes the read.
reg forward = 1'b0;

always @(posedge sort_clk)
    if (!slot_here)
        forward <= sum_valid && (sum_address == read_address);

wire [35:0] old = forward ? sum : ram_read_data;

wire [3:0]  old_count  = old[3:0];
wire [19:0] old_energy = old[23:4];
wire [7:0]  old_fine   = old[31:24];
wire [3:0]  old_flags  = old[35:32];

wire [20:0] energy_sum = {1'b0, old_energy} + {5'd0, read_energy};

wire [3:0]  new_count  = (old_count == 4'd15) ? 4'd15 : old_count + 1'b1;
wire [19:0] new_energy = energy_sum[20] ? 20'hFFFFF : energy_sum[19:0];
wire [7:0]  new_fine   = (old_count != 4'd0 && old_fine < read_fine) ? old_fine : read_fine;
wire [3:0]  new_flags  = old_flags | read_flags;

always @(posedge sort_clk)
    if (slot_here)
        sum_valid <= read_valid;

always @(posedge sort_clk)
    if (slot_here) begin
        sum_address <= read_address;
        sum         <= {new_flags, new_fine, new_energy, new_count};
    end

// PORT B
// Reads in the first clock of a slot, writes in the second. The port reads
// in every clock to keep the late rule off the clock enables. The read of a
// late or far cluster can hit the bin port A is clearing, which leaves only
// port B's read data undefined, and that data is never used.
assign ram_enable     = 1'b1;
assign ram_write      = !slot_here && sum_valid;
assign ram_address    = slot_here ? head_bin[11:0] : sum_address;
assign ram_write_data = sum;

endmodule
