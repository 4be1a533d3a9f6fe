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
reg         a_closed = 1'b0;
reg         a_new = 1'b0;
reg         a_stale = 1'b0;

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
    a_new    <= cand_tick >= base_current;
end

// COMPACTION
// The candidates of a cycle are packed to the front, so the queue stage only
// has to take the first few of them.
reg  [2:0]  c_count = 3'd0;
reg  [79:0] c_peak = 80'd0;        // {energy, row} per packed candidate
reg  [15:0] c_tick = 16'd0;
reg         c_closed = 1'b0;
reg         c_new = 1'b0;
reg         c_stale = 1'b0;         // c_new was judged against a replaced base
reg         c_relative_stale = 1'b0; // the relative ticks below use a replaced base
reg  [15:0] c_relative_current = 16'd0;
reg  [15:0] c_relative_previous = 16'd0;

reg  [2:0]  pack_count;
reg  [79:0] pack_peak;
reg  [1:0]  pack_rank [0:3];

always @* begin
    pack_rank[0] = 2'd0;
    for (i = 1; i < 4; i = i + 1)
        pack_rank[i] = pack_rank[i-1] + {1'b0, a_valid[i-1]};
    pack_count = {2'd0, a_valid[0]} + {2'd0, a_valid[1]} + {2'd0, a_valid[2]} + {2'd0, a_valid[3]};

    pack_peak = 80'd0;
    for (b = 0; b < 4; b = b + 1)
        for (i = 0; i < 4; i = i + 1)
            if (a_valid[i] && pack_rank[i] == b[1:0])
                pack_peak[20*b +: 20] = pack_peak[20*b +: 20] | {a_energy[16*i +: 16], a_row[4*i +: 4]};
end

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        c_count  <= 3'd0;
        c_closed <= 1'b0;
        c_stale  <= 1'b0;
    end else begin
        c_count  <= pack_count;
        c_closed <= a_closed;
        c_stale  <= a_stale || sob_valid;
        c_relative_stale <= sob_valid;
    end

always @(posedge fit_clk) begin
    c_peak <= pack_peak;
    c_tick <= a_tick;
    c_new  <= a_new;
    c_relative_current  <= a_tick - base_current[15:0];
    c_relative_previous <= a_tick - base_previous;
end

wire        new_burst = c_new && !c_stale && (c_count != 3'd0 || c_closed);
wire [15:0] relative_previous = c_relative_stale ? c_relative_current : c_relative_previous;
wire [15:0] peak_tick = new_burst ? c_relative_current : relative_previous;

// QUEUE
// Thirty-two entries in four banks, so the four candidates of a cycle land in
// four different banks. An entry can carry a mark and a burst frame ahead of
// its peak, emitted in that order.
reg  [5:0]  count = 6'd0;
reg  [4:0]  write_pointer = 5'd0;
reg  [4:0]  read_pointer = 5'd0;

reg  [70:0] bank0 [0:7];
reg  [70:0] bank1 [0:7];
reg  [70:0] bank2 [0:7];
reg  [70:0] bank3 [0:7];

reg  [5:0]  space = 6'd32;          // 32 - count, kept as a register for timing
reg  [2:0]  space_few = 3'd4;       // space, saturated at four
wire [5:0]  space_next;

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
wire        range_holds = range_open && !range_done && c_range_tick;

// BURST ORDER
reg         new_seen = 1'b0;        // a tick at or after base_current has been presented

// ADMISSION
reg  [2:0]  items;
reg  [2:0]  drops;
reg         standalone;
reg  [70:0] item [0:3];
reg         first_mark;
reg         first_burst;

always @* begin
    if (range_holds)
        items = 3'd0;
    else if (c_count > space_few)
        items = space_few;
    else
        items = c_count;
    drops = c_count - items;

    first_mark  = range_open;
    first_burst = burst_pending && (new_burst || new_seen);
    standalone  = c_count == 3'd0 && space_few != 3'd0 && !range_holds &&
                  (range_open || (burst_pending && (new_seen || new_burst)));

    for (i = 0; i < 4; i = i + 1)
        item[i] = {1'b0, range_first, range_last, 1'b0, 1'b1, peak_tick, c_peak[20*i +: 20]};
    item[0][70] = first_mark;
    item[0][37] = first_burst;
    if (standalone) begin
        items = 3'd1;
        item[0][36] = 1'b0;
    end
end

// A range opened now follows the burst frame if this cycle queues it.
wire burst_later = burst_pending && !(items != 3'd0 && first_burst);

// Entry k of the cycle goes to queue position write_pointer + k.
reg [1:0] bank_item [0:3];
reg [3:0] bank_write;

always @*
    for (b = 0; b < 4; b = b + 1) begin
        bank_item[b]  = b[1:0] - write_pointer[1:0];
        bank_write[b] = {1'b0, bank_item[b]} < items;
    end

wire [4:0] bank_row_pointer [0:3];
genvar gb;
generate
    for (gb = 0; gb < 4; gb = gb + 1) begin : g_bank_row
        assign bank_row_pointer[gb] = write_pointer + {3'd0, bank_item[gb]};
    end
endgenerate

always @(posedge fit_clk) begin
    if (bank_write[0]) bank0[bank_row_pointer[0][4:2]] <= item[bank_item[0]];
    if (bank_write[1]) bank1[bank_row_pointer[1][4:2]] <= item[bank_item[1]];
    if (bank_write[2]) bank2[bank_row_pointer[2][4:2]] <= item[bank_item[2]];
    if (bank_write[3]) bank3[bank_row_pointer[3][4:2]] <= item[bank_item[3]];
end

// HEAD OF QUEUE
// The head entry is read into a register, and it is used from the cycle
// after, once the read pointer has stood still for a cycle. The link takes
// a word every six cycles or so, so the output side needs no more.
reg [70:0] head = 71'd0;
reg        head_ready = 1'b0;
always @(posedge fit_clk)
    case (read_pointer[1:0])
        2'd0:    head <= bank0[read_pointer[4:2]];
        2'd1:    head <= bank1[read_pointer[4:2]];
        2'd2:    head <= bank2[read_pointer[4:2]];
        default: head <= bank3[read_pointer[4:2]];
    endcase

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

wire        fifo_full;
wire [2:0]  fifo_count;
/* verilator lint_off UNUSEDSIGNAL */
wire        fifo_wr_in_reset;
wire [2:0]  fifo_rd_count;
wire [48:0] fifo_data;
/* verilator lint_on UNUSEDSIGNAL */

// The idle watermark and the empty FIFO are taken from registers for
// timing. idle_steady says that the watermark did not move on the last
// edge, so idle_mark still holds its value.
wire [15:0] watermark = closed_tick - (burst_pending ? base_previous : base_current[15:0]);
reg  [15:0] idle_mark = 16'd0;
reg         idle_steady = 1'b0;
reg         idle_differs = 1'b0;    // idle_mark differs from last_watermark while fifo_idle holds
reg         fifo_idle = 1'b0;
wire        idle_allowed = count == 6'd0 && !range_open && closed_known && !(burst_pending && closed_new) &&
                           fifo_idle && idle_steady && (!last_known || idle_differs);

// WRITE TO THE CROSSING
// The word is written into the FIFO one cycle after it is chosen, for
// timing, so a word is chosen only while there is room for it and for the
// one still on its way.
reg         fifo_write = 1'b0;
reg  [48:0] fifo_word = 49'd0;
wire        fifo_room = !fifo_full && (!fifo_write || fifo_count < 3'd3);

reg         word_write;
reg  [48:0] word;
reg         pop;
reg  [15:0] word_watermark;

always @* begin
    word_write = 1'b0;
    word = 49'd0;
    pop = 1'b0;
    word_watermark = last_watermark;
    if (head_ready && fifo_room) begin
        word_write = 1'b1;
        if (head_mark && !mark_done) begin
            word = {12'd0, head_last, head_first, 2'b00, TYPE_MARK};
            word_watermark = head_last;
            pop = !head_burst && !head_peak;
        end else if (head_burst && !burst_done) begin
            word = {44'd0, 2'b00, TYPE_BURST};
            word_watermark = 16'hFFFF;
            pop = !head_peak;
        end else begin
            word = {8'd0, head[35:0], 2'b00, TYPE_PEAK};
            word_watermark = head_tick - 16'd1;
            pop = 1'b1;
        end
    end else if (idle_allowed) begin
        word_write = 1'b1;
        word = {idle_mark, 12'd0, idle_mark, 2'b00, TYPE_IDLE};
        word_watermark = idle_mark;
    end
end

// The saturated space is worked out on three bits: with eight or more free
// it stays at four whatever this cycle takes.
assign space_next = space - {3'd0, items} + {5'd0, pop};
wire [3:0] space_small = {1'b0, space[2:0]} - {1'b0, items} + {3'd0, pop};
wire [2:0] few_next    = space[5:3] != 3'd0 || space_small > 4'd4 ? 3'd4 : space_small[2:0];

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        fifo_write <= 1'b0;
    else
        fifo_write <= word_write;

always @(posedge fit_clk)
    fifo_word <= word;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        idle_steady <= 1'b0;
        fifo_idle   <= 1'b0;
    end else begin
        idle_steady <= !c_closed && !sob_valid && !(items != 3'd0 && first_burst);
        fifo_idle   <= fifo_count == 3'd0 && !fifo_full && !word_write && !fifo_write;
    end

always @(posedge fit_clk) begin
    idle_mark    <= watermark;
    idle_differs <= watermark != last_watermark;
end

// STATE
always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        count          <= 6'd0;
        space          <= 6'd32;
        space_few      <= 3'd4;
        head_ready     <= 1'b0;
        write_pointer  <= 5'd0;
        read_pointer   <= 5'd0;
        mark_done      <= 1'b0;
        burst_done     <= 1'b0;
        range_open     <= 1'b0;
        range_previous <= 1'b0;
        range_first    <= 16'd0;
        range_last     <= 16'd0;
        range_tick     <= 16'd0;
        range_done     <= 1'b0;
        burst_pending  <= 1'b0;
        new_seen       <= 1'b0;
        closed_tick    <= 16'd0;
        closed_new     <= 1'b0;
        closed_known   <= 1'b0;
        last_watermark <= 16'hFFFF;
        last_known     <= 1'b0;
    end else begin
        count         <= count + {3'd0, items} - {5'd0, pop};
        space         <= space_next;
        space_few     <= few_next;
        head_ready    <= count != 6'd0 && !pop;
        write_pointer <= write_pointer + {2'd0, items};

        if (pop) begin
            read_pointer <= read_pointer + 5'd1;
            mark_done    <= 1'b0;
            burst_done   <= 1'b0;
        end else if (word_write && head_ready) begin
            if (head_mark && !mark_done) mark_done <= 1'b1;
            else                         burst_done <= 1'b1;
        end

        if (word_write) begin
            last_watermark <= word_watermark;
            last_known     <= 1'b1;
        end

        // drop range, closed by the first entry written after it
        if (items != 3'd0)
            range_open <= 1'b0;
        if (c_count != 3'd0 && c_tick != range_tick)
            range_done <= 1'b1;
        if (c_closed && c_tick == range_tick)
            range_done <= 1'b1;
        if (drops != 3'd0) begin
            range_tick    <= c_tick;
            range_done    <= c_closed;
            range_last    <= range_previous ? relative_previous : c_relative_current;
            if (!range_open || items != 3'd0) begin
                range_open     <= 1'b1;
                range_previous <= burst_later;
                range_first    <= burst_later ? relative_previous : c_relative_current;
                range_last     <= burst_later ? relative_previous : c_relative_current;
            end
        end

        if (new_burst)
            new_seen <= 1'b1;
        if (items != 3'd0 && first_burst)
            burst_pending <= 1'b0;

        if (c_closed) begin
            closed_tick  <= c_tick;
            closed_new   <= new_burst;
            closed_known <= 1'b1;
        end

        // start of burst
        if (sob_valid) begin
            base_previous  <= base_current[15:0];
            base_current   <= sob_tick;
            burst_pending  <= 1'b1;
            new_seen       <= 1'b0;
            range_previous <= 1'b1;
        end
    end

// Dropped peaks are a scaler and survive the domain reset.
always @(posedge fit_clk)
    peaks_dropped <= peaks_dropped + {29'd0, drops};

// The next cycle's candidates are compared with the range tick that this
// cycle leaves behind.
always @(posedge fit_clk)
    c_range_tick <= a_tick == (drops != 3'd0 ? c_tick : range_tick);

// CROSSING TO THE LANE CLOCK
wire        fifo_empty;
// The FIFO uses its reset flag as an asynchronous reset. Here it is sampled
// by lane_clk, which is safe because its release is synchronous to lane_clk.
/* verilator lint_off SYNCASYNCNET */
wire        fifo_rd_in_reset;
/* verilator lint_on SYNCASYNCNET */

async_fifo #(.WIDTH(49), .ADDR(2)) u_fifo (
    .wr_clk(fit_clk), .wr_rst(fit_rst), .wr_en(fifo_write), .wr_data(fifo_word),
    .wr_full(fifo_full), .wr_count(fifo_count), .wr_in_reset(fifo_wr_in_reset),
    .rd_clk(lane_clk), .rd_rst(lane_rst), .rd_en(tx_rd_en && !tx_rd_empty), .rd_data(fifo_data),
    .rd_empty(fifo_empty), .rd_count(fifo_rd_count), .rd_in_reset(fifo_rd_in_reset)
);

// LANE SIDE
// Frames carry the status at the moment they are sent. The idle word repeats
// the watermark of the last frame taken from the FIFO, so it is always in the
// base that the far end has been told about, and training frames go out until
// the first frame after a reset.
wire fallback_lane, train_lane;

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
