// Reads the six sample link buffers in step by frame count and emits the aligned sample set.
module sample_aligner (
    input  wire         fit_clk,
    input  wire         fit_rst,
    input  wire [383:0] link_data,        // link l at [64l+63:64l], {live, restart, count, samples}
    input  wire [5:0]   link_empty,
    output wire [5:0]   link_pop,
    input  wire [5:0]   link_aligned,     // receiver lock, lane_clk domains
    input  wire [35:0]  link_level,       // link l at [6l+5:6l]: entries in its buffer, a clock late
    input  wire [47:0]  fit_tick,
    input  wire [47:0]  sob_tick,
    input  wire         sob_valid,
    input  wire [15:0]  cfg_latency,      // nominal link latency in ticks
    input  wire [7:0]   cfg_timeout,      // rounds a joined link may stay empty
    output reg          set_valid,
    output reg  [47:0]  set_tick,
    output reg  [5:0]   set_live,
    output reg          set_restart,
    output reg  [335:0] set_sample,
    output reg  [31:0]  count_dropped,
    output reg  [31:0]  count_tick_steps,
    output wire [5:0]   joined_links,
    output reg          all_aligned,      // every receiver locked, in fit_clk
    input  wire         lost_full,
    output wire         lost_write,
    output wire [47:0]  lost_record       // {count, burst-relative first lost tick}
);

// A round takes three cycles: heads are registered, compared, and then either
// one set is emitted or the heads that are behind are dropped. Links that
// have been read in step are joined. A link that locks again is joined when
// its head reaches the count of the others, and leaves once it has delivered
// the entries that its buffer held when its receiver lost lock, or when its
// buffer stays empty for cfg_timeout rounds. While its live head is
// behind the joined heads, the joined links wait for it, so a link of more
// latency than the joined ones can join. Counts are compared modulo 64
// within half a cycle, so links more than 31 frames apart are not ordered
// correctly.
//
// A restart head carries the restart flag of its receiver (count 0 out of
// order). When joined links restart while another joined link delivers live
// samples in order, the restarting links are at fault: their heads are
// dropped and they leave. When every joined live head restarts, the joined
// heads that do not restart leave instead.

wire [5:0] aligned_early;

sync_bit #(.WIDTH(6), .INIT(0)) u_aligned (
    .clk (fit_clk),
    .d   (link_aligned),
    .q   (aligned_early)
);

// The lock is used one clock after the synchronizer, so that the drop of an
// unlocked link can be registered in the compare cycle from the value that
// the decide cycle sees.
reg [5:0] aligned = 6'd0;

always @(posedge fit_clk)
    aligned <= aligned_early;

// The tick domain takes the six locks as one bit, so that no two of them
// can be seen there in different clocks.
initial all_aligned = 1'b0;

always @(posedge fit_clk)
    all_aligned <= &aligned;

// ROUND PHASE
// The phase is one-hot, so that each bit drives the enables of its cycle
// without a decode.
reg [2:0] phase = 3'b001;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        phase <= 3'b001;
    else
        phase <= {phase[1:0], phase[2]};

