// Primitive builder: burst-relative time, energy shift, flags and special records into the FIFO towards eth_clk.
module sorter_builder #(
    parameter ADDR = 4
) (
    input  wire         sort_clk,
    input  wire         sort_rst,

    // closed windows
    input  wire         prim_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [48:0]  prim_bin,           // the half tick is in prim_fine[7]
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]   prim_fine,
    input  wire [3:0]   prim_count,
    input  wire [19:0]  prim_energy,
    input  wire [3:0]   prim_flags,

    input  wire         fallback,
    input  wire [2:0]   energy_shift,
    input  wire [47:0]  sob_tick,
    input  wire         sob_valid,

    // events of this clock, all lanes together
    input  wire [3:0]   late_number,
    input  wire [47:0]  late_tick,
    input  wire [3:0]   ahead_number,
    input  wire [47:0]  ahead_tick,
    input  wire [9:0]   lost_number,
    input  wire [47:0]  lost_tick,
    input  wire [18:0]  overflow_number,
    input  wire [47:0]  overflow_tick,
    input  wire [15:0]  left_number,        // peaks dropped by the neighbour transmitters
    input  wire [47:0]  left_tick,
    input  wire [15:0]  right_number,
    input  wire [47:0]  right_tick,

    // reset of fit_clk, seen in sort_clk
    input  wire         fit_reset,
    input  wire         tick_step,          // first clock of a tick
    input  wire [47:0]  range_tick,         // tick of the bin the reader aims at
    input  wire [10:0]  delay_ticks,        // D / 2

    // FIFO write side
    input  wire         fifo_full,
    input  wire [ADDR:0] fifo_count,
    output wire         fifo_write,
    output wire [64:0]  fifo_data,             // {special, word}

    output reg  [31:0]  count_dropped = 32'd0,

    // primitives emptied from the pipeline by a reset, in the first clock after it
    output reg  [5:0]   discard_number = 6'd0,
    output reg  [47:0]  discard_tick = 48'd0
);

localparam [7:0] TYPE_OVERFLOW = 8'd1,
                 TYPE_LATE     = 8'd2,
                 TYPE_LOST     = 8'd3;
localparam [7:0] SOURCE_LEFT   = 8'd1,
                 SOURCE_RIGHT  = 8'd2,
                 SOURCE_SORTER = 8'd3,
                 SOURCE_LINKS  = 8'd4;

// BASE HISTORY
// Bases survive a sort_clk reset, so primitives after the reset still get
// the burst they belong to.
reg [47:0] base_current  = 48'd0;
reg [47:0] base_previous = 48'd0;

always @(posedge sort_clk)
    if (sob_valid) begin
        base_previous <= base_current;
        base_current  <= sob_tick;
    end

// PENDING RECORDS
// Late, too-far-ahead, lost and neighbour transmitter records gather for 256
// clocks before they are sent, so a stream of late clusters or a link that
// drops on every tick costs one record per 3.2 us, not one per event. The
// sorter's own overflow records go out as soon as there is space.
reg [7:0] flush_timer = 8'd0;

always @(posedge sort_clk)
    flush_timer <= flush_timer + 1'b1;

