// Time sorter and coincidence unit: eight lane rings in sort_clk, one primitive per coincidence window.
module sorter #(
    parameter LANE_FIFO_ADDR = 5,
    parameter PRIM_FIFO_ADDR = 4
) (
    // FIT SIDE
    input  wire          fit_clk,
    input  wire          fit_rst,
    input  wire [7:0]    clu_valid,
    output wire [7:0]    clu_ready,
    input  wire [48*8-1:0] clu_tick,      // lane l at [48l+47:48l]
    input  wire [8*8-1:0]  clu_fine,
    input  wire [16*8-1:0] clu_energy,
    input  wire [4*8-1:0]  clu_flags,
    input  wire [1:0]    drop_report,      // left, right: the side has a neighbour
    input  wire [5:0]    drop_number,      // peaks dropped by the left and right transmitters
    input  wire [95:0]   drop_tick,

    // SORT SIDE
    input  wire          sort_clk,
    input  wire          sort_rst,
    input  wire [47:0]   sort_tick,
    input  wire [47:0]   sob_tick,
    input  wire          sob_valid,
    input  wire          fallback,         // tick_clk
    input  wire [2:0]    energy_shift,
    input  wire [11:0]   cfg_delay,
    input  wire          cfg_delay_write,  // one clock, from the register bridge
    input  wire [3:0]    cfg_window,
    output wire          clearing,
    output reg  [31:0]   count_accepted   = 32'd0,
    output reg  [31:0]   count_late       = 32'd0,
    output reg  [31:0]   count_ahead      = 32'd0,
    output reg  [31:0]   count_lost       = 32'd0,
    output reg  [31:0]   count_primitives = 32'd0,
    output reg  [31:0]   count_overflow   = 32'd0, // clusters dropped at a full lane FIFO
    output wire [31:0]   count_dropped,            // words dropped at a full primitive FIFO

    // ETH SIDE
    input  wire          eth_clk,
    input  wire          eth_rst,
    input  wire          prim_read,
    output wire [63:0]   prim_word,
    output wire          prim_special,
    output wire          prim_empty
);

// CURRENT BIN
// The half tick comes from counting sort_clk cycles since the tick changed:
// the first clock of a tick is the even bin, every later one the odd bin.
reg [47:0] tick_seen = 48'd0;
reg        tick_half = 1'b0;
/* verilator lint_off UNUSEDSIGNAL */
reg [48:0] ahead_limit = 49'd65;           // kept for observation, the lanes keep copies
/* verilator lint_on UNUSEDSIGNAL */

wire half_next = (sort_tick[0] == tick_seen[0]);

wire [48:0] ahead_limit_next = {sort_tick, half_next} + 49'd65;

always @(posedge sort_clk) begin
    tick_seen   <= sort_tick;
    tick_half   <= half_next;
    ahead_limit <= ahead_limit_next;
end

wire [48:0] current_bin = {tick_seen, tick_half};

// CROSSINGS INTO SORT_CLK
// The fit reset is seen as a level, so a reset of fit_clk can be reported
// with the ticks it may have emptied. It starts high, so power-up is no reset.
wire fit_reset_seen, fallback_sort;

sync_bit #(.WIDTH(1), .INIT(1'b1)) u_fit_reset (.clk(sort_clk), .d(fit_rst), .q(fit_reset_seen));
sync_bit #(.WIDTH(1), .INIT(1'b0)) u_fallback (.clk(sort_clk), .d(fallback), .q(fallback_sort));

// SLOT
// Every lane starts a read-modify-write on the same clocks, one in two. The
// phase runs through a reset, so a write in flight completes.
reg slot = 1'b0;

always @(posedge sort_clk)
    slot <= ~slot;

// READER
/* verilator lint_off UNUSEDSIGNAL */
wire [48:0]     read_bin;                  // rp, kept for observation
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_off UNUSEDSIGNAL */
wire [48:0]     late_limit;                // kept for observation, the lanes keep copies
/* verilator lint_on UNUSEDSIGNAL */
wire [48:0]     late_limit_next;
wire            a_enable, a_clear;
wire [11:0]     a_address;
wire [36*8-1:0] a_data;