// REFERENCE TICK
// The tick and latency are combined every cycle and sampled once per round,
// with the heads, so the whole round uses one value.
reg [47:0] reference_now = 48'd0;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        reference_now <= 48'd0;
    else
        reference_now <= fit_tick - {32'd0, cfg_latency};

// BURST BASE
// A set tick is fixed by the base modulo 64, so only the low bits of the
// previous base are kept. The current base is kept whole to see when the
// reference tick reaches it.
reg [47:0] base_current  = 48'd0;
reg [5:0]  base_previous = 6'd0;
reg        current_real  = 1'b0;     // a burst base, not the one of power-up
reg        previous_real = 1'b0;
reg        use_current   = 1'b1;
reg        emit_restart;

// The bases survive a reset of fit_clk: they arrive only with a start of
// burst, and the first set after the reset is placed from them.
always @(posedge fit_clk)
    if (sob_valid) begin
        base_previous <= base_current[5:0];
        base_current  <= sob_tick;
        previous_real <= current_real;
        current_real  <= 1'b1;
    end

// Sets placed from their count take the new base once the restart has been
// emitted or the reference tick has reached the base. The second covers a
// restart frame lost while no link delivered, which would otherwise leave
// the whole burst on the count phase of the one before. A new base is
// compared from the cycle after it arrives, so for that one cycle sets are
// placed as if it had not arrived yet.
/* verilator lint_off UNUSEDSIGNAL */
wire [47:0] since_base   = reference_now - base_current;
/* verilator lint_on UNUSEDSIGNAL */
wire        base_reached = !since_base[47];

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        use_current <= 1'b1;
    else if (sob_valid)
        use_current <= 1'b0;
    else if (emit_restart || base_reached)
        use_current <= 1'b1;

// AXIS
reg [47:0] tick_expected = 48'd0;
reg        tick_known    = 1'b0;
reg [6:0]  idle_cycles   = 7'd0;

// BASE PAIRING
// A base is open from its arrival until the reference tick passes it by 32
// ticks, its decision point, and pairs with the restart of its own start of
// burst there at the latest. A restart right after count 63 is not flagged,
// so a base that nothing has paired by then corrects the run. A base that
// arrives after its decision point, such as the one taken after a return
// from the oscillator, stays open 64 ticks for a flagged restart only. The
// distance to the base is registered twice behind the 48-bit subtraction,
// so it is judged from the fourth cycle after the base arrives.
reg        base_open     = 1'b0;
reg        base_late     = 1'b0;    // arrived after its decision point
reg        base_held     = 1'b0;    // the waiting restart came while this base was open
reg  [2:0] base_new      = 3'd0;
reg  [7:0] base_age      = 8'd255;
reg        since_negative = 1'b1;
reg        since_far     = 1'b0;
reg        base_passed   = 1'b0;    // the reference tick is 32 or more past the base
wire       base_judged   = base_open && (base_new == 3'd0);
wire       base_decided  = base_judged && base_passed && !base_late;
wire       base_expired  = base_late && (base_age == 8'd191);
wire       base_taken;

always @(posedge fit_clk) begin
    since_negative <= since_base[47];
    since_far      <= since_base[46:5] != 42'd0;
    base_passed    <= !since_negative && since_far;
end

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        base_new <= 3'd0;
        base_age <= 8'd255;
    end else begin
        base_new <= sob_valid ? 3'b111 : {base_new[1:0], 1'b0};
        if (sob_valid)
            base_age <= 8'd0;
        else if (base_age != 8'd255)
            base_age <= base_age + 8'd1;
    end

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        base_open <= 1'b0;
        base_late <= 1'b0;
    end else begin
        if (sob_valid)
            base_open <= 1'b1;
        else if (base_taken || (base_decided && !tick_known) || base_expired)
            base_open <= 1'b0;
        if (base_new == 3'b100)
            base_late <= base_passed;
    end

// DRAINING
// A joined link whose receiver loses lock still holds entries that were
// written while it was locked, and those belong in their sets. The receiver
// writes nothing more until it locks again, at least LOCK_FRAMES frames
// later, so once the last entries written before the loss have crossed, the
// buffer level is the number of entries the link still has to deliver. The
// level is taken in a decide cycle at least 12 cycles after the loss was
// seen, from the value it had in the load cycle of that round, when no pop
// was pending, and the pop of the round is taken off. An entry written
// before the loss reaches the level within two lane clocks and three fit_clk
// cycles of the loss, and the loss reaches this register two to three
// fit_clk cycles after it, so 12 cycles leave more than 40 ns of margin.
// The link stays a member until that many entries have been popped, even if
// its receiver locks again meanwhile, and then leaves; entries written after
// a new lock are read as those of a link that is not joined. While it
// drains, a set does not wait for it: an empty buffer means that the link
// has nothing left for the set.
reg  [5:0] draining = 6'd0;     // joined, and its receiver has lost lock since it joined
reg  [5:0] counted  = 6'd0;     // the entries left have been taken from the level
reg  [5:0] holding  = 6'd0;     // counted, and entries are left
reg  [35:0] level_seen = 36'd0;
reg  [35:0] left      = 36'd0;  // link l at [6l+5:6l]: entries still to deliver
reg  [23:0] drain_age = 24'd0;  // link l at [4l+3:4l]: cycles since the loss was seen, to 15
reg  [5:0] joined   = 6'd0;     // membership, set in the decide cycle
reg  [5:0] pop      = 6'd0;     // pops of the decide cycle
wire [5:0] in_service;          // draining and still holding entries to deliver
wire [5:0] usable;              // a joined link is read from its buffer
integer k;

generate
    genvar d;
    for (d = 0; d < 6; d = d + 1) begin : g_drain
        assign in_service[d] = !counted[d] || holding[d];
        assign usable[d]     = draining[d] ? in_service[d] : aligned[d];
    end
endgenerate

always @(posedge fit_clk)
    if (phase[1])
        level_seen <= link_level;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        draining  <= 6'd0;
        counted   <= 6'd0;
        holding   <= 6'd0;
        left      <= 36'd0;
        drain_age <= 24'd0;
    end else
        for (k = 0; k < 6; k = k + 1)
            if (!joined[k]) begin
                draining[k]         <= 1'b0;
                counted[k]          <= 1'b0;
                holding[k]          <= 1'b0;
                left[6*k +: 6]      <= 6'd0;
                drain_age[4*k +: 4] <= 4'd0;
            end else begin
                if (!aligned_early[k])
                    draining[k] <= 1'b1;
                if (draining[k] && drain_age[4*k +: 4] != 4'd15)
                    drain_age[4*k +: 4] <= drain_age[4*k +: 4] + 4'd1;
                if (draining[k] && !counted[k] && drain_age[4*k +: 4] >= 4'd12 && phase[2]) begin
                    counted[k]     <= 1'b1;
                    left[6*k +: 6] <= level_seen[6*k +: 6] - {5'd0, pop[k]};
                    holding[k]     <= level_seen[6*k +: 6] != {5'd0, pop[k]};
                end else if (holding[k] && pop[k]) begin
                    left[6*k +: 6] <= left[6*k +: 6] - 6'd1;
                    holding[k]     <= left[6*k +: 6] != 6'd1;
                end
            end

// HEADS
reg [63:0] head [0:5];
reg [5:0]  available = 6'd0;
reg [5:0]  occupied  = 6'd0;
integer i;

always @(posedge fit_clk)
    if (phase[0])
        for (i = 0; i < 6; i = i + 1)
            head[i] <= link_data[64*i +: 64];

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        available <= 6'd0;
        occupied  <= 6'd0;
    end else if (phase[0]) begin
        available <= ~link_empty & usable;
        occupied  <= ~link_empty;
    end

// Membership does not change between the decide cycles, so the joined links
// that have a head, and whether every joined link that is not draining has
// one, are registered with the heads. The second is set in the compare cycle
// only.
reg  [5:0] member   = 6'd0;
reg        complete = 1'b0;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        member   <= 6'd0;
        complete <= 1'b0;
    end else begin
        if (phase[0])
            member <= member_next;
        complete <= phase[0] && (member_next != 6'd0) &&
                    ((joined & ~draining & (link_empty | ~usable)) == 6'd0);
    end

// COMPARE
reg  [5:0] reference_count;
reg        restart_live;                // a joined live head restarts
reg  [5:0] restart_flags;
reg  [5:0] restart_member;              // joined heads that restart
reg  [5:0] plain_member;                // joined live heads that do not
reg  [47:0] reference_tick = 48'd0;
reg  [41:0] reference_up   = 42'd0;
reg  [41:0] reference_down = 42'd0;
reg  [5:0]  set_low        = 6'd0;
reg         set_real       = 1'b0;

// The reference is the lowest joined link, leaving out draining links whose
// entries are not yet counted or all delivered, which may be empty. The base switches when any
// joined live head carries the restart. Both are used only in a round that
// emits a set, where every joined link has a head, so the reference link is
// chosen from the membership alone and its count is registered with the
// heads (PRE-COMPARE). A restart
// head has count 0, so a restart set is placed from count 0 even when the
// reference link is one that leaves.
// PRE-COMPARE
// A buffer's head is a register that changes only with a pop or while the
// buffer is empty, and the pops come in the decide cycle. So in the load
// cycle each head that is registered as occupied holds still, and the count
// comparisons are made from the buffer heads then and registered with the
// heads. Membership and the count that follows change only in the decide
// cycle, so they hold still in the load cycle too.
reg  [5:0] next_count = 6'd1;       // count that follows the last set
reg  [5:0] newer_pair [0:5];        // [a][b]: count b is 1 to 31 ahead of count a
reg  [5:0] same_pair  [0:5];        // [a][b]: counts a and b are equal
reg  [5:0] low_pair   [0:5];        // [a][b]: low five bits of counts a and b differ
reg  [5:0] follows_pre = 6'd0;      // count a is the count that follows
reg  [5:0] reference_pre = 6'd0;    // count of the reference link
reg  [5:0] reference_sum;
reg  [5:0] member_next;             // joined links that have a head
reg  [5:0] reference_links;         // links the reference is chosen from

// The reference is chosen from registers only, so that the buffers' empty
// flags do not reach the count multiplexer. A draining link is left out
// while it may be empty. With every joined link in that state the count
// reads 0, which matters only to a set placed from its count (a restart or
// a gap) in the few rounds after every link dropped at once.
always @* begin
    member_next     = joined & ~link_empty & usable;
    reference_links = joined & ~(draining & ~holding);
    reference_sum   = 6'd0;
    for (i = 0; i < 6; i = i + 1)
        if ((reference_links & (~reference_links + 6'd1)) == (6'd1 << i))
            reference_sum = link_data[64*i+56 +: 6];
end

genvar a, b;
generate
    for (a = 0; a < 6; a = a + 1) begin : g_pre_row
        for (b = 0; b < 6; b = b + 1) begin : g_pre_column
            wire [5:0] count_a = link_data[64*a+56 +: 6];
            wire [5:0] count_b = link_data[64*b+56 +: 6];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [5:0] difference = count_b - count_a;
            /* verilator lint_on UNUSEDSIGNAL */
            always @(posedge fit_clk)
                if (phase[0]) begin
                    same_pair[a][b]  <= count_b == count_a;
                    newer_pair[a][b] <= count_b != count_a && !difference[5];
                    low_pair[a][b]   <= count_b[4:0] != count_a[4:0];
                end
        end
        always @(posedge fit_clk)
            if (phase[0])
                follows_pre[a] <= link_data[64*a+56 +: 6] == next_count;
    end
endgenerate

always @(posedge fit_clk)
    if (phase[0])
        reference_pre <= reference_sum;

// HEAD FLAGS
// The restart and live flags are combined with the membership in the load
// cycle too, into small registers of their own. The compare cycle then
// starts from them rather than from the head registers, which the placer
// keeps by the fit engines that take the samples.
reg  [5:0] restart_member_pre = 6'd0;   // joined heads that restart
reg  [5:0] plain_member_pre   = 6'd0;   // joined live heads that do not
reg  [5:0] steady_member_pre  = 6'd0;   // joined heads that do not restart
reg  [5:0] restart_live_pre   = 6'd0;   // joined links whose live head restarts
reg  [5:0] compared_pre       = 6'd0;   // members whose count is compared
reg  [5:0] restart_next;
reg  [5:0] live_next;
reg        tick_known_next;

always @* begin
    for (i = 0; i < 6; i = i + 1) begin
        restart_next[i] = link_data[64*i+62];
        live_next[i]    = link_data[64*i+63];
    end
    tick_known_next = (idle_cycles == 7'd120) ? 1'b0 : (set_valid || tick_known);
end

always @(posedge fit_clk)
    if (phase[0]) begin
        restart_member_pre <= member_next & restart_next;
        plain_member_pre   <= member_next & live_next & ~restart_next;
        steady_member_pre  <= member_next & ~restart_next;
        restart_live_pre   <= member_next & live_next & restart_next;
        compared_pre       <= member_next & ~(restart_next & {6{tick_known_next}});
    end

always @* begin
    reference_count = reference_pre;
    restart_live    = restart_live_pre != 6'd0;
    restart_member  = restart_member_pre;
    plain_member    = plain_member_pre;
    for (i = 0; i < 6; i = i + 1)
        restart_flags[i] = head[i][62];
end

// RESTART FAULTS
wire       any_restart   = (restart_member != 6'd0);
wire       fault_restart = any_restart && (plain_member != 6'd0);
wire [5:0] excluded_now  = fault_restart ? restart_member :
                           any_restart   ? steady_member_pre : 6'd0;

// Each head is compared with every joined head in the compare cycle, and the
// decision is prepared there too, so the decide cycle starts from registers
// and the emit strobe that enables the set is a register itself.
wire [5:0] behind_now;              // head is older than some joined head
wire [5:0] same_now;                // head has the count of some joined head
reg  [5:0] drop_ready    = 6'd0;    // links dropped in the decide cycle unless taken
reg  [5:0] take_ready    = 6'd0;    // links taken if the set is emitted
reg  [5:0] live_ready    = 6'd0;    // taken links with live samples
reg        emit          = 1'b0;

generate
    for (a = 0; a < 6; a = a + 1) begin : g_row
        wire [5:0] older;
        wire [5:0] equal;
        for (b = 0; b < 6; b = b + 1) begin : g_column
            assign older[b] = steady_member_pre[b] && newer_pair[a][b];
            assign equal[b] = member[b] && same_pair[a][b];
        end
        assign behind_now[a] = |older;
        assign same_now[a]   = |equal;
    end
endgenerate

// No joined head is older than another exactly when every two joined heads
// agree in the low five bits of the count (equal, or half a cycle apart),
// which needs no subtraction. Once the axis is known, restart heads, which
// all have count 0, are left out, so the others can be emitted without the
// links that restart alone. Without a known axis that set would be placed
// from the count of the restarting link, so the round only drops it.
reg [5:0] compared;
reg [5:0] ordered;
integer j;

always @* begin
    compared = compared_pre;
    ordered  = 6'b111111;
    for (i = 0; i < 6; i = i + 1)
        for (j = i + 1; j < 6; j = j + 1)
            if (compared[i] && compared[j] && low_pair[i][j])
                ordered[i] = 1'b0;
end

reg  stall = 1'b0;                  // a late link is catching up
wire emit_next = complete && (&ordered) && !stall;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        emit <= 1'b0;
    else
        emit <= emit_next;

// A copy of emit without reset enables the sample register, which keeps the
// fanout of emit down. The two differ only before the first clock of a
// reset, while the sample register is already held.
reg emit_sample = 1'b0;

always @(posedge fit_clk)
    emit_sample <= emit_next;

reg [5:0] live_heads;

always @* begin
    for (i = 0; i < 6; i = i + 1)
        live_heads[i] = head[i][63];
end

wire [5:0] take_ready_next = member | (available & same_now);
wire [5:0] drop_ready_next = (available & behind_now & ~restart_member) | (occupied & ~aligned_early & ~joined);

always @(posedge fit_clk)
    if (phase[1]) begin
        take_ready <= take_ready_next;
        live_ready <= take_ready_next & live_heads;
    end

// Links that leave in this round, valid in the decide cycle only. Their
// heads are dropped with the decision.
reg [5:0] excluded = 6'd0;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        drop_ready <= 6'd0;
        excluded   <= 6'd0;
    end else begin
        drop_ready <= phase[1] ? drop_ready_next : 6'd0;
        excluded   <= phase[1] ? excluded_now : 6'd0;
    end

reg [5:0] restart_heads;

always @* begin
    for (i = 0; i < 6; i = i + 1)
        restart_heads[i] = live_ready[i] && !excluded[i] && head[i][62];
end

// LATE LINKS
// A link that is not joined and whose live head is dropped as behind the
// joined heads holds the next round's set back, up to 31 rounds in a row:
// each held round brings it one count nearer, and 31 cover every skew that
// the 32-entry buffers hold. The hold is taken from the registered drops in
// the decide cycle, so it acts one round late and costs a round of latency
// beyond the skew.
wire [5:0] late        = drop_ready & available & ~joined & live_heads & ~restart_flags;
reg  [4:0] late_rounds = 5'd0;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        stall       <= 1'b0;
        late_rounds <= 5'd0;
    end else if (phase[2]) begin
        stall       <= (late != 6'd0) && (late_rounds != 5'd31);
        late_rounds <= (late == 6'd0) ? 5'd0 : late_rounds + {4'd0, late_rounds != 5'd31};
    end

// The set tick is congruent to count + base modulo 64, so its low bits are
// that sum. The high bits are those of the reference, one up or one down,
// chosen in the decide cycle from the sign and borrow of the offset.
always @(posedge fit_clk)
    if (phase[0])
        reference_tick <= reference_now;

// Once the axis is known, a set whose count follows the last one is simply
// the next tick. A flagged restart is placed from an open base, and
// otherwise goes on with the run until a base corrects it (RESTART
// CORRECTION).
reg       round_restart     = 1'b0;     // a joined live head restarts the count
reg       restart_continues = 1'b0;
reg       count_continues   = 1'b0;
reg       continued         = 1'b0;     // the set on the output went on from the last one
reg [5:0] set_links         = 6'd0;     // links that delivered an entry to the set on the output,
                                        // other than a placeholder of a draining link
reg       on_axis           = 1'b0;     // the set on the output is placed from a burst base
reg       axis_before       = 1'b0;     // so was the set before it
reg [5:0] set_count         = 6'd0;     // count of the set on the output
reg       shifted           = 1'b0;     // the set on the output carried a correction

// Both candidate sums are formed before the base is chosen, and the count
// that follows is compared on every joined head that does not restart.
// Whether the run goes on is registered in its two cases and chosen in the
// decide cycle.
wire       base_chosen   = restart_live || use_current;
wire [5:0] low_current   = reference_count + base_current[5:0];
wire [5:0] low_previous  = reference_count + base_previous;
wire [5:0] count_follows;

generate
    for (a = 0; a < 6; a = a + 1) begin : g_follow
        assign count_follows[a] = steady_member_pre[a] && follows_pre[a];
    end
endgenerate

// A flagged restart is not placed from an open base once the run has passed
// a count 0 of its own at or after the base minus 32 ticks. That count 0 may
// have been the base's restart right after count 63, and the flagged one then
// belongs to the next start of burst, so the run goes on and it waits.
reg  [7:0] wrap_reference = 8'd0;       // low reference tick of the run's last plain count 0
reg        wrap_seen      = 1'b0;
/* verilator lint_off UNUSEDSIGNAL */
wire [7:0] wrap_distance  = wrap_reference - base_current[7:0];
/* verilator lint_on UNUSEDSIGNAL */
wire       wrap_near      = wrap_seen && (!wrap_distance[7] || wrap_distance[7:5] == 3'b111);

// A base that arrives after the placement was chosen in the compare cycle
// is not the one the restart was placed from, so it stays open.
reg choice_stale = 1'b0;

always @(posedge fit_clk)
    if (phase[1])
        choice_stale <= sob_valid;
    else if (sob_valid)
        choice_stale <= 1'b1;

always @(posedge fit_clk)
    if (phase[1]) begin
        set_low           <= restart_live ? base_current[5:0] : use_current ? low_current : low_previous;
        set_real          <= base_chosen ? current_real : previous_real;
        round_restart     <= restart_live && (plain_member == 6'd0);
        restart_continues <= tick_known && !(base_open && !wrap_near);
        count_continues   <= tick_known && (count_follows != 6'd0);
        reference_up      <= reference_tick[47:6] + 1'b1;
        reference_down    <= reference_tick[47:6] - 1'b1;
    end

/* verilator lint_off UNUSEDSIGNAL */
wire [6:0]  offset_difference = {1'b0, set_low} - {1'b0, reference_tick[5:0]};
/* verilator lint_on UNUSEDSIGNAL */
wire        offset_borrow     = offset_difference[6];
wire        offset_negative   = offset_difference[5];
wire [41:0] set_high          = (!offset_negative && offset_borrow) ? reference_up :
                                (offset_negative && !offset_borrow) ? reference_down :
                                                                      reference_tick[47:6];

// DECIDE
wire continue_run = round_restart ? restart_continues : count_continues;

wire [5:0] take = emit ? (take_ready & ~excluded) : 6'd0;
reg  [5:0] dropped = 6'd0;
reg  [2:0] drops;

always @* begin
    drops = 3'd0;
    for (i = 0; i < 6; i = i + 1)
        drops = drops + {2'b00, dropped[i]};

    emit_restart = emit && (restart_heads != 6'd0);
end

// The drops are taken from the pop registers, which equal
// take | drop_ready | excluded in every clock (checked below), so each pop
// register also has a load by the aligner and is placed between the
// aligner and its buffer rather than at the buffer, away from the compare
// logic that sets it.
always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        dropped <= 6'd0;
    else
        dropped <= pop & ~take;

// The pops travel to the six link buffers at both edges of the device, so
// they leave from registers of their own. Emit, take_ready, drop_ready and
// excluded are all registered in the compare cycle, and emit, drop_ready and
// excluded are zero in the other cycles, so the pops are registered there
// from the same next values and equal take | drop_ready | excluded in every
// clock.

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        pop <= 6'd0;
    else if (phase[1])
        pop <= (emit_next ? (take_ready_next & ~excluded_now) : 6'd0) | drop_ready_next | excluded_now;
    else
        pop <= 6'd0;

assign link_pop     = pop;

`ifndef SYNTHESIS
// The flags registered in the load cycle must equal their terms formed from
// the head registers in the compare cycle, where they are used.
reg [5:0] head_restart, head_live;

always @* begin
    for (i = 0; i < 6; i = i + 1) begin
        head_restart[i] = head[i][62];
        head_live[i]    = head[i][63];
    end
end

always @(posedge fit_clk)
    if (!fit_rst && phase[1] && (restart_member_pre != (member & head_restart) ||
                                 plain_member_pre != (member & head_live & ~head_restart) ||
                                 steady_member_pre != (member & ~head_restart) ||
                                 restart_live_pre != (member & head_live & head_restart) ||
                                 compared_pre != (member & ~(head_restart & {6{tick_known}}))))
        $error("%m: load-cycle flags %b %b %b %b %b differ from the heads %b %b, members %b, joined %b",
               restart_member_pre, plain_member_pre, steady_member_pre, restart_live_pre, compared_pre,
               head_restart, head_live, member, joined);

always @(posedge fit_clk)
    if (!fit_rst && pop != (take | drop_ready | excluded))
        $error("%m: registered pops %b differ from the decision %b", pop, take | drop_ready | excluded);
`endif
assign joined_links = joined;

// MEMBERSHIP
reg [7:0] waited [0:5];

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        joined <= 6'd0;
        for (i = 0; i < 6; i = i + 1)
            waited[i] <= 8'd0;
    end else if (phase[2]) begin
        if (joined == 6'd0) begin
            joined <= available;
        end else begin
            joined <= (joined | take) & usable & ~excluded;
            for (i = 0; i < 6; i = i + 1)
                if (joined[i] && !available[i]) begin
                    waited[i] <= waited[i] + 1'b1;
                    if (waited[i] + 1'b1 >= cfg_timeout) begin
                        joined[i] <= 1'b0;
                        waited[i] <= 8'd0;
                    end
                end else begin
                    waited[i] <= 8'd0;
                end
        end
    end

// RESTART CORRECTION
// Every set of a run has a tick congruent to its count plus one offset, and
// after a start of burst that offset must be its base. A restart that went
// on with the run waits 64 ticks for a base. A base that arrives after it
// corrects it at once, and an open base that arrived before it does so at its
// decision point, where a base that paired nothing corrects the run too.
// When the next base arrives while a restart waits for the open one, the
// restart is paired with whichever of the two moves the axis less.
reg        restart_waiting = 1'b0;
reg [7:0]  restart_age     = 8'd0;
reg        previous_held   = 1'b0;      // the waiting restart was held for the base before
wire [5:0] run_offset      = set_tick[5:0] - set_count;

// The corrections are registered twice, so a correction is applied only in a
// cycle whose output has not changed for two clocks.
reg  [5:0] correction_current  = 6'd0;
reg  [5:0] correction_previous = 6'd0;
reg        previous_nearer     = 1'b0;
reg        output_before       = 1'b0;
wire [5:0] size_current  = correction_current[5]  ? 6'd0 - correction_current  : correction_current;
wire [5:0] size_previous = correction_previous[5] ? 6'd0 - correction_previous : correction_previous;
wire       output_quiet  = !set_valid && !output_before;

always @(posedge fit_clk) begin
    correction_current  <= base_current[5:0] - run_offset;
    correction_previous <= base_previous - run_offset;
    previous_nearer     <= size_previous < size_current;
    output_before       <= set_valid;
end

wire       pair_previous    = previous_held && previous_nearer;
wire [5:0] correction       = pair_previous ? correction_previous : correction_current;
wire       apply_correction = base_judged && tick_known && output_quiet &&
                              ((restart_waiting && (!base_held || base_passed)) || base_decided);

assign base_taken = (apply_correction && !pair_previous) ||
                    (set_valid && set_restart && !continued && !choice_stale);

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        restart_waiting <= 1'b0;
        restart_age     <= 8'd0;
    end else if (set_valid && set_restart && continued) begin
        restart_waiting <= 1'b1;
        restart_age     <= 8'd0;
    end else if (apply_correction || restart_age == 8'd191) begin
        restart_waiting <= 1'b0;
    end else if (restart_waiting)
        restart_age <= restart_age + 8'd1;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        base_held     <= 1'b0;
        previous_held <= 1'b0;
    end else if (sob_valid) begin
        base_held     <= 1'b0;
        previous_held <= base_held && restart_waiting && base_open;
    end else begin
        if (set_valid && set_restart && continued)
            base_held <= base_open && !choice_stale;
        if (apply_correction || !restart_waiting)
            previous_held <= 1'b0;
    end

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        wrap_reference <= 8'd0;
        wrap_seen      <= 1'b0;
    end else if (set_valid && set_count == 6'd0 && !set_restart) begin
        wrap_reference <= reference_tick[7:0];
        wrap_seen      <= 1'b1;
    end

// A correction waits until a set is emitted with it, so it cannot be
// overwritten by a set that was emitted in the clock it arrived.
// The shift is held at zero while no correction waits, so the expected tick
// is added to a register without a select.
reg        pending_valid = 1'b0;
reg [5:0]  shift_applied = 6'd0;
reg        pending_used  = 1'b0;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        pending_valid <= 1'b0;
        shift_applied <= 6'd0;
        pending_used  <= 1'b0;
    end else begin
        pending_used <= emit && pending_valid;
        if (apply_correction) begin
            pending_valid <= 1'b1;
            shift_applied <= correction;
        end else if (set_valid && pending_used) begin
            pending_valid <= 1'b0;
            shift_applied <= 6'd0;
        end
    end

// The corrected tick is the expected one moved by at most 32, so its high
// bits are those of the expected tick, one up or one down. Both neighbours
// are registered a clock after the expected tick changes, which is still
// ahead of the next emit.
reg [41:0] expected_up   = 42'd0;
reg [41:0] expected_down = 42'd0;

always @(posedge fit_clk) begin
    expected_up   <= tick_expected[47:6] + 1'b1;
    expected_down <= tick_expected[47:6] - 1'b1;
end

wire [6:0]  expected_sum   = {1'b0, tick_expected[5:0]} + {1'b0, shift_applied};
wire        shift_negative = shift_applied[5];
wire [41:0] expected_high  = (expected_sum[6] && !shift_negative) ? expected_up :
                             (!expected_sum[6] && shift_negative) ? expected_down :
                                                                    tick_expected[47:6];
wire [47:0] expected_corrected = {expected_high, expected_sum[5:0]};

// OUTPUT
always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        set_valid   <= 1'b0;
        set_tick    <= 48'd0;
        set_live    <= 6'd0;
        set_restart <= 1'b0;
        next_count  <= 6'd1;
        set_count   <= 6'd0;
        shifted     <= 1'b0;
        continued   <= 1'b0;
        set_links   <= 6'd0;
        on_axis     <= 1'b0;
        axis_before <= 1'b0;
    end else begin
        set_valid <= emit;
        if (emit) begin
            next_count  <= round_restart ? 6'd1 :
                           continue_run  ? next_count + 6'd1 : reference_count + 6'd1;
            set_count   <= round_restart ? 6'd0 :
                           continue_run  ? next_count : reference_count;
            continued   <= continue_run;
            shifted     <= continue_run && pending_valid;
            on_axis     <= continue_run ? (on_axis || pending_valid) : set_real;
            axis_before <= on_axis;
            set_links   <= take_ready & ~excluded & (live_ready | ~draining);
            set_tick    <= continue_run ? expected_corrected : {set_high, set_low};
            set_restart <= (restart_heads != 6'd0);
            set_live    <= live_ready & ~excluded;
        end
    end

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        set_sample <= 336'd0;
    else if (emit_sample)
        for (i = 0; i < 6; i = i + 1)
            set_sample[56*i +: 56] <= (live_ready[i] && !excluded[i]) ? head[i][55:0] : 56'd0;

// COUNTERS
// A tick step is compared in three parts and counted a clock later.
reg        tick_checked  = 1'b0;
reg [2:0]  tick_differs  = 3'd0;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        tick_expected <= 48'd0;
        tick_known    <= 1'b0;
        tick_checked  <= 1'b0;
        idle_cycles   <= 7'd0;
    end else begin
        tick_checked <= 1'b0;
        if (set_valid) begin
            tick_expected <= set_tick + 1'b1;
            tick_known    <= 1'b1;
            tick_checked  <= tick_known;
            idle_cycles   <= 7'd0;
        end else if (idle_cycles != 7'd127)
            idle_cycles <= idle_cycles + 7'd1;
        // After more than 40 ticks without a set a following count could be
        // a lap of 64 away, so the next set is placed from the base again.
        if (idle_cycles == 7'd120)
            tick_known <= 1'b0;
    end

always @(posedge fit_clk)
    if (set_valid)
        for (i = 0; i < 3; i = i + 1)
            tick_differs[i] <= set_tick[16*i +: 16] != tick_expected[16*i +: 16];

// Counters keep their values through a reset of the domain.
reg [2:0] drops_held = 3'd0;
reg       tick_step  = 1'b0;

always @(posedge fit_clk) begin
    drops_held <= drops;
    tick_step  <= tick_checked && (tick_differs != 3'd0);
end

initial begin
    count_dropped    = 32'd0;
    count_tick_steps = 32'd0;
end

always @(posedge fit_clk) begin
    count_dropped <= count_dropped + {29'd0, drops_held};
    if (tick_step)
        count_tick_steps <= count_tick_steps + 1'b1;
end

// LOST TICKS
// A set that ran on from the last one follows no gap unless it carried a
// correction. Any other set, a restart placed from the new base too, follows
// the ticks between the last set and its own. The one exception is the step
// from the senders' own count to the first burst base, which is no loss.
sample_loss u_loss (
    .fit_clk      (fit_clk),
    .fit_rst      (fit_rst),
    .set_valid    (set_valid),
    .set_links    (set_links),
    .set_placed   ((!continued || shifted) && (axis_before || !on_axis)),
    .set_tick     (set_tick),
    .set_expected (tick_expected),
    .sob_tick     (sob_tick),
    .sob_valid    (sob_valid),
    .record_full  (lost_full),
    .record_write (lost_write),
    .record_data  (lost_record)
);

endmodule
