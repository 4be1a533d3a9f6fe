// Ring reader: reads and clears one bin per clock in every ring, adds the eight lanes and closes coincidence windows.
module sorter_reader (
    input  wire         sort_clk,
    input  wire         sort_rst,

    input  wire [48:0]  current_bin,
    input  wire [11:0]  cfg_delay,
    input  wire         cfg_delay_write,
    input  wire [3:0]   cfg_window,

    output reg  [48:0]  read_bin = 49'd0,   // rp, the bin read in this clock
    output reg  [48:0]  late_limit = 49'd9, // rp + 9, first bin a cluster may go to
    output wire [48:0]  late_limit_next,    // its value in the next clock
    output reg          clearing = 1'b1,    // clusters are not accepted
    output wire [47:0]  target_tick,        // tick of the bin the pointer aims at

    // port A of every ring
    output wire         ring_enable,
    output wire         ring_clear,
    output wire [11:0]  ring_address,
    input  wire [36*8-1:0] ring_data,

    // closed windows
    output reg          prim_valid = 1'b0,
    output reg  [48:0]  prim_bin = 49'd0,   // bin of the earliest cluster
    output reg  [7:0]   prim_fine = 8'd0,
    output reg  [3:0]   prim_count = 4'd0,
    output reg  [19:0]  prim_energy = 20'd0,
    output reg  [3:0]   prim_flags = 4'd0,

    // clusters found in bins emptied by a clear or in a window discarded by a reset
    output reg  [6:0]   lost_number = 7'd0,
    output wire [47:0]  lost_tick
);

// DELAY
// D is limited to 4000 bins so that a bin accepted up to 64 ahead of the
// current bin can never alias the bin under the reader.
localparam [11:0] DELAY_MAX = 12'd4000;

reg [11:0] delay = 12'd802;

always @(posedge sort_clk)
    delay <= (cfg_delay > DELAY_MAX) ? DELAY_MAX : cfg_delay;

reg [48:0] target_bin = 49'd0;

