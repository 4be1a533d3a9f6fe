// Primitive framer behind the crossing FIFO and in front of the frame generator and MAC.
`timescale 1ps/1ps
module tb_prim_framer;

localparam integer FIFO_ADDR    = 4;     // crossing FIFO of the sorter
localparam integer CYCLES_US    = 125;   // eth_clk cycles per microsecond
localparam integer AHEAD_LIMIT  = 326;
localparam integer FRAME_WEIGHT = 61;
localparam integer LAG          = 8;     // eth_clk cycles the room flag may trail the transmit side
localparam [15:0]  SOURCE_PORT  = 16'hCA20;
localparam integer MAX_RECORDS  = 40000;
localparam integer MAX_FRAMES   = 2000;

integer passed = 0, failed = 0;

task automatic note(input ok, input [8*100-1:0] what);
    if (ok) passed = passed + 1;
    else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t ps", what, $time);
    end
endtask

// CLOCKS AND RESETS
reg eth_clk = 1'b0, sort_clk = 1'b0;
reg eth_rst = 1'b1, sort_rst = 1'b1;

always #4000 eth_clk = ~eth_clk;
always #6237 sort_clk = ~sort_clk;

longint ecycle = 0;
always @(posedge eth_clk) ecycle <= ecycle + 1;

// CROSSING FIFO
reg         wr_en = 1'b0;
reg  [64:0] wr_data = 65'd0;
wire        wr_full, rd_empty, rd_en;
wire [64:0] rd_data;

/* verilator lint_off PINCONNECTEMPTY */
async_fifo #(.WIDTH(65), .ADDR(FIFO_ADDR)) u_fifo (
    .wr_clk(sort_clk), .wr_rst(sort_rst), .wr_en(wr_en), .wr_data(wr_data),
    .wr_full(wr_full), .wr_count(), .wr_in_reset(),
    .rd_clk(eth_clk), .rd_rst(eth_rst), .rd_en(rd_en), .rd_data(rd_data),
    .rd_empty(rd_empty), .rd_count(), .rd_in_reset());
/* verilator lint_on PINCONNECTEMPTY */

// FRAMER
reg  [9:0]  tf_us = 10'd16;
wire        frame_ready, frame_lost, frame_take, record_next, primitive_dropped;
wire [7:0]  frame_primitives, frame_specials;
wire [63:0] record_data;

prim_framer u_framer (
    .eth_clk(eth_clk), .eth_rst(eth_rst),
    .prim_rd_en(rd_en), .prim_rd_data(rd_data), .prim_rd_empty(rd_empty),
    .tf_us(tf_us),
    .frame_ready(frame_ready), .frame_primitives(frame_primitives),
    .frame_specials(frame_specials), .frame_lost(frame_lost), .frame_take(frame_take),
    .record_data(record_data), .record_next(record_next),
    .primitive_dropped(primitive_dropped));

// FRAME GENERATOR AND MAC
reg         arp_request = 1'b0;
wire        arp_busy;
reg         reply_valid = 1'b0;
wire        reply_sent;
wire [5:0]  reply_rd_addr;
wire        tx_valid, tx_last, tx_next, tx_next_early;
wire [7:0]  tx_byte;
wire        arp_sent, frame_sent;
wire [7:0]  primitives_sent;
wire [7:0]  txd;
wire        tx_en;

eth_tx_gen u_tx_gen (
    .eth_clk(eth_clk), .eth_rst(eth_rst),
    .board_mac(48'h02CA10000000), .board_ip(32'hC0A80164), .board(6'd0),
    .dest_mac(48'hFFFFFFFFFFFF), .dest_ip(32'hC0A80101), .dest_port(16'hCA20), .source_port(SOURCE_PORT),
    .frame_status(5'd0),
    .arp_request(arp_request), .arp_mac(48'h020000000A01), .arp_ip(32'hC0A80101), .arp_busy(arp_busy),
    .reply_valid(reply_valid), .reply_mac(48'h020000000A01), .reply_ip(32'hC0A80101),
    .reply_port(16'hD000), .reply_op(8'h83), .reply_tag(8'h11), .reply_addr(16'h1000),
    .reply_status(3'd0), .reply_words(7'd64),
    .reply_rd_addr(reply_rd_addr), .reply_rd_data({26'd0, reply_rd_addr}), .reply_sent(reply_sent),
    .frame_ready(frame_ready), .frame_primitives(frame_primitives),
    .frame_specials(frame_specials), .frame_lost(frame_lost), .frame_take(frame_take),
    .record_data(record_data), .record_next(record_next),
    .frame_valid(tx_valid), .frame_data(tx_byte), .frame_last(tx_last), .frame_next(tx_next),
    .frame_next_early(tx_next_early),
    .arp_sent(arp_sent), .frame_sent(frame_sent), .primitives_sent(primitives_sent));

eth_mac_tx u_mac (
    .eth_clk(eth_clk), .eth_rst(eth_rst),
    .frame_valid(tx_valid), .frame_data(tx_byte), .frame_last(tx_last), .frame_next(tx_next),
    .frame_next_early(tx_next_early), .txd(txd), .tx_en(tx_en));

// OFFERED RECORDS
// Primitive n carries n in its tick field and a pattern of n elsewhere, so
// every one can be found on the wire and checked bit for bit. Specials are
// late-cluster records of the sorter (type 2, source 3) with n as their value.
function automatic [64:0] make_record(input integer n, input special);
    if (special)
        make_record = {1'b1, 8'd2, 8'd3, 16'd1, n[31:0]};
    else
        make_record = {1'b0, n[31:0], n[7:0], 4'd1, 4'd0, n[15:0] ^ 16'h5A5A};
endfunction

reg [64:0] offered [0:MAX_RECORDS-1];
integer    offered_count = 0;
integer    refused = 0;
longint    first_refusal = -1;
integer    next_serial = 0;

// What the writer does at the next sort_clk edge, decided on the falling
// edge, where wr_full already shows what that edge will see.
integer write_mode = 0;                // 0 idle, 1 every clock, 2 random with the given per cent
integer write_percent = 96;
integer special_every = 0;             // a special after this many primitives, 0 never
integer single_writes = 0;             // primitives to write one at a time
integer since_special = 0;
integer seed = 3;

always @(negedge sort_clk) begin : writer
    reg go;
    reg special;
    go = 1'b0;
    if (single_writes > 0) begin
        go = 1'b1;
        single_writes = single_writes - 1;
    end else if (write_mode == 1)
        go = 1'b1;
    else if (write_mode == 2)
        go = ($unsigned($random(seed)) % 100) < write_percent;
    wr_en <= go;
    if (go) begin
        special = special_every != 0 && since_special >= special_every;
        since_special = special ? 0 : since_special + 1;
        wr_data <= make_record(next_serial, special);
        if (wr_full) begin
            refused = refused + 1;
            if (first_refusal < 0) first_refusal = ecycle;
        end else begin
            offered[offered_count] = make_record(next_serial, special);
            offered_count = offered_count + 1;
        end
        next_serial = next_serial + 1;
    end
end

// FRAMER SIDE EVENTS
// The take of each record from the FIFO, the drops, and the frame and record
// handshakes, in eth_clk cycles.
longint pop_cycle [0:MAX_RECORDS-1];   // by serial
integer pops = 0;
longint drop_cycle [0:MAX_RECORDS-1];
integer drops = 0;
longint take_cycle [0:MAX_FRAMES-1];
integer takes = 0;
integer reads_of_frame [0:MAX_FRAMES-1];
longint read_cycle [0:MAX_FRAMES-1][0:191];

always @(negedge eth_clk) begin
    if (rd_en && !rd_empty && !rd_data[64] && rd_data[63:32] < MAX_RECORDS) begin
        pop_cycle[rd_data[63:32]] = ecycle;
        pops = pops + 1;
    end
    if (primitive_dropped) begin
        drop_cycle[drops] = ecycle;
        drops = drops + 1;
    end
    if (frame_take) begin
        take_cycle[takes] = ecycle;
        reads_of_frame[takes] = 0;
        takes = takes + 1;
    end
    if (record_next && takes > 0 && reads_of_frame[takes-1] < 192) begin
        read_cycle[takes-1][reads_of_frame[takes-1]] = ecycle;
        reads_of_frame[takes-1] = reads_of_frame[takes-1] + 1;
    end
end

// WIRE
// Primitive frames in the order sent, with their records as they left.
reg [7:0]  bytes [0:2047];
integer    length = 0;
reg        in_frame = 1'b0;
integer    frames = 0;                 // primitive frames
integer    other_frames = 0;
integer    frame_prims [0:MAX_FRAMES-1];
integer    frame_specs [0:MAX_FRAMES-1];
integer    frame_first [0:MAX_FRAMES-1];  // index of its first record in wire_records
reg [63:0] wire_records [0:MAX_RECORDS-1];
integer    wire_frame [0:MAX_RECORDS-1];
integer    wire_count = 0;
integer    bad_frames = 0;

function automatic [63:0] record_at(input integer offset);
    integer i;
    record_at = 64'd0;
    for (i = 0; i < 8; i = i + 1)
        record_at = {record_at[55:0], bytes[offset + i]};
endfunction

always @(negedge eth_clk) begin
    if (tx_en) begin
        if (length < 2048) bytes[length] = txd;
        length = length + 1;
        in_frame = 1'b1;
    end else if (in_frame) begin
        in_frame = 1'b0;
        // preamble and SFD are 8 bytes, then Ethernet 14, IPv4 20, UDP 8
        if ({bytes[20], bytes[21]} == 16'h0800 && {bytes[42], bytes[43]} == SOURCE_PORT) begin : primitive_frame
            integer n, s, i;
            n = bytes[8 + 46];
            s = bytes[8 + 47];
            if (length != 8 + ((n + s) < 2 ? 60 : 50 + 8 * (n + s)) + 4) begin
                bad_frames = bad_frames + 1;
                if (bad_frames <= 3) $display("FAIL primitive frame %0d of %0d bytes for %0d records", frames,
                                              length, n + s);
            end
            frame_prims[frames] = n;
            frame_specs[frames] = s;
            frame_first[frames] = wire_count;
            for (i = 0; i < n + s; i = i + 1) begin
                wire_records[wire_count] = record_at(8 + 50 + 8 * i);
                wire_frame[wire_count] = frames;
                wire_count = wire_count + 1;
            end
            frames = frames + 1;
        end else
            other_frames = other_frames + 1;
        length = 0;
    end
end

// REGISTER AND ARP REPLIES
// A 64-word reply and an ARP reply now and then, as the register port
// produces them, so closed frames wait behind them on the wire.
reg replies_on = 1'b0;
integer replies_done = 0;

always @(posedge eth_clk) begin
    if (reply_sent) begin
        reply_valid <= 1'b0;
        replies_done <= replies_done + 1;
    end else if (replies_on && !reply_valid && ecycle % 1375 == 0)
        reply_valid <= 1'b1;
    arp_request <= replies_on && !arp_busy && ecycle % 2125 == 700;
end

// HELPERS
task automatic eth_cycles(input integer n);
    repeat (n) @(posedge eth_clk);
endtask

task automatic wait_us(input integer n);
    eth_cycles(n * CYCLES_US);
endtask

// Waits until every record written has left on the wire or been dropped,
// and the wire has been idle for a while.
task automatic drain(input integer limit_us);
    integer quiet;
    longint limit;
    quiet = 0;
    limit = ecycle + limit_us * CYCLES_US;
    while (quiet < 4 * CYCLES_US && ecycle < limit) begin
        @(posedge eth_clk);
        if (tx_en || !rd_empty || frame_ready) quiet = 0;
        else quiet = quiet + 1;
    end
endtask

// One primitive into an idle framer; returns the cycles from its take to
// the take of its frame by the generator.
task automatic single_frame_age(output longint age, input integer change_after_cycles, input [9:0] new_tf);
    integer serial, frame;
    longint popped;
    serial = next_serial;
    frame = takes;
    single_writes = 1;
    while (pop_cycle[serial] < 0) @(posedge eth_clk);
    popped = pop_cycle[serial];
    if (change_after_cycles >= 0) begin
        while (ecycle < popped + change_after_cycles && takes == frame) @(posedge eth_clk);
        tf_us = new_tf;
    end
    while (takes == frame && ecycle < popped + 1100 * CYCLES_US) @(posedge eth_clk);
    age = (takes > frame) ? take_cycle[frame] - popped : -1;
    drain(100);
endtask

// SEQUENCE
integer i, k, f;
longint age;
longint stream_start = 0;
integer limit_violations, limit_first;
integer kept_flags_missing, flags_unexpected, record_faults, placement_faults, altered, order_faults;
integer wire_specials;
integer wire_primitive [0:MAX_RECORDS-1];
integer records_tick [0:MAX_RECORDS-1];
integer records_count [0:MAX_RECORDS-1];
integer records_frame [0:MAX_RECORDS-1];
longint frame_last_pop [0:MAX_FRAMES-1];

initial begin
    for (i = 0; i < MAX_RECORDS; i = i + 1)
        pop_cycle[i] = -1;
    eth_cycles(10);
    eth_rst = 1'b0;
    sort_rst = 1'b0;
    eth_cycles(50);

    // TF OF THE OPEN FRAME
    // Tf 30 when the frame opens, 1 written 14 us later: the open frame keeps 30.
    tf_us = 10'd30;
    single_frame_age(age, 14 * CYCLES_US, 10'd1);
    $display("Tf 30 at the open, 1 written after 14 us: frame taken %0.2f us after its record", age / 125.0);
    note(age >= 30 * CYCLES_US - 8 && age <= 30 * CYCLES_US + 60, "Tf 30 to 1 in an open frame: it closes after 30 us");

    // Tf 1 at the open, 30 written 0.5 us later: the open frame keeps 1.
    single_frame_age(age, CYCLES_US / 2, 10'd30);
    $display("Tf 1 at the open, 30 written after 0.5 us: frame taken %0.2f us after its record", age / 125.0);
    note(age >= CYCLES_US - 8 && age <= CYCLES_US + 60, "Tf 1 to 30 in an open frame: it closes after 1 us");

    // The value written applies to the next frame.
    single_frame_age(age, -1, 10'd0);
    $display("next frame with Tf 30: taken %0.2f us after its record", age / 125.0);
    note(age >= 30 * CYCLES_US - 8 && age <= 30 * CYCLES_US + 60, "the new Tf 30 applies to the next frame opened");

    // ONE RECORD PER SORT_CLK
    // Wc = 1 lets the reader build a primitive in every sort_clk cycle
    // (80.16 M/s), five times what the port carries, with register and ARP
    // replies on the wire meanwhile. The queue limit must drop the excess,
    // and the crossing FIFO must never refuse a record. A late record comes
    // every 256 records, as often as the sorter closes one of a kind.
    tf_us = 10'd16;
    replies_on = 1'b1;
    special_every = 255;
    stream_start = ecycle;
    write_mode = 1;
    wait_us(30);
    write_mode = 2;
    write_percent = 96;
    wait_us(30);
    write_mode = 0;
    wait_us(15);
    write_mode = 2;
    write_percent = 90;
    wait_us(20);
    write_mode = 0;
    replies_on = 1'b0;
    drain(400);

    $display("%0d records offered, %0d refused by the crossing FIFO, %0d primitive frames, %0d replies, %0d drops",
             offered_count, refused, frames, other_frames, drops);
    if (refused != 0)
        $display("first refusal %0.2f us into the stream", (first_refusal - stream_start) / 125.0);
    note(refused == 0, "the crossing FIFO never refuses a record at 80 M/s");
    note(bad_frames == 0, "every primitive frame has the length of its records");
    note(replies_done >= 5 && other_frames - replies_done >= 3, "register and ARP replies went out between the frames");
    note(drops > 100, "the queue limit was reached");

    // Every primitive on the wire once, in order and unaltered but for the
    // overflow flag; every special unaltered, in order; every other
    // primitive counted as a drop.
    begin : compare
        integer w, o, n, run, run_first, runs, records, flagged_frame, record_frame, dropped_total;
        reg [63:0] word;
        kept_flags_missing = 0; flags_unexpected = 0; record_faults = 0; placement_faults = 0;
        altered = 0; order_faults = 0; wire_specials = 0;
        records = 0;
        n = 0;

        // primitives and overflow records of the framer, in wire order
        for (w = 0; w < wire_count; w = w + 1)
            if (w - frame_first[wire_frame[w]] < frame_prims[wire_frame[w]]) begin
                wire_primitive[n] = w;
                n = n + 1;
            end else if (wire_records[w][63:48] == 16'h0100) begin
                records_tick[records]  = wire_records[w][31:0];
                records_count[records] = wire_records[w][47:32];
                records_frame[records] = wire_frame[w];
                records = records + 1;
            end

        // the offered primitives against those on the wire
        k = 0;
        run = 0;
        run_first = -1;
        runs = 0;
        dropped_total = 0;
        for (o = 0; o < offered_count; o = o + 1) begin
            if (offered[o][64]) continue;
            w = (k < n) ? wire_primitive[k] : -1;
            if (w >= 0 && wire_records[w][63:32] == offered[o][63:32]) begin
                word = wire_records[w];
                if ((word & ~64'h10000) != offered[o][63:0]) begin
                    altered = altered + 1;
                    if (altered <= 3) $display("FAIL primitive %0d left as %016x", offered[o][63:32], word);
                end
                if (run > 0) begin
                    if (!word[16]) begin
                        kept_flags_missing = kept_flags_missing + 1;
                        if (kept_flags_missing <= 3)
                            $display("FAIL primitive %0d, first kept after %0d drops, has no overflow flag",
                                     offered[o][63:32], run);
                    end
                    if (runs >= records) begin
                        record_faults = record_faults + 1;
                        if (record_faults <= 3) $display("FAIL no overflow record for drop run %0d", runs);
                    end else begin
                        if (records_count[runs] != run || records_tick[runs] != run_first) begin
                            record_faults = record_faults + 1;
                            if (record_faults <= 3)
                                $display("FAIL overflow record %0d: count %0d tick %0d, run of %0d from %0d",
                                         runs, records_count[runs], records_tick[runs], run, run_first);
                        end
                        // the flagged primitive is in the record's frame or first in a later one
                        flagged_frame = wire_frame[w];
                        record_frame = records_frame[runs];
                        if (!(flagged_frame == record_frame
                              || (flagged_frame > record_frame && w == frame_first[flagged_frame]))) begin
                            placement_faults = placement_faults + 1;
                            if (placement_faults <= 3)
                                $display("FAIL record of run %0d in frame %0d, its flagged primitive in frame %0d",
                                         runs, record_frame, flagged_frame);
                        end
                    end
                    runs = runs + 1;
                end else if (word[16]) begin
                    flags_unexpected = flags_unexpected + 1;
                    if (flags_unexpected <= 3)
                        $display("FAIL primitive %0d carries the overflow flag with no drop before it",
                                 offered[o][63:32]);
                end
                run = 0;
                k = k + 1;
            end else begin
                if (run == 0) run_first = offered[o][63:32];
                run = run + 1;
                dropped_total = dropped_total + 1;
            end
        end
        // a run at the very end has no primitive after it, and its record may still wait
        if (run > 0 && runs < records) runs = runs + 1;
        $display("%0d of %0d primitives on the wire, %0d dropped in %0d runs, %0d overflow records", n,
                 k + dropped_total, dropped_total, runs, records);
        note(k == n, "every primitive on the wire was offered, in order");
        note(dropped_total == drops, "every primitive missing on the wire is counted as dropped");
        note(altered == 0, "primitives leave unaltered but for the overflow flag");
        note(kept_flags_missing == 0, "the first primitive kept after a drop carries the overflow flag");
        note(flags_unexpected == 0, "no other primitive carries the overflow flag");
        note(record_faults == 0 && runs == records,
             "one overflow record per run of drops, with its count and first tick");
        note(placement_faults == 0, "the flagged primitive is in its record's frame or first in a later one");

        // specials of the sorter
        o = 0;
        for (w = 0; w < wire_count; w = w + 1)
            if (wire_records[w][63:48] == 16'h0203) begin
                while (o < offered_count && !offered[o][64]) o = o + 1;
                if (o >= offered_count || wire_records[w] != offered[o][63:0])
                    order_faults = order_faults + 1;
                o = o + 1;
                wire_specials = wire_specials + 1;
            end
        k = 0;
        for (o = 0; o < offered_count; o = o + 1)
            if (offered[o][64]) k = k + 1;
        $display("%0d of %0d special records on the wire", wire_specials, k);
        note(order_faults == 0 && wire_specials == k && k > 0, "every special record leaves once, in order, unaltered");
    end

    // Drops only at the queue limit: at each drop the primitives ahead of
    // the open frame plus 61 per closed frame waiting must exceed 326. The
    // count here is an upper bound. A frame counts as closed once its last
    // primitive was taken, and the transmit side is read LAG cycles before
    // the drop, because the room flag may trail it.
    begin : queue_limit
        longint t, t_tx;
        integer ahead, waiting, read_prims, j;
        for (f = 0; f < frames; f = f + 1) begin
            frame_last_pop[f] = -1;
            for (j = 0; j < frame_prims[f]; j = j + 1)
                if (pop_cycle[wire_records[frame_first[f] + j][63:32]] > frame_last_pop[f])
                    frame_last_pop[f] = pop_cycle[wire_records[frame_first[f] + j][63:32]];
        end
        limit_violations = 0;
        limit_first = -1;
        for (i = 0; i < drops; i = i + 1) begin
            t = drop_cycle[i];
            t_tx = t - LAG;
            ahead = 0;
            waiting = 0;
            for (f = 0; f < frames; f = f + 1) begin
                if (frame_prims[f] == 0 || frame_last_pop[f] > t) continue;
                if (f >= takes || take_cycle[f] > t_tx) begin
                    waiting = waiting + 1;
                    ahead = ahead + frame_prims[f];
                end else begin
                    read_prims = 0;
                    for (j = 0; j < reads_of_frame[f] && j < frame_prims[f]; j = j + 1)
                        if (read_cycle[f][j] <= t_tx) read_prims = read_prims + 1;
                    ahead = ahead + frame_prims[f] - read_prims;
                end
            end
            if (ahead + FRAME_WEIGHT * waiting <= AHEAD_LIMIT) begin
                limit_violations = limit_violations + 1;
                if (limit_first < 0) begin
                    limit_first = i;
                    $display("FAIL drop %0d at %0.2f us with at most %0d primitives ahead and %0d frames waiting",
                             i, t / 125.0, ahead, waiting);
                end
            end
        end
        note(limit_violations == 0, "every drop happens at the queue limit");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

initial begin
    #(64'd2_000_000_000);
    $display("ERROR time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
end

endmodule