wire        prim_valid;
wire [48:0] prim_bin;
wire [7:0]  prim_fine;
wire [3:0]  prim_count;
wire [19:0] prim_energy;
wire [3:0]  prim_flags;
wire [6:0]  sweep_lost_number;
wire [47:0] sweep_lost_tick;
wire [47:0] target_tick;

sorter_reader u_reader (
    .sort_clk        (sort_clk),
    .sort_rst        (sort_rst),
    .current_bin     (current_bin),
    .cfg_delay       (cfg_delay),
    .cfg_delay_write (cfg_delay_write),
    .cfg_window      (cfg_window),
    .read_bin        (read_bin),
    .late_limit      (late_limit),
    .late_limit_next (late_limit_next),
    .clearing        (clearing),
    .target_tick     (target_tick),
    .ring_enable     (a_enable),
    .ring_clear      (a_clear),
    .ring_address    (a_address),
    .ring_data       (a_data),
    .prim_valid      (prim_valid),
    .prim_bin        (prim_bin),
    .prim_fine       (prim_fine),
    .prim_count      (prim_count),
    .prim_energy     (prim_energy),
    .prim_flags      (prim_flags),
    .lost_number     (sweep_lost_number),
    .lost_tick       (sweep_lost_tick)
);

// LANES
localparam DISCARD = LANE_FIFO_ADDR + 2;

wire [7:0]     event_accepted, event_late, event_ahead, event_lost, event_marker;
wire [48*8-1:0] event_tick;
wire [16*8-1:0] event_count;
wire [DISCARD*8-1:0] lane_discarded;

genvar lane;
generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
        wire [76:0] entry;
        wire        empty, pop;
        wire        b_enable, b_write;
        wire [11:0] b_address;
        wire [35:0] b_write_data, b_data;

        sorter_lane_input #(
            .ADDR (LANE_FIFO_ADDR)
        ) u_input (
            .fit_clk    (fit_clk),
            .fit_rst    (fit_rst),
            .clu_valid  (clu_valid[lane]),
            .clu_ready  (clu_ready[lane]),
            .clu_tick   (clu_tick[48*lane +: 48]),
            .clu_fine   (clu_fine[8*lane +: 8]),
            .clu_energy (clu_energy[16*lane +: 16]),
            .clu_flags  (clu_flags[4*lane +: 4]),
            .sort_clk   (sort_clk),
            .sort_rst   (sort_rst),
            .pop        (pop),
            .entry      (entry),
            .empty      (empty),
            .discarded  (lane_discarded[DISCARD*lane +: DISCARD])
        );

        sorter_rmw u_rmw (
            .sort_clk       (sort_clk),
            .sort_rst       (sort_rst),
            .slot           (slot),
            .clearing       (clearing),
            .late_limit_next  (late_limit_next),
            .ahead_limit_next (ahead_limit_next[13:0]),
            .entry          (entry),
            .empty          (empty),
            .pop            (pop),
            .ram_enable     (b_enable),
            .ram_write      (b_write),
            .ram_address    (b_address),
            .ram_write_data (b_write_data),
            .ram_read_data  (b_data),
            .event_accepted (event_accepted[lane]),
            .event_late     (event_late[lane]),
            .event_ahead    (event_ahead[lane]),
            .event_lost     (event_lost[lane]),
            .event_marker   (event_marker[lane]),
            .event_tick     (event_tick[48*lane +: 48]),
            .event_count    (event_count[16*lane +: 16])
        );

        sorter_ring u_ring (
            .sort_clk     (sort_clk),
            .a_enable     (a_enable),
            .a_clear      (a_clear),
            .a_address    (a_address),
            .a_data       (a_data[36*lane +: 36]),
            .b_enable     (b_enable),
            .b_write      (b_write),
            .b_address    (b_address),
            .b_write_data (b_write_data),
            .b_data       (b_data)
        );
    end
endgenerate