wire flush = (flush_timer == 8'd255);

reg         dropped = 1'b0;           // a word was dropped in the previous clock
reg  [47:0] dropped_tick = 48'd0;

wire [15:0] overflow_count, left_count, right_count, late_count, ahead_count, lost_count;
wire [47:0] overflow_first, left_first, right_first, late_first, ahead_first, lost_first;

// A record starts only with room for itself and the three words that can
// still be written between the level seen here and its own write. The level
// is registered to keep the FIFO pointers off the select logic.
reg room = 1'b0;

always @(posedge sort_clk or posedge sort_rst)
    if (sort_rst) room <= 1'b0;
    else          room <= !fifo_full && (fifo_count <= (1 << ADDR) - 4);

// The next record in line is chosen a clock ahead from the ready flags the
// records will have, so the take decision is one gate after registers.
wire overflow_ready_next, left_ready_next, right_ready_next, late_ready_next, ahead_ready_next, lost_ready_next;

reg pick_overflow = 1'b0, pick_left = 1'b0, pick_right = 1'b0, pick_late = 1'b0, pick_ahead = 1'b0,
    pick_lost = 1'b0, pick_range = 1'b0;

wire range_ready_next;

wire earlier_left  = overflow_ready_next;
wire earlier_right = earlier_left || left_ready_next;
wire earlier_late  = earlier_right || right_ready_next;
wire earlier_range = earlier_late || late_ready_next || ahead_ready_next || lost_ready_next;

always @(posedge sort_clk or posedge sort_rst)
    if (sort_rst) begin
        pick_overflow <= 1'b0;
        pick_left     <= 1'b0;
        pick_right    <= 1'b0;
        pick_late     <= 1'b0;
        pick_ahead    <= 1'b0;
        pick_lost     <= 1'b0;
        pick_range    <= 1'b0;
    end else begin
        pick_overflow <= overflow_ready_next;
        pick_left     <= !earlier_left && left_ready_next;
        pick_right    <= !earlier_right && right_ready_next;
        pick_late     <= !earlier_late && late_ready_next;
        pick_ahead    <= !earlier_late && !late_ready_next && ahead_ready_next;
        pick_lost     <= !earlier_late && !late_ready_next && !ahead_ready_next && lost_ready_next;
        pick_range    <= !earlier_range && range_ready_next;
    end

wire take_any      = !prim_valid && room;
wire take_overflow = take_any && pick_overflow;
wire take_left     = take_any && pick_left;
wire take_right    = take_any && pick_right;
wire take_late     = take_any && pick_late;
wire take_ahead    = take_any && pick_ahead;
wire take_lost     = take_any && pick_lost;
wire take_range    = take_any && pick_range;

// Lane markers and own drops are merged in a register of their own, to keep
// the two additions apart.
// The sum cannot wrap (eight lanes of at most 65535), so it is nonzero
// exactly when one of its terms is.
reg [18:0] overflow_add = 19'd0;
reg        overflow_adding = 1'b0;
reg [47:0] overflow_add_tick = 48'd0;

always @(posedge sort_clk or posedge sort_rst)
    if (sort_rst) begin
        overflow_add    <= 19'd0;
        overflow_adding <= 1'b0;
    end else begin
        overflow_add    <= overflow_number + {18'd0, dropped};
        overflow_adding <= (overflow_number != 19'd0) || dropped;
    end

always @(posedge sort_clk)
    overflow_add_tick <= (overflow_number != 19'd0) ? overflow_tick : dropped_tick;

sorter_record u_overflow (
    .sort_clk (sort_clk), .sort_rst (sort_rst),
    .add_number (overflow_add), .adding (overflow_adding), .add_tick (overflow_add_tick),
    .flush (1'b1), .take (take_overflow),
    .ready_next (overflow_ready_next),
    .count (overflow_count), .tick (overflow_first)
);

sorter_record u_left (
    .sort_clk (sort_clk), .sort_rst (sort_rst),
    .add_number ({3'd0, left_number}), .adding (left_number != 16'd0), .add_tick (left_tick),
    .flush (flush), .take (take_left),
    .ready_next (left_ready_next),
    .count (left_count), .tick (left_first)
);

sorter_record u_right (
    .sort_clk (sort_clk), .sort_rst (sort_rst),
    .add_number ({3'd0, right_number}), .adding (right_number != 16'd0), .add_tick (right_tick),
    .flush (flush), .take (take_right),
    .ready_next (right_ready_next),
    .count (right_count), .tick (right_first)
);

sorter_record u_late (
    .sort_clk (sort_clk), .sort_rst (sort_rst),
    .add_number ({15'd0, late_number}), .adding (late_number != 4'd0), .add_tick (late_tick),
    .flush (flush), .take (take_late),
    .ready_next (late_ready_next),
    .count (late_count), .tick (late_first)
);

sorter_record u_ahead (
    .sort_clk (sort_clk), .sort_rst (sort_rst),
    .add_number ({15'd0, ahead_number}), .adding (ahead_number != 4'd0), .add_tick (ahead_tick),
    .flush (flush), .take (take_ahead),
    .ready_next (ahead_ready_next),
    .count (ahead_count), .tick (ahead_first)
);

sorter_record u_lost (
    .sort_clk (sort_clk), .sort_rst (sort_rst),
    .add_number ({9'd0, lost_number}), .adding (lost_number != 10'd0), .add_tick (lost_tick),
    .flush (flush), .take (take_lost),
    .ready_next (lost_ready_next),
    .count (lost_count), .tick (lost_first)
);

// FIT RESET RANGE
// One record covers what a reset of fit_clk may have emptied, from the
// reader's target when the reset is first seen (an older cluster would be
// late) to the tick at which it is seen to end. The count starts at the
// D/2 + 1 ticks up to the current tick and steps with every tick until the
// record is taken. A record near saturation is sent and a new one opened at
// the target. The range has no sort_clk reset, so a clock switch that resets
// both domains is reported too.
reg        range_was = 1'b1;          // fit reset seen in the previous clock
reg        range_pending = 1'b0;
reg [15:0] range_count = 16'd0;
reg [47:0] range_first = 48'd0;

wire range_start   = fit_reset && !range_was;
wire range_restart = (range_start && !range_pending) || (take_range && fit_reset);
wire range_full    = (range_count[15:8] == 8'hFF);
wire range_open    = range_start || (range_pending && (!take_range || fit_reset));

assign range_ready_next = range_open && !take_range && (!fit_reset || range_full);

always @(posedge sort_clk) begin
    range_was     <= fit_reset;
    range_pending <= range_open;
    if (range_restart) begin
        range_first <= range_tick;
        range_count <= {5'd0, delay_ticks} + 16'd1;
    end else if (range_pending && tick_step && range_count != 16'hFFFF)
        range_count <= range_count + 1'b1;
end

// FLAGS FOR THE NEXT PRIMITIVE
// Primitives built while a range is pending are flagged, and so is the first
// one after its record.
reg late_flag     = 1'b0;
reg overflow_flag = 1'b0;

wire late_event     = (late_number != 4'd0) || (ahead_number != 4'd0) || (lost_number != 10'd0)
                      || range_pending;
wire overflow_event = overflow_adding || (left_number != 16'd0) || (right_number != 16'd0);

always @(posedge sort_clk or posedge sort_rst)
    if (sort_rst) begin
        late_flag     <= 1'b0;
        overflow_flag <= 1'b0;
    end else begin
        late_flag     <= late_event || (late_flag && !prim_valid);
        overflow_flag <= overflow_event || (overflow_flag && !prim_valid);
    end

// RESET OF THE PIPELINE
// The valid bits of the select and word stages, like the reader's primitive
// valid, have no asynchronous reset. They clear on the first clock edge of
// a reset, and on that edge the clusters of the primitives they hold are
// kept with the tick of the oldest, to be counted as lost once the reset
// ends. The words themselves cannot reach the FIFO, which is full while
// the reset is held.
reg live = 1'b0;

always @(posedge sort_clk or posedge sort_rst)
    if (sort_rst) live <= 1'b0;
    else          live <= 1'b1;

reg        select_valid   = 1'b0;
reg        select_special = 1'b0;
reg [47:0] select_tick    = 48'd0;
reg [31:0] select_fields  = 32'd0;

reg        word_valid   = 1'b0;
reg        word_special = 1'b0;
reg [63:0] word         = 64'd0;
reg [47:0] word_tick    = 48'd0;

wire       word_primitive   = word_valid && !word_special;
wire       select_primitive = select_valid && !select_special;

wire [5:0] pipe_clusters = {2'd0, prim_valid ? prim_count : 4'd0}
                         + {2'd0, select_primitive ? select_fields[23:20] : 4'd0}
                         + {2'd0, word_primitive ? word[23:20] : 4'd0};

wire [47:0] pipe_first = word_primitive   ? word_tick
                       : select_primitive ? select_tick
                       :                    prim_bin[48:1];

reg [5:0]  held_number = 6'd0;
reg [47:0] held_tick   = 48'd0;

always @(posedge sort_clk) begin
    if (!live && !sort_rst) begin
        discard_number <= held_number;
        discard_tick   <= held_tick;
        held_number    <= 6'd0;
    end else begin
        discard_number <= 6'd0;
        if (!live && pipe_clusters != 6'd0) begin
            held_number <= pipe_clusters;
            held_tick   <= pipe_first;
        end
    end
end

// SELECT
wire [2:0]  shift       = (energy_shift > 3'd4) ? 3'd4 : energy_shift;
wire [19:0] shifted     = prim_energy >> shift;
wire [15:0] energy_out  = (shifted[19:16] != 4'd0) ? 16'hFFFF : shifted[15:0];

always @(posedge sort_clk)
    select_valid <= live && (prim_valid || take_overflow || take_left || take_right || take_late || take_ahead
                             || take_lost || take_range);

always @(posedge sort_clk)
    if (prim_valid) begin
        select_special <= 1'b0;
        select_tick    <= prim_bin[48:1];
        select_fields  <= {prim_fine, prim_count,
                           prim_flags | {fallback, 1'b0, late_flag, overflow_flag},
                           energy_out};
    end else begin
        select_special <= 1'b1;
        if (pick_overflow) begin
            select_tick   <= overflow_first;
            select_fields <= {TYPE_OVERFLOW, SOURCE_SORTER, overflow_count};
        end else if (pick_left) begin
            select_tick   <= left_first;
            select_fields <= {TYPE_OVERFLOW, SOURCE_LEFT, left_count};
        end else if (pick_right) begin
            select_tick   <= right_first;
            select_fields <= {TYPE_OVERFLOW, SOURCE_RIGHT, right_count};
        end else if (pick_late) begin
            select_tick   <= late_first;
            select_fields <= {TYPE_LATE, SOURCE_SORTER, late_count};
        end else if (pick_ahead) begin
            select_tick   <= ahead_first;
            select_fields <= {TYPE_LATE, SOURCE_SORTER, ahead_count};
        end else if (pick_lost) begin
            select_tick   <= lost_first;
            select_fields <= {TYPE_LOST, SOURCE_SORTER, lost_count};
        end else begin
            select_tick   <= range_first;
            select_fields <= {TYPE_LOST, SOURCE_LINKS, range_count};
        end
    end

// BURST-RELATIVE TICK
/* verilator lint_off UNUSEDSIGNAL */
wire [47:0] since_current  = select_tick - base_current;
wire [47:0] since_previous = select_tick - base_previous;
/* verilator lint_on UNUSEDSIGNAL */
wire [31:0] relative       = since_current[47] ? since_previous[31:0] : since_current[31:0];

always @(posedge sort_clk)
    word_valid <= live && select_valid;

always @(posedge sort_clk) begin
    word_special <= select_special;
    word         <= select_special ? {select_fields, relative} : {relative, select_fields};
    word_tick    <= select_tick;
end

// WRITE
assign fifo_write = word_valid && !fifo_full;
assign fifo_data  = {word_special, word};

always @(posedge sort_clk or posedge sort_rst)
    if (sort_rst)
        dropped <= 1'b0;
    else
        dropped <= word_valid && fifo_full;

always @(posedge sort_clk)
    dropped_tick <= word_tick;

// The scaler is never cleared by the reset. The drop flag is held low
// while the reset is asserted, so nothing is counted then.
always @(posedge sort_clk)
    if (dropped)
        count_dropped <= count_dropped + 1'b1;

endmodule
