// Boundary decision of one side's in-board maxima against the neighbour's peaks.
module boundary_merger #(
    parameter RIGHT = 0                // 0: left side, the neighbour has the lower global column
) (
    input  wire          fit_clk,
    input  wire          fit_rst,
    input  wire [47:0]   now_tick,
    input  wire [1:0]    ws,
    input  wire [15:0]   tm,
    input  wire          no_neighbour,
    input  wire          fallback,     // asynchronous level

    input  wire [3:0]    max_valid,
    input  wire [19:0]   max_channel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [191:0]  max_tick,     // bits 16 to 0 are enough, the tick is rebuilt from now_tick
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [63:0]   max_energy,
    input  wire [67:0]   max_onset,

    input  wire          link_up,
    input  wire          remote_fallback,
    input  wire          watermark_valid,
    input  wire [15:0]   watermark,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1583:0] history,      // [36:0] peak event from the receiver
    input  wire [203:0]  floor,        // not used
    input  wire [131:0]  unknown,      // [32:0] range event from the receiver
    /* verilator lint_on UNUSEDSIGNAL */

    output reg  [3:0]    clu_valid = 4'd0,
    input  wire [3:0]    clu_ready,
    output reg  [191:0]  clu_tick = 192'd0,
    output reg  [31:0]   clu_fine = 32'd0,
    output reg  [63:0]   clu_energy = 64'd0,
    output reg  [15:0]   clu_flags = 16'd0,

    output reg  [31:0]   timeouts = 32'd0,
    output reg  [31:0]   flagged = 32'd0,
    output reg  [31:0]   clusters = 32'd0
);

// Ticks inside the merger are the low 16 bits of the free-running tick and
// are compared as signed differences. A held candidate is at most Tm ticks
// old, so Tm must stay below 32768.

wire fallback_fit;
sync_bit #(.WIDTH(1), .INIT(1'b0)) u_fallback (.clk(fit_clk), .d(fallback), .q(fallback_fit));

reg  neighbour_absent = 1'b0;           // no_neighbour, registered

always @(posedge fit_clk)
    neighbour_absent <= no_neighbour;

wire [15:0] now_low  = now_tick[15:0];
wire [15:0] deadline = now_low + tm;     // a candidate times out once now reaches this tick
wire [15:0] idle_low = now_low - 16'd64; // an idle lane passes the ranges that end before this tick

// The cluster tick is rebuilt from now_tick two cycles after bit 16 is
// compared, so the upper bits are delayed to match. The neighbouring values
// of the upper bits are kept ready, so a lane only selects one of them.
reg         now_bit = 1'b0;             // bit 16
reg  [31:0] now_delayed = 32'd0;
reg  [31:0] now_upper = 32'd0;
reg  [31:0] upper_plus_one = 32'd0;
reg  [31:0] upper_minus_one = 32'd0;
reg  [31:0] upper_minus_two = 32'd0;

always @(posedge fit_clk) begin
    now_bit         <= now_tick[16];
    now_delayed     <= now_tick[47:16];
    now_upper       <= now_delayed;
    upper_plus_one  <= now_delayed + 32'd1;
    upper_minus_one <= now_delayed - 32'd1;
    upper_minus_two <= now_delayed - 32'd2;
end

// RECEIVER EVENTS
// The receiver announces each remote peak and each closed unknown range for
// one cycle. They are stored here on the same edge as the watermark that the
// frame gives is sampled, so every decision sees one consistent state.
// The events and the receiver state take one register stage here first,
// so that the storage is written from local registers.
reg  [31:0] peak_entry = 32'd0;        // {tick, energy}
reg         range_event = 1'b0;
reg  [31:0] range_entry = 32'd0;       // {first, last}
reg         early_link_up = 1'b0;
reg         early_watermark_valid = 1'b0;
reg  [15:0] early_watermark = 16'd0;
reg         early_remote_fallback = 1'b0;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        range_event <= 1'b0;
    else
        range_event <= unknown[32];

always @(posedge fit_clk) begin
    peak_entry            <= history[31:0];
    range_entry           <= unknown[31:0];
    early_link_up         <= link_up;
    early_watermark_valid <= watermark_valid;
    early_watermark       <= watermark;
    early_remote_fallback <= remote_fallback;
end