wire [48:0] target_next = current_bin - {37'd0, delay};

always @(posedge sort_clk)
    target_bin <= target_next;

assign target_tick = target_bin[48:1];

// CLEAR SEQUENCE
// A clear is one lap of port A with the read pointer advancing every clock,
// so a read-modify-write still in flight lands ahead of the sweep like in
// normal running and is read back. Bins found occupied by the sweep are
// reported as lost. The pointer then jumps to its target.
localparam [1:0] STATE_SWEEP = 2'd0,
                 STATE_START = 2'd1,
                 STATE_RUN   = 2'd2;

reg [1:0]  state       = STATE_SWEEP;
reg [11:0] sweep_count = 12'd0;

// The pointer stands still while the reset is held.
reg live = 1'b0;

always @(posedge sort_clk or posedge sort_rst)
    if (sort_rst) live <= 1'b0;
    else          live <= 1'b1;

reg [1:0] state_next;

always @* begin
    state_next = state;
    if (cfg_delay_write)
        state_next = STATE_SWEEP;
    else if (state == STATE_SWEEP && sweep_count == 12'd4095)
        state_next = STATE_START;
    else if (state == STATE_START)
        state_next = STATE_RUN;
end

// The reader stays within a few bins of its target, so twelve bits of the
// distance give its sign and keep the compare off the long carry chain. It
// is registered from the next target and pointer.
reg read_due = 1'b1;

wire read_now = (state == STATE_RUN) && read_due;
wire advance  = read_now || (state == STATE_SWEEP && live);

always @(posedge sort_clk or posedge sort_rst)
    if (sort_rst) begin
        state       <= STATE_SWEEP;
        sweep_count <= 12'd0;
        clearing    <= 1'b1;
    end else begin
        state <= state_next;
        if (cfg_delay_write) begin
            sweep_count <= 12'd0;
            clearing    <= 1'b1;
        end else if (state == STATE_SWEEP)
            sweep_count <= sweep_count + 1'b1;
        else if (state == STATE_START)
            clearing <= 1'b0;
    end

// The pointer keeps its value through a reset, so the sweep after a reset
// still knows the ticks of the bins it empties.
wire [48:0] read_bin_next = (state == STATE_START) ? target_bin
                          : advance                 ? read_bin + 1'b1
                          :                           read_bin;

/* verilator lint_off UNUSEDSIGNAL */
wire [11:0] lead_next = target_next[11:0] - read_bin_next[11:0];
/* verilator lint_on UNUSEDSIGNAL */

always @(posedge sort_clk) begin
    read_bin <= read_bin_next;
    read_due <= !lead_next[11];
end

// LATE LIMIT
// The lanes load their copies of the limit from a register, which is
// therefore computed a clock ahead from the next state, target and pointer.
// It assumes that the reset is not asserted in the next clock, so while the
// reset is held and during the sweep after it the limit can run ahead of
// rp + 9. No cluster is accepted in that time, and the start of the run
// loads the limit from the target again.
reg [48:0] late_limit_ahead = 49'd9;

wire advance_next = (state_next == STATE_RUN && !lead_next[11]) || state_next == STATE_SWEEP;

always @(posedge sort_clk) begin
    late_limit_ahead <= (state_next == STATE_START) ? target_next + 49'd9
                      : advance_next                ? late_limit_ahead + 1'b1
                      :                               late_limit_ahead;
    late_limit       <= late_limit_ahead;
end

assign late_limit_next = late_limit_ahead;

// Port A reads and clears the presented bin in every clock, also while the
// reader waits for its target. Only the first read of a bin carries data,
// and that is safe because the late rule already keeps the read-modify-write
// off the presented bin.
reg fresh = 1'b0;

always @(posedge sort_clk)
    fresh <= advance || (state == STATE_START);

assign ring_enable  = 1'b1;
assign ring_clear   = 1'b1;
assign ring_address = read_bin[11:0];

// READ PIPELINE
// A bin read in clock c is at the ring outputs in clock c + 3. Bins read by
// a sweep carry the sweep tag down the pipeline. The pipeline has no reset:
// no bin is read while the reset is held, so the bins already read drain
// into the window stage, which counts them as lost.
reg [2:0]  read_valid = 3'd0;
reg [2:0]  read_sweep = 3'd0;
reg [48:0] read_bin_1 = 49'd0, read_bin_2 = 49'd0, read_bin_3 = 49'd0;

always @(posedge sort_clk) begin
    read_valid <= {read_valid[1:0], fresh};
    read_sweep <= {read_sweep[1:0], state != STATE_RUN};
    read_bin_1 <= read_bin;
    read_bin_2 <= read_bin_1;
    read_bin_3 <= read_bin_2;
end

// LANE SUM, FIRST LEVEL
// Fine times compare as {empty, fine}, so an empty bin never wins the minimum.
function [8:0] key_min;
    input [8:0] a;
    input [8:0] b;
    begin
        key_min = (a < b) ? a : b;
    end
endfunction

reg        pair_valid = 1'b0;
reg        pair_sweep = 1'b0;
reg [48:0] pair_index = 49'd0;

always @(posedge sort_clk)
    pair_valid <= read_valid[2];

reg [5*4-1:0]  pair_count;
reg [21*4-1:0] pair_energy;
reg [9*4-1:0]  pair_key;
reg [4*4-1:0]  pair_flags;

integer p;
always @(posedge sort_clk)
    for (p = 0; p < 4; p = p + 1) begin : pairs
        reg [35:0] low, high;
        low  = ring_data[36*(2*p)   +: 36];
        high = ring_data[36*(2*p+1) +: 36];
        pair_count[5*p +: 5]   <= {1'b0, low[3:0]} + {1'b0, high[3:0]};
        pair_energy[21*p +: 21] <= {1'b0, low[23:4]} + {1'b0, high[23:4]};
        pair_key[9*p +: 9]     <= key_min({low[3:0] == 4'd0, low[31:24]},
                                          {high[3:0] == 4'd0, high[31:24]});
        pair_flags[4*p +: 4]   <= low[35:32] | high[35:32];
    end

// LANE SUM, SECOND LEVEL
reg [6*2-1:0]  quad_count;
reg [22*2-1:0] quad_energy;
reg [9*2-1:0]  quad_key;
reg [4*2-1:0]  quad_flags;

integer q;
always @(posedge sort_clk)
    for (q = 0; q < 2; q = q + 1) begin
        quad_count[6*q +: 6]   <= {1'b0, pair_count[5*(2*q) +: 5]} + {1'b0, pair_count[5*(2*q+1) +: 5]};
        quad_energy[22*q +: 22] <= {1'b0, pair_energy[21*(2*q) +: 21]} + {1'b0, pair_energy[21*(2*q+1) +: 21]};
        quad_key[9*q +: 9]     <= key_min(pair_key[9*(2*q) +: 9], pair_key[9*(2*q+1) +: 9]);
        quad_flags[4*q +: 4]   <= pair_flags[4*(2*q) +: 4] | pair_flags[4*(2*q+1) +: 4];
    end

// LANE SUM, LAST LEVEL AND SATURATION
reg        bin_valid = 1'b0;
reg        bin_sweep = 1'b0;
reg [48:0] bin_index = 49'd0;
reg [6:0]  bin_total = 7'd0;
reg [3:0]  bin_count = 4'd0;
reg [19:0] bin_energy = 20'd0;
reg [7:0]  bin_fine = 8'd0;
reg [3:0]  bin_flags = 4'd0;

reg        sum_valid = 1'b0;
reg        sum_sweep = 1'b0;
reg [48:0] sum_index = 49'd0;

wire [6:0]  total_count  = {1'b0, quad_count[5:0]} + {1'b0, quad_count[11:6]};
wire [22:0] total_energy = {1'b0, quad_energy[21:0]} + {1'b0, quad_energy[43:22]};
wire [8:0]  total_key    = key_min(quad_key[8:0], quad_key[17:9]);

always @(posedge sort_clk) begin
    sum_valid <= pair_valid;
    bin_valid <= sum_valid;
end

always @(posedge sort_clk) begin
    pair_index <= read_bin_3;
    pair_sweep <= read_sweep[2];
    sum_index  <= pair_index;
    sum_sweep  <= pair_sweep;
    bin_index  <= sum_index;
    bin_sweep  <= sum_sweep;
    bin_total  <= total_count;
    bin_fine   <= total_key[8] ? 8'd0 : total_key[7:0];
end

// Bins that are not read for a window arrive empty at the window stage, so
// the window can add every clock without an enable. While the reset is held
// the sweep bins go to the window as well, to be counted with it.
wire bin_live = sum_valid && (!sum_sweep || !live);

reg bin_held = 1'b0;

always @(posedge sort_clk)
    bin_held <= !live;

always @(posedge sort_clk) begin
    bin_count  <= !bin_live ? 4'd0 : (total_count > 7'd15) ? 4'd15 : total_count[3:0];
    bin_energy <= !bin_live ? 20'd0 : (total_energy[22:20] != 3'd0) ? 20'hFFFFF : total_energy[19:0];
    bin_flags  <= !bin_live ? 4'd0 : quad_flags[3:0] | quad_flags[7:4];
end

// COINCIDENCE WINDOW
// A window opens at the first occupied bin after the previous one closed
// and takes Wc bins, the opening one included. While closed, the window
// registers follow the incoming bin, and the primitive registers load in
// every clock, so only window_open selects data and no enable fans out.
wire bin_occupied = (bin_count != 4'd0);

reg        window_open   = 1'b0;
reg [3:0]  window_left   = 4'd0;    // bins still to take after this one
reg [48:0] window_bin    = 49'd0;
reg [7:0]  window_fine   = 8'd0;
reg [3:0]  window_count  = 4'd0;
reg [19:0] window_energy = 20'd0;
reg [3:0]  window_flags  = 4'd0;

wire [3:0]  window_length = (cfg_window == 4'd0) ? 4'd1 : cfg_window;
wire [4:0]  count_sum     = {1'b0, window_count} + {1'b0, bin_count};
wire [20:0] energy_sum    = {1'b0, window_energy} + {1'b0, bin_energy};
wire [3:0]  count_next    = count_sum[4] ? 4'd15 : count_sum[3:0];
wire [19:0] energy_next   = energy_sum[20] ? 20'hFFFFF : energy_sum[19:0];

// A window closes early when the next bin is a sweep bin, so no sweep bin
// meets an open window and the lost tick can be taken from prim_bin.
wire sweep_next     = sum_valid && sum_sweep;
wire short          = (window_length == 4'd1) || sweep_next;
wire open_and_close = !window_open && bin_occupied && short;
wire close          = window_open && ((bin_valid && window_left == 4'd1) || sweep_next);

// RESET
// The window has no reset. While the reset is held it closes nothing and
// takes every occupied bin that drains from the pipeline, and in the first
// clock after the reset it is discarded and its clusters counted as lost.
wire discard = window_open && !live && !sort_rst;

// The primitive valid clears on the first edge of a reset rather than at
// once, so the builder can count a primitive closed just before it.
always @(posedge sort_clk)
    prim_valid <= live && (open_and_close || close);

always @(posedge sort_clk)
    if (!live)
        window_open <= !discard && (window_open || bin_occupied);
    else if (!window_open)
        window_open <= bin_occupied && !short;
    else if (close)
        window_open <= 1'b0;

always @(posedge sort_clk) begin
    if (!window_open)
        window_left <= window_length - 1'b1;
    else if (bin_valid)
        window_left <= window_left - 1'b1;

    if (!window_open) begin
        window_bin    <= bin_index;
        window_fine   <= bin_fine;
        window_count  <= bin_count;
        window_energy <= bin_energy;
        window_flags  <= bin_flags;
    end else begin
        window_count  <= count_next;
        window_energy <= energy_next;
        window_flags  <= window_flags | bin_flags;
    end

    prim_bin    <= window_open ? window_bin : bin_index;
    prim_fine   <= window_open ? window_fine : bin_fine;
    prim_count  <= window_open ? count_next : bin_count;
    prim_energy <= window_open ? energy_next : bin_energy;
    prim_flags  <= window_open ? (window_flags | bin_flags) : bin_flags;
end

// LOST CLUSTERS
// A window is discarded only in the first clock after a reset, when bin_held
// keeps the sweep term off, so the two never add. prim_bin holds the bin of
// the open window, or the incoming bin when no window is open, which is the
// first lost tick either way.
always @(posedge sort_clk or posedge sort_rst)
    if (sort_rst)
        lost_number <= 7'd0;
    else
        lost_number <= discard                             ? {3'd0, count_next} :
                       (bin_valid && bin_sweep && !bin_held) ? bin_total : 7'd0;

assign lost_tick = prim_bin[48:1];

endmodule
