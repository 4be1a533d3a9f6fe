// Lost sample frame records of the aligner against the rules for watched links, gaps, timing and bursts.
`timescale 1ps/1ps
module tb_sample_loss;

localparam integer LAG      = 3;       // sample tick t enters the buffers when the free-running tick is t + LAG
localparam integer TIMEOUT  = 8;       // rounds a joined link may stay empty
localparam integer MIN_AGE  = 1024;
localparam integer MAX_AGE  = 4095;
localparam integer SLACK    = 16;      // cycles allowed from a record falling due to its write
localparam integer AXIS     = 5;       // senders' count lags the board's axis before the first start of burst
localparam integer RELOCK   = 20;      // ticks from a drop to the next lock: 4 settle frames and 16 clean frames

integer passed = 0, failed = 0;
longint cycle = 0;
string  case_name = "power-up";

task automatic note(input bit ok, input string what);
    if (ok) passed = passed + 1;
    else begin
        failed = failed + 1;
        if (failed <= 40) $display("FAIL %0s: %0s (cycle %0d)", case_name, what, cycle);
    end
endtask

reg fit_clk = 1'b0;
always #4158 fit_clk = ~fit_clk;

reg          fit_rst = 1'b1;
reg  [383:0] link_data = '0;
reg  [5:0]   link_empty = 6'h3F;
wire [5:0]   link_pop;
reg  [5:0]   link_aligned = 6'h00;
reg  [35:0]  link_level = '0;        // entries in each buffer, as the receivers report them
reg  [47:0]  fit_tick = 48'h00A0_FFFE_F000;
reg  [47:0]  sob_tick = '0;
reg          sob_valid = 1'b0;
reg          lost_full = 1'b0;

wire         set_valid, set_restart, lost_write;
wire [47:0]  set_tick, lost_record;
wire [5:0]   set_live, joined_links;
wire [335:0] set_sample;
wire [31:0]  count_dropped, count_tick_steps;

sample_aligner dut (
    .fit_clk(fit_clk), .fit_rst(fit_rst),
    .link_data(link_data), .link_empty(link_empty), .link_pop(link_pop), .link_aligned(link_aligned),
    .link_level(link_level),
    .fit_tick(fit_tick), .sob_tick(sob_tick), .sob_valid(sob_valid),
    .cfg_latency(16'(LAG)), .cfg_timeout(8'(TIMEOUT)),
    .set_valid(set_valid), .set_tick(set_tick), .set_live(set_live), .set_restart(set_restart),
    .set_sample(set_sample), .count_dropped(count_dropped), .count_tick_steps(count_tick_steps),
    .joined_links(joined_links), .lost_full(lost_full), .lost_write(lost_write), .lost_record(lost_record));

// SENDERS AND LINK BUFFERS
// Every entry carries its sample tick in the samples, so a set can be traced
// back to the entries that made it. The buffers are rings, because Verilator
// mis-indexes an array of queues inside a loop.
longint    ring_tick [6][0:1023];
logic [63:0] ring_word [6][0:1023];
integer    ring_head [6] = '{0, 0, 0, 0, 0, 0};
integer    ring_tail [6] = '{0, 0, 0, 0, 0, 0};
bit [5:0]  plan [longint];            // links whose entry for a sample tick entered a buffer
reg [5:0]  deliver = 6'h00;
reg [5:0]  placeholder = 6'h00;
integer    slower [6] = '{0, 0, 0, 0, 0, 0};   // ticks a link's entries arrive after those of the fastest
longint    sender_sob [$] = '{AXIS};   // senders' starts of burst on the board's axis
longint    board_sob [$];              // starts of burst still to reach the aligner
longint    first_burst = 64'h7FFF_FFFF_FFFF_FFFF;
longint    base_current = 0, base_previous = 0;

function automatic longint sender_base(input longint t);
    sender_base = sender_sob[0];
    foreach (sender_sob[i]) if (sender_sob[i] <= t) sender_base = sender_sob[i];
endfunction

function automatic logic [5:0] count_of(input longint t);
    return 6'(t - sender_base(t));
endfunction

function automatic logic restart_of(input longint t);
    return t == sender_base(t) && count_of(t - 1) != 6'd63;
endfunction

function automatic longint board_tick_of(input longint t);
    return t < first_burst ? t - AXIS : t;
endfunction

function automatic longint relative(input longint tick);
    return (tick - (tick >= base_current ? base_current : base_previous)) & 64'hFFFF_FFFF;
endfunction

function automatic integer level(input integer l);
    return ring_tail[l] - ring_head[l];
endfunction

task automatic push(input longint newest);
    longint t;
    for (int l = 0; l < 6; l++)
        if (deliver[l] && !fit_rst) begin
            t = newest - slower[l];
            if (level(l) >= 1024) note(1'b0, "bench buffer overflow");
            ring_tick[l][ring_tail[l] % 1024] = t;
            ring_word[l][ring_tail[l] % 1024] = placeholder[l] ? {1'b0, 1'b0, count_of(t), 56'd0} :
                                      {1'b1, restart_of(t), count_of(t), 5'(l), 3'd0, 48'(t)};
            ring_tail[l] = ring_tail[l] + 1;
            if (!plan.exists(t)) plan[t] = 6'd0;
            plan[t] = plan[t] | 6'(1 << l);
        end
endtask

function automatic void present();
    for (int l = 0; l < 6; l++) begin
        link_empty[l] = level(l) == 0;
        link_data[64*l +: 64] = link_empty[l] ? 64'd0 : ring_word[l][ring_head[l] % 1024];
    end
endfunction

// The receivers report their level a clock late.
reg [35:0] level_now = '0;

always @(posedge fit_clk) begin
    #3;
    link_level = level_now;
    for (int l = 0; l < 6; l++) level_now[6*l +: 6] = level(l) > 63 ? 6'd63 : 6'(level(l));
end

// A link that drops its alignment keeps the entries in its buffer, and they
// reach their sets; the placeholders among them are lost ticks.
integer drain_left [6] = '{0, 0, 0, 0, 0, 0};

// Entries still in a buffer when it is reset never reach a set. The most
// entries of one link are returned.
function automatic integer discard(input logic [5:0] mask);
    integer most = 0;
    for (int l = 0; l < 6; l++)
        if (mask[l]) begin
            for (int i = ring_head[l]; i < ring_tail[l]; i++)
                plan[ring_tick[l][i % 1024]] = plan[ring_tick[l][i % 1024]] & ~6'(1 << l);
            if (level(l) > most) most = level(l);
            ring_head[l] = ring_tail[l];
            drain_left[l] = 0;
        end
    present();
    return most;
endfunction

// EXPECTED RECORDS
typedef struct { longint cycle; longint first; longint lost; } loss_t;
typedef struct { longint count; longint tick; } record_t;
loss_t   losses [$];                  // lost ticks not yet in a written record, per set
record_t got [$];
reg [5:0] watched = 6'd0;
bit      have_previous = 0;
longint  previous_sample = 0, previous_tick = 0;
bit      latest_whole = 1;
longint  last_whole = -1;
longint  due_at = -1;
longint  released = 0;                // first cycle after the record FIFO was last full
bit      overdue_noted = 0;

// Per case
integer  sets = 0, misplaced = 0, misdelivered = 0, skipped = 0, aligner_drops = 0, anonymous = 0;

// Pops at one edge belong to the set presented in the next cycle.
bit      popped [6];
longint  popped_tick [6];
bit      popped_lost [6];             // a placeholder that the link held when it dropped

task automatic check_record();
    longint count, tick, opened, sum;
    integer first_needed, found;
    count = lost_record[47:32];
    tick  = lost_record[31:0];
    got.push_back('{count, tick});
    note(!lost_full, "record written while its FIFO is full");
    if (losses.size() == 0) begin
        note(1'b0, $sformatf("record (%0d ticks from %0d) with no lost tick pending", count, tick));
        return;
    end
    opened = losses[0].cycle;

    // The record holds the losses of every set well before the write and
    // none after it; the sets just before the write may go either way.
    first_needed = 0;
    while (first_needed < losses.size() && losses[first_needed].cycle <= cycle - SLACK)
        first_needed = first_needed + 1;
    sum = 0;
    found = 0;
    for (int k = 1; k <= losses.size(); k++) begin
        if (losses[k - 1].cycle >= cycle) break;
        sum = sum + losses[k - 1].lost;
        if (sum > 65535) sum = 65535;
        if (k >= first_needed && sum == count) begin
            found = k;
            break;
        end
    end
    note(found != 0, $sformatf("record count %0d is the lost ticks of the sets before it (first set %0d cycles before)",
                               count, cycle - opened));
    note(tick == relative(losses[0].first), $sformatf("record tick %0d, expected %0d (free-running %0h)",
                                                    tick, relative(losses[0].first), losses[0].first));
    note(cycle - opened >= MIN_AGE, $sformatf("record sent %0d cycles after it opened", cycle - opened));
    note(cycle - opened >= MAX_AGE || last_whole > opened,
         $sformatf("record sent %0d cycles after it opened while a watched link is still out", cycle - opened));
    if (found == 0) found = first_needed;
    repeat (found) void'(losses.pop_front());
    due_at = -1;
    overdue_noted = 0;
endtask

task automatic observe();
    longint t, mask, gap;
    bit     missing, live_found;
    logic [5:0] delivered, drained_placeholders;

    if (fit_rst) begin
        losses.delete();
        watched = 6'd0;
        have_previous = 0;
        latest_whole = 1;
        due_at = -1;
        overdue_noted = 0;
        for (int l = 0; l < 6; l++) popped[l] = 0;
        return;
    end

    if (lost_write) check_record();

    delivered = 6'd0;
    drained_placeholders = 6'd0;
    if (set_valid) begin
        live_found = 0;
        t = 0;
        for (int l = 0; l < 6; l++)
            if (set_live[l] && !live_found) begin
                t = set_sample[56*l +: 48];
                live_found = 1;
            end
        if (!live_found) begin
            anonymous = anonymous + 1;
            t = previous_sample + 1;
        end
        sets = sets + 1;
        for (int l = 0; l < 6; l++)
            if (popped[l] && popped_tick[l] == t) begin
                delivered[l] = 1'b1;
                drained_placeholders[l] = popped_lost[l];
            end else if (popped[l]) aligner_drops = aligner_drops + 1;

        if (set_tick != 48'(board_tick_of(t))) begin
            misplaced = misplaced + 1;
            if (misplaced <= 3)
                $display("  %0s: set of sample tick %0h placed at %0h, expected %0h", case_name, t, set_tick,
                         48'(board_tick_of(t)));
        end
        mask = plan.exists(t) ? plan[t] : 0;
        if (delivered != 6'(mask)) begin
            misdelivered = misdelivered + 1;
            if (misdelivered <= 3)
                $display("  %0s: set of sample tick %0h took links %b, expected %b", case_name, t, delivered, 6'(mask));
        end
        if (have_previous)
            for (longint u = previous_sample + 1; u < t; u++)
                if (plan.exists(u) && plan[u] != 0) skipped = skipped + 1;

        // The rules of the record: a watched link missing or draining a
        // placeholder, or ticks with no set at all
        missing = (watched & ~(6'(mask) & ~drained_placeholders)) != 0;
        gap = (have_previous && watched != 0 && t - previous_sample > 1) ? longint'(set_tick) - previous_tick - 1 : 0;
        if (missing || gap > 0)
            losses.push_back('{cycle, previous_tick + 1, gap + missing});
        latest_whole = !missing;
        if (!missing) last_whole = cycle;
        watched = watched | 6'(mask);
        have_previous = 1;
        previous_sample = t;
        previous_tick = set_tick;
    end else
        for (int l = 0; l < 6; l++)
            if (popped[l]) aligner_drops = aligner_drops + 1;

    for (int l = 0; l < 6; l++) begin
        popped[l] = link_pop[l] && level(l) != 0;
        popped_tick[l] = popped[l] ? ring_tick[l][ring_head[l] % 1024] : 0;
        popped_lost[l] = popped[l] && drain_left[l] > 0 && !ring_word[l][ring_head[l] % 1024][63];
        if (popped[l] && drain_left[l] > 0) drain_left[l] = drain_left[l] - 1;
    end

    // A record is due once it is 1024 cycles old and the latest set was
    // whole, or once it is 4095 cycles old; a full FIFO holds it back.
    if (lost_full) released = cycle + 1;
    if (losses.size() != 0) begin
        if (due_at < 0 && (cycle - losses[0].cycle >= MAX_AGE ||
                           (cycle - losses[0].cycle >= MIN_AGE && latest_whole)))
            due_at = cycle;
        if (due_at >= 0 && !overdue_noted && cycle > (due_at > released ? due_at : released) + SLACK) begin
            note(1'b0, $sformatf("record due at cycle %0d not sent (%0d sets with lost ticks pending)", due_at,
                                 losses.size()));
            overdue_noted = 1;
        end
    end else
        due_at = -1;
endtask

// CLOCK PROCESS: observe, pop, then the tick, pushes and start of burst
integer sub = 0;
event   round_end;                    // the pops of a round are done

always @(posedge fit_clk) begin
    cycle = cycle + 1;
    observe();
    for (int l = 0; l < 6; l++)
        if (link_pop[l] && level(l) != 0) ring_head[l] = ring_head[l] + 1;
    if (link_pop != 6'd0) -> round_end;
    #1;
    sob_valid = 1'b0;
    sub = (sub + 1) % 3;
    if (sub == 0) begin
        fit_tick = fit_tick + 1;
        push(longint'(fit_tick) - LAG);
        if (board_sob.size() != 0 && longint'(fit_tick) == board_sob[0] + 1) begin
            sob_valid = 1'b1;
            sob_tick = 48'(board_sob[0]);
            base_previous = base_current;
            base_current = board_sob[0];
            void'(board_sob.pop_front());
        end
    end
    present();
end

// STIMULUS
// Every change is made just after an edge; run(n) passes exactly n pushes.
task automatic run(input longint n);
    repeat (3 * n) @(posedge fit_clk);
    #2;
endtask

function automatic longint next_push();
    return longint'(fit_tick) + 1 - LAG;
endfunction

task automatic run_to(input longint t);
    while (next_push() < t) run(1);
endtask

// First tick of the latest stop that a stopped link did not deliver
longint lost_from = 0;
longint lost_extra = 0;
longint stopped_at [6] = '{0, 0, 0, 0, 0, 0};

// The buffer of a stopped link keeps its entries, and the link sends its
// first lost tick next.
task automatic stop(input logic [5:0] mask);
    @(round_end);
    #2;
    deliver = deliver & ~mask;
    link_aligned = link_aligned & ~mask;
    lost_from = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int l = 0; l < 6; l++)
        if (mask[l]) begin
            stopped_at[l] = next_push();
            drain_left[l] = level(l);
            if (next_push() - slower[l] < lost_from) lost_from = next_push() - slower[l];
        end
endtask

// A lane reset empties the buffers as it drops the links, so the first
// undelivered tick can lie before the stop. The aligner registers a head a
// round before it pops it, so the buffers are emptied just after the pops
// of a round, when no entry is in flight.
task automatic lane_reset(input logic [5:0] mask);
    stop(mask);
    lost_extra = discard(mask);
    lost_from = lost_from - lost_extra;
endtask

// A link aligns one tick before its frames arrive again, and no receiver
// locks within RELOCK ticks of its drop.
task automatic resume(input logic [5:0] mask);
    for (int l = 0; l < 6; l++)
        if (mask[l] && next_push() - stopped_at[l] < RELOCK)
            note(1'b0, $sformatf("stimulus: link %0d locks %0d ticks after its drop", l, next_push() - stopped_at[l]));
    link_aligned = link_aligned | mask;
    run(1);
    deliver = deliver | mask;
endtask

task automatic out_for(input logic [5:0] mask, input longint n);
    stop(mask);
    run(n - 1);
    resume(mask);
endtask

task automatic schedule_burst(input longint s);
    sender_sob.push_back(s);
    board_sob.push_back(s);
    if (first_burst > s) first_burst = s;
endtask

// A start of burst that the count cannot show (right after 63) is moved on by one.
function automatic longint burst_at(input longint s);
    if (6'(s - 1 - sender_base(s - 1)) == 6'd63) return s + 1;
    return s;
endfunction

task automatic fit_reset();
    fit_rst = 1'b1;
    void'(discard(6'h3F));
    plan.delete();
    repeat (4) @(posedge fit_clk);
    #2;
    fit_rst = 1'b0;
endtask

record_t want [$];
integer  want_records;
longint  want_total;

task automatic new_case(input string name);
    lost_full = 1'b0;
    placeholder = 6'h00;
    deliver = 6'h3F;
    link_aligned = 6'h3F;
    for (int l = 0; l < 6; l++) slower[l] = 0;
    fit_reset();
    case_name = name;
    got.delete();
    want.delete();
    want_records = -1;
    want_total = -1;
    sets = 0; misplaced = 0; misdelivered = 0; skipped = 0; aligner_drops = 0; anonymous = 0;
    run(30);
endtask

task automatic finish_case();
    longint total;
    string  list;
    run((MAX_AGE + 4 * SLACK) / 3 + 2);
    total = 0;
    list = "";
    foreach (got[i]) begin
        total = total + got[i].count;
        list = {list, $sformatf(" (%0d, %0d)", got[i].count, got[i].tick)};
    end
    $display("%0s: %0d sets, records%0s", case_name, sets, got.size() ? list : " none");
    note(sets > 0 && anonymous == 0, "sets carry the samples of their tick");
    note(misplaced == 0, $sformatf("%0d sets placed off the board's axis", misplaced));
    note(misdelivered == 0 && aligner_drops == 0 && skipped == 0,
         $sformatf("entries delivered as sent (%0d sets differ, %0d entries dropped, %0d ticks skipped)",
                   misdelivered, aligner_drops, skipped));
    note(losses.size() == 0, $sformatf("%0d sets with lost ticks never reported", losses.size()));
    if (want.size() != 0 || want_records == 0) begin
        bit same = got.size() == want.size();
        foreach (want[i]) if (same && (got[i].count != want[i].count || got[i].tick != want[i].tick)) same = 0;
        if (!same) begin
            list = "";
            foreach (want[i]) list = {list, $sformatf(" (%0d, %0d)", want[i].count, want[i].tick)};
            $display("  %0s: expected records%0s", case_name, want.size() ? list : " none");
        end
        note(same, "records (count, burst-relative first tick) as the rules give");
    end
    if (want_records >= 0 && want.size() == 0 && want_records != 0)
        note(got.size() == want_records, $sformatf("%0d records, expected %0d", got.size(), want_records));
    if (want_total >= 0)
        note(total == want_total, $sformatf("%0d lost ticks in the records, expected %0d", total, want_total));
endtask

// The other links' entries arrive n ticks after those of link l. The
// change is made across a reset, because the slower links send some of
// their ticks again, and link l locks once the others are joined, as a
// link that locks again.
task automatic set_lead(input integer l, input integer n);
    for (int k = 0; k < 6; k++) slower[k] = k == l ? 0 : n;
    deliver[l] = 1'b0;
    link_aligned[l] = 1'b0;
    fit_reset();
    run(30);
    link_aligned[l] = 1'b1;
    run(1);
    deliver[l] = 1'b1;
endtask

function automatic record_t record(input longint count, input longint tick);
    record_t r;
    r.count = count;
    r.tick = tick;
    return r;
endfunction

// CASES
initial begin
    longint s1, s2, s3, s4, s5, first;

    repeat (6) @(posedge fit_clk);
    #2;
    deliver = 6'h3F;
    link_aligned = 6'h3F;
    fit_rst = 1'b0;
    case_name = "senders on their own axis, then the first start of burst";
    got.delete();
    want_records = 0;
    want_total = -1;
    run(150);
    s1 = burst_at(next_push() + 20);
    schedule_burst(s1);
    run(150);
    finish_case();

    new_case("every link delivers");
    want_records = 0;
    run(300);
    finish_case();

    new_case("placeholders of bad frames on aligned links");
    want_records = 0;
    placeholder = 6'b000010;
    run(10);
    placeholder = 6'b110000;
    run(3);
    placeholder = 6'b000000;
    run(20);
    finish_case();

    new_case("one watched link out for 22 ticks");
    out_for(6'b000100, 22);
    want.push_back(record(22, relative(lost_from)));
    finish_case();

    new_case("two links out over the same ticks");
    stop(6'b010001);
    run(24);
    resume(6'b000001);
    run(2);
    resume(6'b010000);
    want.push_back(record(28, relative(lost_from)));
    finish_case();

    new_case("a link out for 600 ticks");
    out_for(6'b100000, 600);
    want.push_back(record(600, relative(lost_from)));
    finish_case();

    new_case("a link out for 5000 ticks");
    out_for(6'b001000, 5000);
    want_records = 4;
    want_total = 5000;
    finish_case();
    note(got.size() != 0 && got[0].tick == relative(lost_from),
         "the first record of a long absence starts at its first tick");
    for (int i = 1; i < got.size(); i++)
        note(got[i].tick == got[i - 1].tick + got[i - 1].count,
             $sformatf("record %0d follows on from record %0d", i, i - 1));

    new_case("a buffer that stays empty until the aligner lets it go");
    first = next_push();
    deliver = deliver & ~6'b000100;
    run(40);
    deliver = deliver | 6'b000100;
    want.push_back(record(40, relative(first)));
    finish_case();

    // DRAINING LINKS
    new_case("a link 8 ticks ahead drops with live entries buffered");
    set_lead(2, 8);
    run(100);
    note(level(2) >= 8, $sformatf("link 2 holds %0d entries before its drop", level(2)));
    out_for(6'b000100, 30);
    want.push_back(record(30, relative(lost_from)));
    finish_case();

    // The last frames before the drop are bad: three placeholders, and the
    // fourth, which drops the link, stays in the frame hold.
    new_case("a link 8 ticks ahead drops with placeholders buffered");
    set_lead(2, 8);
    run(100);
    first = next_push();
    placeholder = 6'b000100;
    run(3);
    placeholder = 6'b000000;
    out_for(6'b000100, 30);
    want.push_back(record(33, relative(first)));
    finish_case();

    new_case("a link 26 ticks ahead locks again before it has drained");
    set_lead(4, 26);
    run(100);
    note(level(4) >= 26, $sformatf("link 4 holds %0d entries before its drop", level(4)));
    stop(6'b010000);
    run(RELOCK);
    note(level(4) != 0, $sformatf("link 4 still holds %0d entries as it locks again", level(4)));
    resume(6'b010000);
    want.push_back(record(RELOCK + 1, relative(lost_from)));
    finish_case();

    new_case("every link out for 25 ticks");
    out_for(6'h3F, 25);
    want.push_back(record(25, relative(lost_from)));
    finish_case();

    new_case("every link out for 100 ticks");
    out_for(6'h3F, 100);
    want.push_back(record(100, relative(lost_from)));
    finish_case();

    new_case("lane reset of the left side for 30 ticks");
    lane_reset(6'b000111);
    run(29);
    resume(6'b000111);
    want.push_back(record(30 + lost_extra, relative(lost_from)));
    finish_case();

    new_case("every link out for 70000 ticks");
    out_for(6'h3F, 70000);
    want.push_back(record(65535, relative(lost_from)));
    finish_case();

    new_case("a gap of 65530 ticks and a link out 10 ticks longer");
    stop(6'h3F);
    run(65529);
    resume(6'b011111);
    run(9);
    resume(6'b100000);
    want.push_back(record(65535, relative(lost_from)));
    finish_case();

    new_case("losses just before and after a start of burst");
    s1 = burst_at(next_push() + 10);
    schedule_burst(s1);
    run(100);
    s2 = burst_at(next_push() + 30);
    schedule_burst(s2);
    run_to(s2 - 5);
    out_for(6'b010000, 25);
    want.push_back(record(25, lost_from - s1));
    run(400);
    out_for(6'b000100, 22);
    want.push_back(record(22, lost_from - s2));
    finish_case();

    new_case("every link out across a start of burst");
    // The new burst keeps the count phase of the last one, so the placement
    // of the sets after it does not depend on which base the aligner uses.
    s3 = s2 + 64 * ((next_push() + 100 - s2) / 64);
    schedule_burst(s3);
    run_to(s3 - 10);
    out_for(6'h3F, 25);
    want.push_back(record(25, lost_from - s2));
    finish_case();

    // The FIFO fills before the record of the first outage falls due.
    new_case("a record held back by a full FIFO");
    out_for(6'b000010, 22);
    first = lost_from;
    run(280);
    lost_full = 1'b1;
    run(300);
    out_for(6'b001000, 21);
    run(400);
    lost_full = 1'b0;
    want.push_back(record(43, relative(first)));
    finish_case();

    new_case("a fit_clk reset clears the record and the watched links");
    out_for(6'b000100, 22);
    run(150);
    stop(6'b100000);
    fit_reset();
    run(300);
    note(got.size() == 0, "no record from before the reset, none for a link not seen since");
    resume(6'b100000);
    run(50);
    out_for(6'b100000, 21);
    want.push_back(record(21, relative(lost_from)));
    finish_case();

    // The senders restart their count while every link is out, and the
    // first set after the gap is the restart itself.
    if ($test$plusargs("restart_after_gap")) begin
        new_case("every link out until the restart of the count");
        s4 = burst_at(next_push() + 50);
        schedule_burst(s4);
        run_to(s4 - 30);
        stop(6'h3F);
        run_to(s4 - 1);
        resume(6'h3F);
        want.push_back(record(s4 - lost_from, lost_from - s3));
        finish_case();
    end

    // Every link is out across a start of burst that moves the count phase.
    if ($test$plusargs("burst_phase_in_gap")) begin
        new_case("every link out across a start of burst with a new count phase");
        s5 = burst_at(next_push() + 100);
        if (6'(s5 - s3) == 6'd0) s5 = s5 + 7;
        schedule_burst(s5);
        run_to(s5 - 10);
        out_for(6'h3F, 25);
        want.push_back(record(25, lost_from - s3));
        finish_case();
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

endmodule
