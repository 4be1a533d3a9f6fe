// Neighbour link frame source for one side: candidate queue, marks, bursts and watermark.
module neighbour_tx (
    input  wire        fit_clk,
    input  wire        fit_rst,

    input  wire [3:0]  cand_valid,
    input  wire [15:0] cand_row,
    input  wire [63:0] cand_energy,
    input  wire [47:0] cand_tick,
    input  wire        cand_closed,     // every candidate of cand_tick has been presented
    input  wire        sob_valid,
    input  wire [47:0] sob_tick,
    output reg  [31:0] peaks_dropped = 32'd0,
    output reg  [2:0]  drop_number = 3'd0, // peaks dropped in one cycle
    output reg  [47:0] drop_tick = 48'd0,  // their tick, free-running

    input  wire        lane_clk,
    input  wire        lane_rst,
    input  wire        rx_aligned,      // lane_clk
    input  wire        fallback,        // asynchronous level
    input  wire        tx_train,        // asynchronous level
    input  wire        tx_rd_en,
    output wire [48:0] tx_rd_data,
    output wire        tx_rd_empty,
    output reg  [48:0] tx_idle_word = {44'hAB255451D1A, 2'b00, 3'd4}
);

localparam [2:0] TYPE_IDLE  = 3'd0;
localparam [2:0] TYPE_PEAK  = 3'd1;
localparam [2:0] TYPE_MARK  = 3'd2;
localparam [2:0] TYPE_BURST = 3'd3;
localparam [2:0] TYPE_TRAIN = 3'd4;
// No bit rotation of either lane word of a training frame decodes clean,
// whatever the status, so the far end cannot lock on a wrong bit offset
// while it sees nothing but training.
localparam [43:0] TRAIN_PAYLOAD = 44'hAB255451D1A;

integer i, b;

// BURST BASES
reg  [47:0] base_current = 48'd0;
reg  [15:0] base_previous = 16'd0;
reg         burst_pending = 1'b0;   // burst frame for base_current not yet queued

// INPUT STAGE
// a_stale marks inputs compared against the base that a start of burst has
// just replaced; their ticks belong to what is now the previous base.
reg  [3:0]  a_valid = 4'd0;
reg  [15:0] a_row = 16'd0;
reg  [63:0] a_energy = 64'd0;
reg  [15:0] a_tick = 16'd0;
reg  [31:0] a_tick_high = 32'd0;
reg         a_closed = 1'b0;
reg         a_new = 1'b0;
reg         a_stale = 1'b0;
reg         a_same_tick = 1'b0;     // a_tick equals c_tick
reg         a_same_range = 1'b0;    // a_tick equals range_tick

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        a_valid  <= 4'd0;
        a_closed <= 1'b0;
        a_stale  <= 1'b0;
    end else begin
        a_valid  <= cand_valid;
        a_closed <= cand_closed;
        a_stale  <= sob_valid;
    end

always @(posedge fit_clk) begin
    a_row    <= cand_row;
    a_energy <= cand_energy;
    a_tick   <= cand_tick[15:0];
    a_tick_high <= cand_tick[47:16];
    a_new    <= cand_tick >= base_current;
end

// COMPACTION
// The candidates of a cycle are packed to the front, so the queue stage only
// has to take the first few of them.
reg  [79:0] c_peak = 80'd0;        // {energy, row} per packed candidate
reg  [15:0] c_tick = 16'd0;
reg  [31:0] c_tick_high = 32'd0;
reg         c_closed = 1'b0;
reg  [15:0] c_relative_current = 16'd0;
reg  [15:0] c_relative_previous = 16'd0; // relative to base_previous as it stands at this stage
reg         c_new_burst = 1'b0;     // a tick of the new burst, judged against the current base
reg  [3:0]  c_more = 4'd0;          // packed candidates above 0, 1, 2 and 3

wire [2:0]  pack_count = {2'd0, a_valid[0]} + {2'd0, a_valid[1]} + {2'd0, a_valid[2]} + {2'd0, a_valid[3]};
reg  [79:0] pack_peak;
reg  [1:0]  pack_rank [0:3];

always @* begin
    pack_rank[0] = 2'd0;
    for (i = 1; i < 4; i = i + 1)
        pack_rank[i] = pack_rank[i-1] + {1'b0, a_valid[i-1]};

    pack_peak = 80'd0;
    for (b = 0; b < 4; b = b + 1)
        for (i = 0; i < 4; i = i + 1)
            if (a_valid[i] && pack_rank[i] == b[1:0])
                pack_peak[20*b +: 20] = pack_peak[20*b +: 20] | {a_energy[16*i +: 16], a_row[4*i +: 4]};
end

// The burst decision and the thermometer of the count are taken one stage
// early, so the admission below starts from registers only.
wire new_burst_next = a_new && !a_stale && !sob_valid && (a_valid != 4'd0 || a_closed);

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        c_more      <= 4'd0;
        c_closed    <= 1'b0;
        c_new_burst <= 1'b0;
    end else begin
        c_more      <= {pack_count > 3'd3, pack_count > 3'd2, pack_count > 3'd1, pack_count != 3'd0};
        c_closed    <= a_closed;
        c_new_burst <= new_burst_next;
    end

always @(posedge fit_clk) begin
    c_peak <= pack_peak;
    c_tick <= a_tick;
    c_tick_high <= a_tick_high;
    c_relative_current  <= a_tick - base_current[15:0];
    c_relative_previous <= a_tick - (sob_valid ? base_current[15:0] : base_previous);
end

wire [15:0] peak_tick = c_new_burst ? c_relative_current : c_relative_previous;

// QUEUE
// Thirty-two entries in four banks, so the four candidates of a cycle land in
// four different banks. An entry can carry a mark and a burst frame ahead of
// its peak, emitted in that order. Bit 71 says that the entry is a single
// word, which fills the last bit of the LUT RAM.
reg  [4:0]  write_pointer = 5'd0;
// The read position is held as a one-hot bank and a row per bank. The row
// copies are kept apart, each driving the read address of one bank only.
reg  [3:0]  read_bank = 4'b0001;
(* keep *) reg [11:0] read_rows = 12'd0;

reg  [71:0] bank0 [0:7];
reg  [71:0] bank1 [0:7];
reg  [71:0] bank2 [0:7];
reg  [71:0] bank3 [0:7];

// The free space is kept as a thermometer, bit j set while more than j
// entries are free, so it moves by a shift instead of through a carry chain.
// It leaves out the entry that the pop of the last cycle freed, which is
// added back here, so the late pop steers one register and not all 32.
reg  [31:0] free_above = 32'hFFFF_FFFF;
reg         popped = 1'b0;
wire [3:0]  space_more = popped ? {free_above[2:0], 1'b1} : free_above[3:0];
wire        queue_empty = popped ? free_above[30] && !free_above[31] : free_above[31];

// DROP RANGE
// A range stays open, and takes every candidate of its last tick, until that
// tick is closed. A peak of the same tick after the mark would fall below the
// watermark that the mark gives.
reg         range_open = 1'b0;
reg         range_previous = 1'b0;  // range ticks are relative to base_previous
reg  [15:0] range_first = 16'd0;
reg  [15:0] range_last = 16'd0;
reg  [15:0] range_tick = 16'd0;     // tick of the last drop, free-running low bits
reg         range_done = 1'b0;      // range_tick is closed
reg         c_range_tick = 1'b0;    // c_tick equals range_tick
reg         range_holds = 1'b0;     // range_open, not range_done, and c_range_tick

// BURST ORDER
reg         new_seen = 1'b0;        // a tick at or after base_current has been presented
reg         burst_due = 1'b0;       // burst_pending, and new_seen or c_new_burst
reg         start_due = 1'b0;       // an entry is due without a candidate

// ADMISSION
// Every term below comes from registers, so the count taken this cycle is
// two LUTs deep: the smaller of the candidate count and the free space, none
// while the range holds, and one entry alone for a pending mark or burst
// frame. The kept nets here and below stop synthesis from folding them into
// their loads, which otherwise gives deeper paths.
(* keep *) wire [3:0] items_more;   // items above 0, 1, 2 and 3
assign items_more[0]   = space_more[0] && !range_holds && (c_more[0] || start_due);
assign items_more[3:1] = space_more[3:1] & c_more[3:1] & {3{!range_holds}};

wire        items_any = items_more[0];
wire [2:0]  items = {items_more[3], items_more[1] && !items_more[3],
                     (items_more[0] && !items_more[1]) || (items_more[2] && !items_more[3])};

// Candidate k of the packed cycle is dropped when the queue has no place
// for it or the range holds.
(* keep *) wire [3:0] drop_flags = c_more & (~space_more | {4{range_holds}});
wire        drops_any = drop_flags != 4'd0;
wire [2:0]  drops = {2'd0, drop_flags[0]} + {2'd0, drop_flags[1]} + {2'd0, drop_flags[2]} + {2'd0, drop_flags[3]};

reg  [71:0] item [0:3];
always @* begin
    for (i = 0; i < 4; i = i + 1)
        item[i] = {2'b10, range_first, range_last, 1'b0, 1'b1, peak_tick, c_peak[20*i +: 20]};
    item[0][70] = range_open;
    item[0][37] = burst_due;
    item[0][36] = c_more[0];
    item[0][71] = range_open ? !burst_due && !c_more[0] : burst_due != c_more[0];
end

// A range opened now follows the burst frame if this cycle queues it.
wire burst_later = burst_pending && !(items_any && burst_due);

// QUEUE WRITE
// Entry k of the cycle goes to queue position write_pointer + k. The write
// is registered and lands a cycle later, so the admission does not drive the
// write enables of the LUT RAM. An entry that becomes the head in that cycle
// is taken from the write register instead of the RAM.
reg  [3:0]  write_enable = 4'd0;
reg  [2:0]  write_row [0:3];
reg  [71:0] write_entry [0:3];
reg  [3:0]  write_head = 4'd0;      // write_entry is the head entry of this cycle

wire        pop;
// A pop never follows a pop, because the head is used a cycle after it
// moves, so popped is clear whenever pop is set.
wire        head_next_empty = pop ? free_above[30] && !free_above[31] : queue_empty;

// bank b holds a position of the next row when write_pointer[1:0] is above b
wire [3:0] write_wraps = {1'b0, write_pointer[1:0] == 2'd3, write_pointer[1], write_pointer[1:0] != 2'd0};

genvar gb;
generate
    for (gb = 0; gb < 4; gb = gb + 1) begin : g_write
        wire [1:0] slot = gb[1:0] - write_pointer[1:0];
        wire [2:0] row  = write_pointer[4:2] + {2'd0, write_wraps[gb]};

        always @(posedge fit_clk) begin
            write_enable[gb] <= items_more[slot];
            write_row[gb]    <= row;
            write_entry[gb]  <= item[slot];
            write_head[gb]   <= slot == 2'd0 && items_any && head_next_empty;
        end
    end
endgenerate

always @(posedge fit_clk) begin
    if (write_enable[0]) bank0[write_row[0]] <= write_entry[0];
    if (write_enable[1]) bank1[write_row[1]] <= write_entry[1];
    if (write_enable[2]) bank2[write_row[2]] <= write_entry[2];
    if (write_enable[3]) bank3[write_row[3]] <= write_entry[3];
end

// HEAD OF QUEUE
// The head entry is read into a register, and it is used from the cycle
// after, once the read position has stood still for a cycle. The link takes
// a word every six cycles or so, so the output side needs no more.
reg  [70:0] head = 71'd0;
reg         head_ready = 1'b0;
wire [71:0] bank_head [0:3];

assign bank_head[0] = write_head[0] ? write_entry[0] : bank0[read_rows[2:0]];
assign bank_head[1] = write_head[1] ? write_entry[1] : bank1[read_rows[5:3]];
assign bank_head[2] = write_head[2] ? write_entry[2] : bank2[read_rows[8:6]];
assign bank_head[3] = write_head[3] ? write_entry[3] : bank3[read_rows[11:9]];

wire [71:0] head_next = ({72{read_bank[0]}} & bank_head[0]) | ({72{read_bank[1]}} & bank_head[1]) |
                        ({72{read_bank[2]}} & bank_head[2]) | ({72{read_bank[3]}} & bank_head[3]);

// head_final says that the head word is the last of its entry. It is set
// ahead from the single bit of the entry being read, and from the word
// order while a word of the entry goes out.
reg         head_final = 1'b0;
reg         head_after;             // the word after this one is the entry's last
(* keep *) wire head_write;

always @(posedge fit_clk) begin
    head <= head_next[70:0];
    if (!head_ready)
        head_final <= head_next[71];
    else if (head_write)
        head_final <= head_after;
end

wire        head_mark  = head[70];
wire [15:0] head_first = head[69:54];
wire [15:0] head_last  = head[53:38];
wire        head_burst = head[37];
wire        head_peak  = head[36];
wire [15:0] head_tick  = head[35:20];

// WORD OUTPUT
reg         mark_done = 1'b0;
reg         burst_done = 1'b0;
reg  [15:0] closed_tick = 16'd0;
reg         closed_new = 1'b0;
reg         closed_known = 1'b0;
reg  [15:0] last_watermark = 16'hFFFF;
reg         last_known = 1'b0;

// The word written last updates last_watermark a cycle late, from
// registers, so the FIFO room does not drive its enables. The comparison
// below can see the old value in that cycle, but its result is then unused,
// because fifo_idle stays clear for two cycles after every word.
reg         wrote_head = 1'b0;
reg         wrote_idle = 1'b0;
reg  [15:0] head_watermark_late = 16'd0;

wire        fifo_full;
wire [2:0]  fifo_count;
// A reset of the lane side empties the FIFO, so the next idle word is
// written whatever its watermark, and the frame after training carries one.
wire        fifo_wr_in_reset;
/* verilator lint_off UNUSEDSIGNAL */
wire [2:0]  fifo_rd_count;
wire [48:0] fifo_data;
/* verilator lint_on UNUSEDSIGNAL */

// The idle watermark and the empty FIFO are taken from registers for
// timing. idle_steady says that the watermark did not move on the last
// edge, so idle_mark still holds its value.
reg  [15:0] watermark = 16'd0;      // closed_tick in the base of the frames queued last
reg  [15:0] idle_mark = 16'd0;
reg         idle_steady = 1'b0;
reg         idle_differs = 1'b0;    // idle_mark differs from last_watermark while fifo_idle holds
reg         fifo_idle = 1'b0;
wire        idle_allowed = queue_empty && !range_open && closed_known && !(burst_pending && closed_new) &&
                           fifo_idle && idle_steady && (!last_known || idle_differs);

// WRITE TO THE CROSSING
// The word is written into the FIFO one cycle after it is chosen, for
// timing, so a word is chosen only while there is room for it and for the
// one still on its way.
reg         fifo_write = 1'b0;
reg  [48:0] fifo_word = 49'd0;
wire        fifo_room = !fifo_full && (!fifo_write || fifo_count < 3'd3);

// The head word and its watermark depend on registers only. The FIFO room
// decides late whether they are taken.
reg  [48:0] head_word;
reg  [15:0] head_watermark;

always @*
    if (head_mark && !mark_done) begin
        head_word      = {12'd0, head_last, head_first, 2'b00, TYPE_MARK};
        head_watermark = head_last;
        head_after     = !head_burst || !head_peak;
    end else if (head_burst && !burst_done) begin
        head_word      = {44'd0, 2'b00, TYPE_BURST};
        head_watermark = 16'hFFFF;
        head_after     = 1'b1;
    end else begin
        head_word      = {8'd0, head[35:0], 2'b00, TYPE_PEAK};
        head_watermark = head_tick - 16'd1;
        head_after     = 1'b1;
    end

wire [48:0] idle_word  = {idle_mark, 12'd0, idle_mark, 2'b00, TYPE_IDLE};
assign      head_write = head_ready && fifo_room;
wire        word_write = head_write || idle_allowed;
assign      pop        = head_write && head_final;

// SPACE
// The thermometer after this cycle's entries, shifted down by items, and
// the same with the entry that the last pop freed.
wire [36:0] free_padded = {4'd0, free_above, 1'b1};
wire [31:0] free_take;
wire [31:0] free_give;

genvar gf;
generate
    for (gf = 0; gf < 32; gf = gf + 1) begin : g_free
        assign free_take[gf] = free_padded[gf+1] && (!items_more[0] || free_padded[gf+2]) &&
                               (!items_more[1] || free_padded[gf+3]) && (!items_more[2] || free_padded[gf+4]) &&
                               (!items_more[3] || free_padded[gf+5]);
        assign free_give[gf] = free_padded[gf] && (!items_more[0] || free_padded[gf+1]) &&
                               (!items_more[1] || free_padded[gf+2]) && (!items_more[2] || free_padded[gf+3]) &&
                               (!items_more[3] || free_padded[gf+4]);
    end
endgenerate

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        fifo_write <= 1'b0;
    else
        fifo_write <= word_write;

// A head entry and an idle word never compete, because idle words need an
// empty queue, so the word needs no qualification by the FIFO room.
always @(posedge fit_clk)
    fifo_word <= head_ready ? head_word : idle_word;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        idle_steady <= 1'b0;
        fifo_idle   <= 1'b0;
    end else begin
        idle_steady <= !c_closed && !sob_valid && !(items_any && burst_due);
        fifo_idle   <= fifo_count == 3'd0 && !fifo_full && !fifo_write && !head_ready && !idle_allowed;
    end

// The comparison is made per nibble, to keep it three LUTs deep.
(* keep *) wire [3:0] nibbles_differ;
genvar gw;
generate
    for (gw = 0; gw < 4; gw = gw + 1) begin : g_watermark_nibble
        assign nibbles_differ[gw] = watermark[4*gw +: 4] != last_watermark[4*gw +: 4];
    end
endgenerate

always @(posedge fit_clk) begin
    idle_mark           <= watermark;
    head_watermark_late <= head_watermark;
    idle_differs        <= nibbles_differ != 4'd0;
end

// NEXT STATE OF THE ADMISSION FLAGS
// Both tick comparisons are made a stage early on the incoming tick. The
// range tick left behind is chosen after the comparisons, because drops_any
// comes late. Comparing per nibble keeps each comparison three LUTs deep.
(* keep *) wire [3:0] tick_nibbles;
(* keep *) wire [3:0] drop_nibbles;
(* keep *) wire [3:0] range_nibbles;
genvar gn;
generate
    for (gn = 0; gn < 4; gn = gn + 1) begin : g_nibble
        assign tick_nibbles[gn]  = cand_tick[4*gn +: 4] == a_tick[4*gn +: 4];
        assign drop_nibbles[gn]  = cand_tick[4*gn +: 4] == c_tick[4*gn +: 4];
        assign range_nibbles[gn] = cand_tick[4*gn +: 4] == range_tick[4*gn +: 4];
    end
endgenerate

always @(posedge fit_clk) begin
    a_same_tick  <= &tick_nibbles;
    a_same_range <= drops_any ? &drop_nibbles : &range_nibbles;
end

// The hold flag is worked out for both outcomes of drops_any. A drop
// reopens the range on c_tick, so only the tick comparison and c_closed
// remain.
wire done_kept  = range_done || (c_more[0] && !c_range_tick) || (c_closed && c_range_tick);
wire holds_next = drops_any ? !c_closed && a_same_tick
                            : range_open && !items_any && !done_kept && a_same_range;

(* keep *) wire burst_pending_next = sob_valid || (burst_pending && !(items_any && burst_due));
wire new_seen_next      = !sob_valid && (new_seen || c_new_burst);
wire burst_due_next     = burst_pending_next && (new_seen_next || new_burst_next);
wire range_open_next    = (drops_any && (!range_open || items_any)) || (range_open && !items_any);
wire range_done_next    = drops_any ? c_closed : done_kept;

// the next cycle's candidates against the range tick left behind
wire c_range_tick_next  = drops_any ? a_same_tick : a_same_range;

always @(posedge fit_clk)
    c_range_tick <= c_range_tick_next;

// The watermark is registered from the next values of its terms, so its
// subtraction and the comparison with last_watermark fall in different
// cycles. It is taken against both bases, and the late burst decision picks
// one. A start of burst turns the current base into the one that the next
// frames use. The value can be stale in the first cycle after a reset,
// which is harmless because closed_known and idle_steady hold idle words
// off for longer.
wire [15:0] closed_tick_next = c_closed ? c_tick : closed_tick;
wire [15:0] closed_previous  = closed_tick_next - base_previous;
wire [15:0] closed_current   = closed_tick_next - base_current[15:0];
wire        keep_previous    = !sob_valid && burst_pending && !(items_any && burst_due);

always @(posedge fit_clk)
    watermark <= keep_previous ? closed_previous : closed_current;

// STATE
always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        free_above     <= 32'hFFFF_FFFF;
        popped         <= 1'b0;
        head_ready     <= 1'b0;
        write_pointer  <= 5'd0;
        read_bank      <= 4'b0001;
        read_rows      <= 12'd0;
        mark_done      <= 1'b0;
        burst_done     <= 1'b0;
        range_open     <= 1'b0;
        range_previous <= 1'b0;
        range_first    <= 16'd0;
        range_last     <= 16'd0;
        range_tick     <= 16'd0;
        range_done     <= 1'b0;
        range_holds    <= 1'b0;
        burst_pending  <= 1'b0;
        new_seen       <= 1'b0;
        burst_due      <= 1'b0;
        start_due      <= 1'b0;
        closed_tick    <= 16'd0;
        closed_new     <= 1'b0;
        closed_known   <= 1'b0;
        last_watermark <= 16'hFFFF;
        last_known     <= 1'b0;
        wrote_head     <= 1'b0;
        wrote_idle     <= 1'b0;
    end else begin
        free_above    <= popped ? free_give : free_take;
        popped        <= pop;
        head_ready    <= !queue_empty && !pop;
        write_pointer <= write_pointer + {2'd0, items};

        // a word of the head entry goes out, the last one pops it
        if (pop) begin
            read_bank <= {read_bank[2:0], read_bank[3]};
            for (i = 0; i < 4; i = i + 1)
                read_rows[3*i +: 3] <= read_rows[3*i +: 3] + {2'd0, read_bank[3]};
        end
        if (head_write) begin
            mark_done  <= !head_final && (mark_done || head_mark);
            burst_done <= !head_final && (burst_done || (mark_done || !head_mark));
        end

        wrote_head <= head_write;
        wrote_idle <= idle_allowed;
        if (fifo_wr_in_reset) begin
            last_known     <= 1'b0;
        end else if (wrote_head) begin
            last_watermark <= head_watermark_late;
            last_known     <= 1'b1;
        end else if (wrote_idle) begin
            last_watermark <= idle_mark;
            last_known     <= 1'b1;
        end

        range_open  <= range_open_next;
        range_done  <= range_done_next;
        range_holds <= holds_next;
        if (drops_any) begin
            range_tick <= c_tick;
            range_last <= range_previous ? c_relative_previous : c_relative_current;
            if (!range_open || items_any) begin
                range_previous <= burst_later;
                range_first    <= burst_later ? c_relative_previous : c_relative_current;
                range_last     <= burst_later ? c_relative_previous : c_relative_current;
            end
        end

        burst_pending <= burst_pending_next;
        new_seen      <= new_seen_next;
        burst_due     <= burst_due_next;
        start_due     <= range_open_next || burst_due_next;

        if (c_closed) begin
            closed_tick  <= c_tick;
            closed_new   <= c_new_burst;
            closed_known <= 1'b1;
        end

        // start of burst
        if (sob_valid) begin
            base_previous  <= base_current[15:0];
            base_current   <= sob_tick;
            range_previous <= 1'b1;
        end
    end

// Dropped peaks are a scaler and survive the domain reset. The count of a
// cycle is added one cycle later, so the carry chain starts at a register.
// The same count goes out with its tick for the overflow record.
always @(posedge fit_clk) begin
    drop_number   <= drops;
    drop_tick     <= {c_tick_high, c_tick};
    peaks_dropped <= peaks_dropped + {29'd0, drop_number};
end

// CROSSING TO THE LANE CLOCK
wire        fifo_empty;
wire        fallback_lane, train_lane;
// The FIFO uses its reset flag as an asynchronous reset. Here it is sampled
// by lane_clk, which is safe because its release is synchronous to lane_clk.
/* verilator lint_off SYNCASYNCNET */
wire        fifo_rd_in_reset;
/* verilator lint_on SYNCASYNCNET */

// The FIFO gates the read with its own empty flag, so the read enable
// leaves fifo_empty out.
async_fifo #(.WIDTH(49), .ADDR(2)) u_fifo (
    .wr_clk(fit_clk), .wr_rst(fit_rst), .wr_en(fifo_write), .wr_data(fifo_word),
    .wr_full(fifo_full), .wr_count(fifo_count), .wr_in_reset(fifo_wr_in_reset),
    .rd_clk(lane_clk), .rd_rst(lane_rst), .rd_en(tx_rd_en && !train_lane), .rd_data(fifo_data),
    .rd_empty(fifo_empty), .rd_count(fifo_rd_count), .rd_in_reset(fifo_rd_in_reset)
);

// LANE SIDE
// Frames carry the status at the moment they are sent. The idle word repeats
// the watermark of the last frame taken from the FIFO, so it is always in the
// base that the far end has been told about. After a reset training frames go
// out until a frame is taken, which the serializer holds off for 64 frames.
sync_bit #(.WIDTH(1), .INIT(1'b0)) u_fallback (.clk(lane_clk), .d(fallback), .q(fallback_lane));
sync_bit #(.WIDTH(1), .INIT(1'b0)) u_train    (.clk(lane_clk), .d(tx_train), .q(train_lane));

wire [1:0] status = {fallback_lane, rx_aligned};

assign tx_rd_empty = fifo_empty || train_lane;
assign tx_rd_data  = {fifo_data[48:5], status, fifo_data[2:0]};

reg  [15:0] idle_watermark = 16'hFFFF;
reg         idle_known = 1'b0;
wire        taken = tx_rd_en && !tx_rd_empty;

always @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
        idle_watermark <= 16'hFFFF;
        idle_known     <= 1'b0;
    end else if (fifo_rd_in_reset) begin
        idle_known     <= 1'b0;
    end else if (taken) begin
        idle_known <= 1'b1;
        case (fifo_data[2:0])
            TYPE_PEAK:  idle_watermark <= fifo_data[40:25] - 16'd1;
            TYPE_MARK:  idle_watermark <= fifo_data[36:21];
            TYPE_BURST: idle_watermark <= 16'hFFFF;
            default:    idle_watermark <= fifo_data[20:5];
        endcase
    end

always @(posedge lane_clk)
    if (train_lane || !idle_known)
        tx_idle_word <= {TRAIN_PAYLOAD, status, TYPE_TRAIN};
    else
        tx_idle_word <= {idle_watermark, 12'd0, idle_watermark, status, TYPE_IDLE};

endmodule