// EVENTS OF ALL LANES
// Each kind gives the number of lanes that saw it and the tick of the
// lowest such lane. The lane events are registered once more first,
// because the lanes sit next to their own block RAMs across the device.
// Events on their way to the counters have no reset, so a reset never
// loses the count of a cluster already popped. Pending records are still
// cleared by it.
reg [7:0]       lane_accepted = 8'd0, lane_late = 8'd0, lane_ahead = 8'd0, lane_lost = 8'd0, lane_marker = 8'd0;
reg [48*8-1:0]  lane_tick = 384'd0;
reg [16*8-1:0]  lane_count = 128'd0;

always @(posedge sort_clk) begin
    lane_accepted <= event_accepted;
    lane_late     <= event_late;
    lane_ahead    <= event_ahead;
    lane_lost     <= event_lost;
    lane_marker   <= event_marker;
    lane_tick     <= event_tick;
    lane_count    <= event_count;
end
function [3:0] ones;
    input [7:0] bits;
    integer i;
    begin
        ones = 4'd0;
        for (i = 0; i < 8; i = i + 1)
            ones = ones + {3'd0, bits[i]};
    end
endfunction

// The lowest lane with an event is selected a clock ahead, from the lane
// events before their central register, as a one-hot mask that gates each
// lane's tick before an OR of all lanes. Each mask bit then only reaches its
// own lane's ticks. With no event the tick is zero and don't care, because a
// record takes a tick only together with a nonzero number.
function [7:0] first_lane;
    input [7:0] bits;
    begin
        first_lane = bits & (~bits + 8'd1);
    end
endfunction

function [47:0] tick_of;
    input [7:0]      select;
    input [48*8-1:0] ticks;
    integer i;
    begin
        tick_of = 48'd0;
        for (i = 0; i < 8; i = i + 1)
            tick_of = tick_of | (ticks[48*i +: 48] & {48{select[i]}});
    end
endfunction

reg [3:0]  late_number = 4'd0, ahead_number = 4'd0, accepted_number = 4'd0;
reg [9:0]  lost_number = 10'd0;
reg [47:0] late_tick = 48'd0, ahead_tick = 48'd0, lost_tick = 48'd0, overflow_tick = 48'd0;
reg [18:0] overflow_number = 19'd0;
reg        prim_built = 1'b0;

// Marker counts are added in a tree over three clocks. Markers are rare,
// so their records can wait.
reg [17*4-1:0] marker_pair = 68'd0;
reg [18*2-1:0] marker_quad = 36'd0;
reg [47:0]     marker_tick = 48'd0;

integer i;
always @(posedge sort_clk) begin
    for (i = 0; i < 4; i = i + 1)
        marker_pair[17*i +: 17] <= (lane_marker[2*i]   ? {1'b0, lane_count[16*(2*i) +: 16]}   : 17'd0)
                                 + (lane_marker[2*i+1] ? {1'b0, lane_count[16*(2*i+1) +: 16]} : 17'd0);
    for (i = 0; i < 2; i = i + 1)
        marker_quad[18*i +: 18] <= {1'b0, marker_pair[17*(2*i) +: 17]} + {1'b0, marker_pair[17*(2*i+1) +: 17]};
end

// Lane events come at most every second clock, and the lane ticks hold for
// two clocks, so the marker tick is picked in the clock after its event by
// the mux that serves the late events in the other clock.
reg [7:0] shared_lane = 8'd0, ahead_lane = 8'd0, lost_lane = 8'd0;

always @(posedge sort_clk) begin
    shared_lane <= first_lane(event_late | lane_marker);
    ahead_lane  <= first_lane(event_ahead);
    lost_lane   <= first_lane(event_lost);
end

wire [47:0] shared_tick = tick_of(shared_lane, lane_tick);

always @(posedge sort_clk)
    marker_tick <= shared_tick;

// DISCARDS OF A RESET
// The lane FIFOs report the clusters a reset emptied from them a few clocks
// after it ends. The builder reports the clusters of the primitives it held
// in the first clock after a reset, in the same clock as the reader's
// discarded window, and its tick is the older one.
wire [5:0]  pipe_number;
wire [47:0] pipe_tick;

reg [4*(DISCARD+1)-1:0] discard_pair = 0;
reg [2*(DISCARD+2)-1:0] discard_quad = 0;
reg [DISCARD+2:0]       fifo_number  = 0;

integer k;
always @(posedge sort_clk) begin
    for (k = 0; k < 4; k = k + 1)
        discard_pair[(DISCARD+1)*k +: DISCARD+1] <= {1'b0, lane_discarded[DISCARD*(2*k) +: DISCARD]}
                                                  + {1'b0, lane_discarded[DISCARD*(2*k+1) +: DISCARD]};
    for (k = 0; k < 2; k = k + 1)
        discard_quad[(DISCARD+2)*k +: DISCARD+2] <= {1'b0, discard_pair[(DISCARD+1)*(2*k) +: DISCARD+1]}
                                                  + {1'b0, discard_pair[(DISCARD+1)*(2*k+1) +: DISCARD+1]};
    fifo_number <= {1'b0, discard_quad[DISCARD+1:0]} + {1'b0, discard_quad[2*DISCARD+3:DISCARD+2]};
end

// Lane FIFO discards of a reset that included sort_clk come within a few
// clocks of its end and are recorded from the reader's pointer at the reset,
// which stands still while the reset is held. Those of a reset of fit_clk
// alone are counted only, because the range record of that reset covers
// them.
reg [3:0]  restart_age  = 4'd0;
reg [47:0] restart_tick = 48'd0;

always @(posedge sort_clk or posedge sort_rst)
    if (sort_rst)                  restart_age <= 4'd0;
    else if (restart_age != 4'd15) restart_age <= restart_age + 1'b1;

always @(posedge sort_clk)
    if (sort_rst)
        restart_tick <= read_bin[48:1];

wire restarting = (restart_age != 4'd15);

// The reader's numbers are added to the discards in a register of their
// own, so the lost number keeps a single addition after the lane count.
wire fifo_recorded = restarting && (fifo_number != 0);

reg [DISCARD+2:0] discard_number = 0;   // sweep, window and reset discards
reg [47:0]        discard_tick   = 48'd0;
reg [DISCARD+2:0] quiet_number   = 0;   // counted without a record
reg [10:0]        lost_counted   = 11'd0;

always @(posedge sort_clk) begin
    discard_number <= {3'd0, sweep_lost_number} + {{(DISCARD-3){1'b0}}, pipe_number}
                    + (restarting ? fifo_number : {(DISCARD+3){1'b0}});
    discard_tick   <= (pipe_number != 6'd0) ? pipe_tick : fifo_recorded ? restart_tick : sweep_lost_tick;
    quiet_number   <= restarting ? {(DISCARD+3){1'b0}} : fifo_number;
end

always @(posedge sort_clk) begin
    accepted_number <= ones(lane_accepted);
    late_number     <= ones(lane_late);
    ahead_number    <= ones(lane_ahead);
    lost_number     <= {6'd0, ones(lane_lost)} + discard_number;
    overflow_number <= {1'b0, marker_quad[17:0]} + {1'b0, marker_quad[35:18]};
    lost_counted    <= {1'b0, lost_number} + {1'b0, quiet_number};
end

always @(posedge sort_clk or posedge sort_rst)
    if (sort_rst) prim_built <= 1'b0;
    else          prim_built <= prim_valid;

always @(posedge sort_clk) begin
    late_tick     <= shared_tick;
    ahead_tick    <= tick_of(ahead_lane, lane_tick);
    lost_tick     <= (lane_lost != 8'd0) ? tick_of(lost_lane, lane_tick) : discard_tick;
    overflow_tick <= marker_tick;
end

// FIT RESET REPORTS
// A reset of fit_clk is reported once a cluster has been accepted since
// power-up, so the resets of start-up, before any data, give no record.
reg range_armed = 1'b0;

always @(posedge sort_clk)
    if (accepted_number != 4'd0)
        range_armed <= 1'b1;

// COUNTERS
// Scalers are never cleared by a reset of the domain.
always @(posedge sort_clk) begin
    count_accepted   <= count_accepted + {28'd0, accepted_number};
    count_late       <= count_late + {28'd0, late_number};
    count_ahead      <= count_ahead + {28'd0, ahead_number};
    count_lost       <= count_lost + {21'd0, lost_counted};
    count_primitives <= count_primitives + {31'd0, prim_built};
    count_overflow   <= count_overflow + {13'd0, overflow_number};
end

// NEIGHBOUR TRANSMITTER DROPS
wire [15:0] left_number, right_number;
wire [47:0] left_tick, right_tick;

sorter_drop_input u_drops_left (
    .fit_clk (fit_clk), .fit_rst (fit_rst), .report (drop_report[0]),
    .drop_number (drop_number[2:0]), .drop_tick (drop_tick[47:0]),
    .sort_clk (sort_clk), .sort_rst (sort_rst), .number (left_number), .tick (left_tick)
);

sorter_drop_input u_drops_right (
    .fit_clk (fit_clk), .fit_rst (fit_rst), .report (drop_report[1]),
    .drop_number (drop_number[5:3]), .drop_tick (drop_tick[95:48]),
    .sort_clk (sort_clk), .sort_rst (sort_rst), .number (right_number), .tick (right_tick)
);

// PRIMITIVE BUILDER
wire                    fifo_write, fifo_full;
wire [64:0]             fifo_data;
wire [PRIM_FIFO_ADDR:0] fifo_count;

sorter_builder #(
    .ADDR (PRIM_FIFO_ADDR)
) u_builder (
    .sort_clk        (sort_clk),
    .sort_rst        (sort_rst),
    .prim_valid      (prim_valid),
    .prim_bin        (prim_bin),
    .prim_fine       (prim_fine),
    .prim_count      (prim_count),
    .prim_energy     (prim_energy),
    .prim_flags      (prim_flags),
    .fallback        (fallback_sort),
    .energy_shift    (energy_shift),
    .sob_tick        (sob_tick),
    .sob_valid       (sob_valid),
    .late_number     (late_number),
    .late_tick       (late_tick),
    .ahead_number    (ahead_number),
    .ahead_tick      (ahead_tick),
    .lost_number     (lost_number),
    .lost_tick       (lost_tick),
    .overflow_number (overflow_number),
    .overflow_tick   (overflow_tick),
    .left_number     (left_number),
    .left_tick       (left_tick),
    .right_number    (right_number),
    .right_tick      (right_tick),
    .fit_reset       (fit_reset_seen && range_armed),
    .tick_step       (!tick_half),
    .range_tick      (target_tick),
    .delay_ticks     (cfg_delay[11:1]),
    .fifo_full       (fifo_full),
    .fifo_count      (fifo_count),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_data),
    .count_dropped   (count_dropped),
    .discard_number  (pipe_number),
    .discard_tick    (pipe_tick)
);

// CROSSING TO ETH_CLK
wire [64:0]             prim_entry;
/* verilator lint_off UNUSEDSIGNAL */
wire                    prim_wr_in_reset, prim_rd_in_reset;
wire [PRIM_FIFO_ADDR:0] prim_rd_count;
/* verilator lint_on UNUSEDSIGNAL */

// A reset of sort_clk alone leaves the primitives already written to be
// sent, so none of them is lost uncounted.
async_fifo #(
    .WIDTH      (65),
    .ADDR       (PRIM_FIFO_ADDR),
    .WRITE_HOLD (1)
) u_prim_fifo (
    .wr_clk      (sort_clk),
    .wr_rst      (sort_rst),
    .wr_en       (fifo_write),
    .wr_data     (fifo_data),
    .wr_full     (fifo_full),
    .wr_count    (fifo_count),
    .wr_in_reset (prim_wr_in_reset),
    .rd_clk      (eth_clk),
    .rd_rst      (eth_rst),
    .rd_en       (prim_read),
    .rd_data     (prim_entry),
    .rd_empty    (prim_empty),
    .rd_count    (prim_rd_count),
    .rd_in_reset (prim_rd_in_reset)
);

assign prim_special = prim_entry[64];
assign prim_word    = prim_entry[63:0];

endmodule