reg         snap_link_up = 1'b0;
reg         snap_watermark_valid = 1'b0;
reg  [15:0] snap_watermark = 16'd0;
reg         snap_remote_fallback = 1'b0;

always @(posedge fit_clk) begin
    snap_link_up         <= early_link_up;
    snap_watermark_valid <= early_watermark_valid;
    snap_watermark       <= early_watermark;
    snap_remote_fallback <= early_remote_fallback;
end

// UNKNOWN RANGES
// Ranges arrive in tick order and never overlap. Sixteen are kept in a ring
// and each lane walks its own read pointer forward past the ranges that lie
// below its candidate's window.
reg  [31:0] ranges [0:15];
reg  [5:0]  range_write = 6'd0;

always @(posedge fit_clk)
    if (range_event)
        ranges[range_write[3:0]] <= range_entry;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        range_write <= 6'd0;
    else if (range_event)
        range_write <= range_write + 6'd1;

wire [3:0] lane_timeout;
wire [3:0] lane_flagged;
wire [3:0] lane_cluster;

genvar gl;
generate
    for (gl = 0; gl < 4; gl = gl + 1) begin : g_lane

        // HOLD QUEUE
        // entry: {deadline, tick bit 16, row within the lane, tick, energy, onset}
        localparam [3:0] ROW_BASE = 3 * gl;
        wire [4:0]  channel = max_channel[5*gl +: 5];
        wire [3:0]  row_in  = channel >= 5'd12 ? channel[3:0] - 4'd12 : channel[3:0];
        wire [1:0]  row_lane = row_in == ROW_BASE ? 2'd0 : row_in == ROW_BASE + 4'd1 ? 2'd1 : 2'd2;
        wire [67:0] entry_in = {deadline, max_tick[48*gl + 16], row_lane, max_tick[48*gl +: 16],
                                max_energy[16*gl +: 16], max_onset[17*gl +: 17]};

        wire        queue_full;
        wire        head_valid;
        wire [67:0] head_data;
        reg         capture;
        reg         take;                // the head is taken if there is one

        merger_queue #(.WIDTH(68), .ADDR(9)) u_queue (
            .fit_clk(fit_clk), .fit_rst(fit_rst),
            .push(max_valid[gl]), .push_data(entry_in), .full(queue_full),
            .pop(take), .head_valid(head_valid), .head_data(head_data)
        );

        // CANDIDATE UNDER DECISION
        reg         held = 1'b0;
        reg  [15:0] limit = 16'd0;
        reg         tick_upper = 1'b0;   // bit 16 of the tick
        reg  [1:0]  row_local = 2'd0;    // lane gl carries rows 3gl to 3gl+2
        reg  [15:0] tick = 16'd0;
        reg  [15:0] energy = 16'd0;
        reg  [16:0] onset = 17'd0;
        reg  [15:0] window_low = 16'd0;  // tick - Ws
        reg  [15:0] window_high = 16'd0; // tick + Ws

        // REMOTE PEAKS OF THE LANE ROWS
        // Each row keeps its last four peaks in distributed RAM, slots 0 and 2
        // in one bank and 1 and 3 in the other, so a row is read in two
        // cycles. The valid bits are registers. The tick of a peak that is
        // overwritten becomes the row floor, and a candidate whose window
        // reaches the floor is flagged. A copy of the ticks serves the floor
        // and the ageing.
        reg  [31:0] bank_even [0:7];     // address {row, slot[1]}: {tick, energy}
        reg  [31:0] bank_odd  [0:7];
        reg  [15:0] ticks_even [0:7];
        reg  [15:0] ticks_odd  [0:7];

        // The event is decoded for the lane as it is registered, and its
        // slot is looked up there too, with the push of the cycle before
        // taken into account.
        wire [3:0]  arriving_row = history[35:32];
        wire        arriving_own = history[36] && (arriving_row == ROW_BASE || arriving_row == ROW_BASE + 4'd1 ||
                                                   arriving_row == ROW_BASE + 4'd2);
        wire [1:0]  arriving_local = arriving_row == ROW_BASE ? 2'd0 : arriving_row == ROW_BASE + 4'd1 ? 2'd1 : 2'd2;
        reg         own_event = 1'b0;
        reg  [1:0]  event_row = 2'd0;
        reg  [1:0]  event_slot = 2'd0;

        reg  [1:0]  slot_next [0:2];
        reg  [3:0]  slot_valid [0:2];
        reg  [16:0] row_floor [0:2];     // {valid, tick}
        reg  [1:0]  age_row = 2'd0;
        reg  [1:0]  age_slot = 2'd0;

        always @(posedge fit_clk or posedge fit_rst)
            if (fit_rst)
                own_event <= 1'b0;
            else
                own_event <= arriving_own;

        always @(posedge fit_clk) begin
            event_row  <= arriving_local;
            event_slot <= own_event && event_row == arriving_local ? event_slot + 2'd1 : slot_next[arriving_local];
        end

        wire [1:0]  copy_row   = own_event ? event_row : age_row;
        wire [1:0]  copy_slot  = own_event ? event_slot : age_slot;
        wire [15:0] copy_tick  = copy_slot[0] ? ticks_odd[{copy_row, copy_slot[1]}] : ticks_even[{copy_row, copy_slot[1]}];

        // AGEING
        // One slot per cycle without a push is read, and judged in the next
        // cycle unless that cycle pushes. The floor of the row is judged
        // with its first slot.
        reg         age_check = 1'b0;
        reg  [1:0]  age_check_row = 2'd0;
        reg  [1:0]  age_check_slot = 2'd0;
        reg  [5:0]  age_blocks = 6'd0;   // watermark and tick apart, in blocks of 1024 ticks
        reg  [5:0]  age_floor_blocks = 6'd0;

        // a copy of the watermark near the lane, a cycle late, which ageing allows
        reg         age_mark_valid = 1'b0;
        reg  [5:0]  age_mark = 6'd0;
        always @(posedge fit_clk) begin
            age_mark_valid <= snap_watermark_valid;
            age_mark       <= snap_watermark[15:10];
        end

        always @(posedge fit_clk) begin
            age_check        <= !own_event && age_mark_valid;
            age_check_row    <= age_row;
            age_check_slot   <= age_slot;
            age_blocks       <= age_mark - copy_tick[15:10];
            age_floor_blocks <= age_mark - row_floor[age_row][15:10];
        end

        // entries whose tick lies 1024 to 32767 ticks below the watermark are dropped
        wire        age_out   = age_check && !age_blocks[5] && age_blocks >= 6'd2;
        wire        floor_out = age_check && age_check_slot == 2'd0 && !age_floor_blocks[5] && age_floor_blocks >= 6'd2;

        always @(posedge fit_clk)
            if (own_event) begin
                if (event_slot[0]) begin
                    bank_odd[{event_row, event_slot[1]}]  <= peak_entry;
                    ticks_odd[{event_row, event_slot[1]}] <= peak_entry[31:16];
                end else begin
                    bank_even[{event_row, event_slot[1]}]  <= peak_entry;
                    ticks_even[{event_row, event_slot[1]}] <= peak_entry[31:16];
                end
            end

        integer r;
        always @(posedge fit_clk or posedge fit_rst)
            if (fit_rst) begin
                for (r = 0; r < 3; r = r + 1) begin
                    slot_next[r]  <= 2'd0;
                    slot_valid[r] <= 4'd0;
                    row_floor[r]  <= 17'd0;
                end
                age_row  <= 2'd0;
                age_slot <= 2'd0;
            end else if (own_event) begin
                slot_next[event_row]              <= event_slot + 2'd1;
                slot_valid[event_row][event_slot] <= 1'b1;
                if (slot_valid[event_row][event_slot])
                    row_floor[event_row] <= {1'b1, copy_tick};
            end else begin
                if (age_out)
                    slot_valid[age_check_row][age_check_slot] <= 1'b0;
                if (floor_out)
                    row_floor[age_check_row][16] <= 1'b0;
                age_slot <= age_slot + 2'd1;
                if (age_slot == 2'd3)
                    age_row <= age_row == 2'd2 ? 2'd0 : age_row + 2'd1;
            end

        // ROW SCAN
        // Phase 0 reads slots 0 and 1, phase 1 slots 2 and 3, and each read
        // is compared in the cycle after it. A result is complete at the end
        // of the cycle after phase 1, and a peak stored into the row during
        // either read voids it.
        reg         phase = 1'b0;
        reg         part_lost = 1'b0;
        reg         part_clean = 1'b0;
        reg  [31:0] scan_even = 32'd0;
        reg  [31:0] scan_odd = 32'd0;
        reg         scan_phase = 1'b0;   // slots 2 and 3 are in scan_even and scan_odd
        reg         scan_clean = 1'b0;

        // A candidate's first read is made in the cycle that captures it,
        // from the row at the head of the queue.
        wire [1:0]  read_row   = capture ? head_data[50:49] : row_local;
        wire        read_phase = capture ? 1'b0 : phase;
        wire        row_event  = own_event && event_row == row_local;

        always @(posedge fit_clk) begin
            scan_even  <= bank_even[{read_row, read_phase}];
            scan_odd   <= bank_odd[{read_row, read_phase}];
            scan_phase <= read_phase;
            scan_clean <= capture ? !(own_event && event_row == head_data[50:49]) : !row_event;
        end

        // The valid bits are taken when the entries are compared, a cycle
        // after the read. A peak stored in between voids the scan anyway.
        wire [3:0]  row_valid  = slot_valid[row_local];
        wire [1:0]  scan_valid = scan_phase ? row_valid[3:2] : row_valid[1:0];

        // Only the signs of these differences are used.
        /* verilator lint_off UNUSEDSIGNAL */
        wire [15:0] even_above  = scan_even[31:16] - window_low;
        wire [15:0] even_below  = window_high - scan_even[31:16];
        wire [15:0] odd_above   = scan_odd[31:16] - window_low;
        wire [15:0] odd_below   = window_high - scan_odd[31:16];
        /* verilator lint_on UNUSEDSIGNAL */
        wire [1:0]  remote_near = {scan_valid[1] && !odd_above[15] && !odd_below[15],
                                   scan_valid[0] && !even_above[15] && !even_below[15]};
        // A peak must be strictly greater than a neighbour of lower global
        // column, so a tie goes to the lower column: the left neighbour wins
        // ties against us, and we win ties against the right neighbour.
        wire [1:0]  remote_wins;
        if (RIGHT) begin : g_right
            assign remote_wins = {scan_odd[15:0] > energy, scan_even[15:0] > energy};
        end else begin : g_left
            assign remote_wins = {scan_odd[15:0] >= energy, scan_even[15:0] >= energy};
        end
        wire        scan_lost = |(remote_near & remote_wins);

        // RANGE POINTER
        reg  [5:0]  range_read = 6'd0;
        reg  [5:0]  range_ahead = 6'd0;  // range_write - range_read
        reg         lost = 1'b0;         // ranges were overwritten before this lane passed them
        reg  [15:0] lost_last = 16'd0;

        // The reference is the window start of a held candidate, otherwise
        // idle_low. It is registered from the next values of both, so the
        // comparisons below start from registers.
        reg  [15:0] range_ref = 16'd0;
        wire [15:0] window_low_in = head_data[48:33] - {14'd0, ws};
        wire        keep_held;

        always @(posedge fit_clk)
            range_ref <= capture ? window_low_in : keep_held ? window_low : idle_low;

        // The ring is read into a register for timing. After a step of the
        // pointer, or a write to the entry under it, the register is one
        // cycle old and the lane waits for it.
        reg  [31:0] range_head = 32'd0;
        reg         range_fresh = 1'b0;
        wire        range_live   = range_ahead != 6'd0;
        wire        range_over   = range_ahead > 6'd16;
        // Only the signs of these differences are used.
        /* verilator lint_off UNUSEDSIGNAL */
        wire [15:0] last_after   = range_head[15:0] - range_ref;
        wire [15:0] lost_after   = lost_last - range_ref;
        /* verilator lint_on UNUSEDSIGNAL */
        wire        range_passed = last_after[15];
        wire        range_step   = range_fresh && range_live && !range_over && range_passed;
        wire        lost_passed  = lost_after[15];

        // both outcomes of the step, from registers
        wire [5:0]  ahead_kept    = range_ahead + {5'd0, range_event};
        wire [5:0]  ahead_stepped = range_ahead - {5'd0, !range_event};

        always @(posedge fit_clk) begin
            range_head  <= ranges[range_read[3:0]];
            range_fresh <= !range_step && !range_over && !(range_event && range_write[3:0] == range_read[3:0]);
        end

        always @(posedge fit_clk or posedge fit_rst)
            if (fit_rst) begin
                range_read  <= 6'd0;
                range_ahead <= 6'd0;
                lost        <= 1'b0;
            end else begin
                if (range_over) begin
                    range_read  <= range_write - 6'd16;
                    range_ahead <= {5'b01000, range_event};
                    lost        <= 1'b1;
                end else if (range_step) begin
                    range_read  <= range_read + 6'd1;
                    range_ahead <= ahead_stepped;
                end else begin
                    range_ahead <= ahead_kept;
                end
                if (range_over)
                    lost_last <= snap_watermark;
                else if (lost_passed)
                    lost <= 1'b0;
            end

        // JUDGEMENT
        // The floor of the candidate's row and the watermark test are
        // registered a cycle ahead. A decision is judged only when no
        // candidate was captured and no peak was stored into the row in the
        // cycle before, so the window and the floor tick have not moved in
        // that cycle. Only the ageing can clear the floor then, and that is
        // predicted here.
        reg  [15:0] floor_tick = 16'd0;
        reg         floor_valid = 1'b0;
        reg         mark_reached = 1'b0;  // snap_watermark is valid and at or beyond t + Ws
        wire [16:0] floor_entry   = row_floor[row_local];
        /* verilator lint_off UNUSEDSIGNAL */
        wire [15:0] mark_after    = early_watermark - window_high;
        /* verilator lint_on UNUSEDSIGNAL */

        always @(posedge fit_clk) begin
            floor_tick   <= floor_entry[15:0];
            floor_valid  <= floor_entry[16] && !(!own_event && floor_out && age_check_row == row_local);
            mark_reached <= early_watermark_valid && !mark_after[15];
        end

        /* verilator lint_off UNUSEDSIGNAL */
        wire [15:0] first_before    = window_high - range_head[31:16];
        wire [15:0] floor_after     = floor_tick - window_low;
        wire [15:0] overdue         = now_low - limit;
        /* verilator lint_on UNUSEDSIGNAL */
        wire        range_settled   = !range_live || range_over || (range_fresh && !range_passed);
        wire        range_hit       = range_live && !range_over && !first_before[15] && !last_after[15];
        wire        lost_hit        = range_over || (lost && !lost_passed);
        wire        ready_next      = mark_reached && range_settled;

        // the onset moves the tick by less than 256 ticks either way
        wire [15:0] onset_wide  = {{7{onset[16]}}, onset[16:8]};
        wire [16:0] onset_sum   = {1'b0, tick} + {1'b0, onset_wide};
        wire [1:0]  onset_carry = {1'b0, onset_sum[16]} - {1'b0, onset[16]};   // -1, 0 or +1

        reg         s_decide = 1'b0;
        reg         s_ready = 1'b0;
        reg         s_down = 1'b0;
        reg         s_beaten = 1'b0;     // lost to a remote peak, never set without a neighbour
        reg         s_unknown = 1'b0;
        reg  [15:0] s_tick_low = 16'd0;
        reg  [1:0]  s_epoch = 2'd0;      // -2 to +1, upper tick against now_upper
        reg  [31:0] s_upper = 32'd0;
        reg         s_fallback = 1'b0;

        always @(posedge fit_clk) begin
            part_lost  <= scan_lost;
            part_clean <= scan_clean && !row_event;
            s_ready    <= ready_next;
            s_down     <= !snap_link_up;
            s_beaten   <= !no_neighbour && (part_lost || scan_lost);   // no_neighbour is the next neighbour_absent
            s_unknown  <= range_hit || lost_hit || (floor_valid && !floor_after[15]);
            s_tick_low <= onset_sum[15:0];
            s_epoch    <= onset_carry - {1'b0, now_bit ^ tick_upper};
            s_fallback <= fallback_fit || (snap_remote_fallback && !neighbour_absent);
            case (s_epoch)
                2'b00:   s_upper <= now_upper;
                2'b01:   s_upper <= upper_plus_one;
                2'b10:   s_upper <= upper_minus_two;
                default: s_upper <= upper_minus_one;
            endcase
        end

        // DECISION
        // The neighbour's verdict is final once its watermark has passed
        // t + Ws. A link that is down, a timeout and a full queue decide at
        // once with the flag, and a side without a neighbour decides at once
        // without it. Candidates leave in tick order.
        wire decide   = s_decide;
        wire by_time  = !neighbour_absent && !s_down && !s_ready;
        wire unknown_flag = !neighbour_absent && (s_down || by_time || s_unknown);
        wire is_cluster   = !s_beaten;
        // A cluster is released only into an empty output register, so the
        // capture of the next candidate never waits for clu_ready. A lane
        // releases at most one cluster in three cycles, so this costs time
        // only while the sorter holds the lane off.
        wire done     = decide && (!is_cluster || !clu_valid[gl]);
        wire emit     = decide && is_cluster && !clu_valid[gl];

        always @* take = !held || done;
        always @* capture = head_valid && take;
        assign keep_held = held && !done;

        // A decision is taken only in the cycle after a complete scan of the
        // held candidate, and whether it is taken is registered with the
        // results of that scan. A cycle that captures always has phase set
        // or no held candidate, so capture is left out of the test.
        reg         scanned = 1'b0;      // a whole scan of the held candidate has been read
        wire        judged_next = held && !phase && scanned && part_clean;

        always @(posedge fit_clk or posedge fit_rst)
            if (fit_rst) begin
                held     <= 1'b0;
                phase    <= 1'b0;
                scanned  <= 1'b0;
                s_decide <= 1'b0;
            end else begin
                phase    <= capture ? 1'b1 : !phase;
                scanned  <= !capture && held;
                s_decide <= judged_next && (neighbour_absent || !snap_link_up || ready_next || !overdue[15] || queue_full);
                if (capture)
                    held <= 1'b1;
                else if (done)
                    held <= 1'b0;
            end

        // The candidate registers are don't-care without a held candidate,
        // so part of them loads on take alone, which is one gate earlier and
        // shares out the fanout of capture.
        always @(posedge fit_clk)
            if (take)
                {limit, tick_upper, row_local, tick, energy, onset} <= head_data;

        always @(posedge fit_clk)
            if (capture) begin
                window_low  <= window_low_in;
                window_high <= head_data[48:33] + {14'd0, ws};
            end

        // CLUSTER
        always @(posedge fit_clk or posedge fit_rst)
            if (fit_rst)
                clu_valid[gl] <= 1'b0;
            else if (emit)
                clu_valid[gl] <= 1'b1;
            else if (clu_ready[gl])
                clu_valid[gl] <= 1'b0;

        // The cluster registers follow the candidate while no cluster is
        // presented, so their enable is the valid register itself.
        always @(posedge fit_clk)
            if (!clu_valid[gl]) begin
                clu_tick[48*gl +: 48]   <= {s_upper, s_tick_low};
                clu_fine[8*gl +: 8]     <= onset[7:0];
                clu_energy[16*gl +: 16] <= energy;
                clu_flags[4*gl +: 4]    <= {s_fallback, unknown_flag, 2'b00};
            end

        // counter events, a cycle late. A cluster is counted when the lane
        // input takes it, so one that a reset clears while it waits is not.
        reg  counted_timeout = 1'b0;
        reg  counted_flagged = 1'b0;
        reg  counted_cluster = 1'b0;

        always @(posedge fit_clk) begin
            counted_timeout <= done && by_time;
            counted_flagged <= emit && unknown_flag;
            counted_cluster <= clu_valid[gl] && clu_ready[gl];
        end

        assign lane_timeout[gl] = counted_timeout;
        assign lane_flagged[gl] = counted_flagged;
        assign lane_cluster[gl] = counted_cluster;
    end
endgenerate

// COUNTERS
// Scalers survive a reset of the domain.
function [2:0] ones;
    input [3:0] bits;
    ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
endfunction

reg [2:0] count_timeouts = 3'd0;
reg [2:0] count_flagged = 3'd0;
reg [2:0] count_clusters = 3'd0;

always @(posedge fit_clk) begin
    count_timeouts <= ones(lane_timeout);
    count_flagged  <= ones(lane_flagged);
    count_clusters <= ones(lane_cluster);
    timeouts <= timeouts + {29'd0, count_timeouts};
    flagged  <= flagged + {29'd0, count_flagged};
    clusters <= clusters + {29'd0, count_clusters};
end

endmodule
