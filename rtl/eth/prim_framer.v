// Primitive framer: queues primitives and special records from the sorter and cuts them into frames.
module prim_framer (
    input  wire        eth_clk,
    input  wire        eth_rst,

    output wire        prim_rd_en,
    input  wire [64:0] prim_rd_data,      // [64] special
    input  wire        prim_rd_empty,

    input  wire [9:0]  tf_us,

    // sealed frames, oldest first
    output wire        frame_ready,
    output wire [7:0]  frame_primitives,
    output wire [7:0]  frame_specials,
    output wire        frame_lost,
    input  wire        frame_take,

    // records of the frame being sent, primitives first
    output wire [63:0] record_data,
    input  wire        record_next,

    output reg         primitive_dropped = 1'b0
);

// QUEUE LIMIT
// A primitive is taken only while the primitives ahead of the open frame,
// with 61 more for every closed frame still waiting for the wire, stay within
// 326. The open frame then ends its FCS within 39.1 us, behind the frames
// ahead and a reply and ARP slot before each, so a primitive that left the
// sorter 10.2 us after its last sample is sent by 49.3 us. The open frame
// itself is left out, so a frame closed by Tf that waits behind a reply at
// 10 M/s still lets the next frame fill. With the open frame's 183 at most
// 510 primitives are stored, within the 512 words of the ring.
localparam FRAME_RECORDS = 183;
localparam AHEAD_LIMIT   = 326;
localparam FRAME_WEIGHT  = 61;

localparam CYCLES_PER_US = 125;

// STORAGE
reg [63:0] special_ram   [0:31];

reg [9:0] prim_wr = 10'd0, prim_tx = 10'd0;
reg [5:0] spec_wr = 6'd0, spec_tx = 6'd0;

// records of the open frame
reg [7:0] open_prims = 8'd0;
reg [5:0] open_specs = 6'd0;
reg [7:0] open_records = 8'd0;

wire [9:0] prim_stored = prim_wr - prim_tx;
wire [5:0] spec_stored = spec_wr - spec_tx;

// DESCRIPTORS
reg [16:0] descriptor [0:7];
reg [3:0]  desc_wr = 4'd0, desc_rd = 4'd0;
wire [3:0] frames_waiting = desc_wr - desc_rd;

assign frame_ready      = (desc_wr != desc_rd);
assign frame_primitives = descriptor[desc_rd[2:0]][16:9];
assign frame_specials   = descriptor[desc_rd[2:0]][8:1];
assign frame_lost       = descriptor[desc_rd[2:0]][0];

// AGE OF THE OLDEST OPEN RECORD
// Tf is loaded when the frame opens, so a new value applies to the next frame.
reg       aging = 1'b0;
reg [6:0] age_cycles = 7'd0;
reg [9:0] age_left = 10'd0;          // microseconds until the open frame is due
wire [9:0] tf_limit = (tf_us == 10'd0) ? 10'd1 : tf_us;

// ROOM FLAGS
// The framer acts on every cycle, and its flags are registered. A flag that
// the last action can change is registered in two forms, for the counts
// before and after that action, and the registered action picks one. The
// transmit side only frees room meanwhile, so a flag that lags it errs on the
// safe side.
reg room_r = 1'b0, room_after_r = 1'b0, open_any_r = 1'b0;
reg special_room_r = 1'b0, special_room_after_r = 1'b0;
reg desc_room_r = 1'b0, desc_room_after_r = 1'b0;
reg aged_r = 1'b0;
reg stored_last = 1'b0, special_last = 1'b0, sealed_last = 1'b0;

// Room for a primitive is judged over two clocks, from registered counts,
// and only a seal lowers it. The framer therefore waits for two clocks after
// every seal, so no primitive passes the limit.
reg [9:0] stored_r = 10'd0;
reg [7:0] open_prims_r = 8'd0;
reg [9:0] allowance_r = AHEAD_LIMIT;
reg       allowance_none_r = 1'b0;      // six or more frames waiting
reg       store_room_r = 1'b0;
reg       settling = 1'b0;              // a seal in the last two clocks

// primitives allowed ahead of the open frame, from a table so that
// synthesis does not reach for a multiplier
reg [9:0] allowance;
always @* begin
    case (frames_waiting)
    4'd0:    allowance = AHEAD_LIMIT;
    4'd1:    allowance = AHEAD_LIMIT - FRAME_WEIGHT;
    4'd2:    allowance = AHEAD_LIMIT - 2 * FRAME_WEIGHT;
    4'd3:    allowance = AHEAD_LIMIT - 3 * FRAME_WEIGHT;
    4'd4:    allowance = AHEAD_LIMIT - 4 * FRAME_WEIGHT;
    4'd5:    allowance = AHEAD_LIMIT - 5 * FRAME_WEIGHT;
    default: allowance = 10'd0;
    endcase
end

always @(posedge eth_clk) begin
    room_r               <= open_records != FRAME_RECORDS;
    room_after_r         <= open_records < FRAME_RECORDS - 1;
    open_any_r           <= open_records != 8'd0;
    special_room_r       <= spec_stored != 6'd32;
    special_room_after_r <= spec_stored < 6'd31;
    desc_room_r          <= frames_waiting != 4'd8;
    desc_room_after_r    <= frames_waiting < 4'd7;
    aged_r               <= aging && (age_left == 10'd0);
    stored_r             <= prim_stored;
    open_prims_r         <= open_prims;
    allowance_r          <= allowance;
    allowance_none_r     <= frames_waiting > 4'd5;
    store_room_r         <= !allowance_none_r && (stored_r - {2'd0, open_prims_r}) <= allowance_r;
end

wire open_room    = sealed_last || (stored_last ? room_after_r : room_r);
wire open_any     = !sealed_last && (stored_last || open_any_r);
wire special_room = special_last ? special_room_after_r : special_room_r;
wire desc_room    = sealed_last ? desc_room_after_r : desc_room_r;

// INPUT
// Entries from the crossing FIFO wait in two slots. The read enable and the
// slot enables come from registers, so neither the FIFO nor the 65-bit slots
// see the decision logic, and the entry taken is replaced in the same cycle.
reg [64:0] slot0 = 65'd0, slot1 = 65'd0;
reg        slot_write = 1'b0, slot_read = 1'b0;
reg [1:0]  slots_held = 2'd0;

wire [64:0] hold       = slot_read ? slot1 : slot0;
wire        hold_valid = slots_held != 2'd0;
wire        fill       = !slots_held[1] && !prim_rd_empty;

assign prim_rd_en = !slots_held[1];

reg        drop_pending = 1'b0;
reg [15:0] drop_count = 16'd0;
reg [31:0] drop_first = 32'd0;
reg        drop_flag = 1'b0;        // the next primitive kept follows a drop
// Lost starts set, so the first frame after power-up or an eth_clk reset
// reports that records may have been discarded.
reg        lost = 1'b1;

// CONTROL
// one of: seal the open frame, write the overflow record, or take the held entry
wire seal  = desc_room && open_any && (!open_room || aged_r);
wire flush = !settling && !seal && drop_pending && store_room_r && open_room && special_room;

wire entry_special = hold[64];
wire take_entry    = hold_valid && !settling && !seal && !flush
                  && (!entry_special || (special_room && open_room));
wire store_prim    = take_entry && !entry_special && open_room && store_room_r;
wire drop_prim     = take_entry && !entry_special && !store_prim;
wire store_spec    = (take_entry && entry_special) || flush;
wire [63:0] spec_value = flush ? {8'd1, 8'd0, drop_count, drop_first} : hold[63:0];

always @(posedge eth_clk) begin
    if (fill && !slot_write)
        slot0 <= prim_rd_data;
    if (fill && slot_write)
        slot1 <= prim_rd_data;
end

// The RAM writes are registered once. A record cannot be read before
// the seal of its frame, which comes a cycle after it at the earliest.
reg        prim_we = 1'b0, spec_we = 1'b0;
reg [8:0]  prim_waddr = 9'd0;
reg [4:0]  spec_waddr = 5'd0;
reg [63:0] prim_wdata = 64'd0, spec_wdata = 64'd0;

always @(posedge eth_clk) begin
    prim_we    <= store_prim;
    prim_waddr <= prim_wr[8:0];
    prim_wdata <= hold[63:0] | {47'd0, drop_flag, 16'd0};
    spec_we    <= store_spec;
    spec_waddr <= spec_wr[4:0];
    spec_wdata <= spec_value;

    if (spec_we)
        special_ram[spec_waddr] <= spec_wdata;
    if (seal)
        descriptor[desc_wr[2:0]] <= {open_prims, 2'd0, open_specs, lost};
end

// TRANSMIT SIDE
reg [7:0]  prims_left = 8'd0;
wire [63:0] prim_ram_q;
reg  [63:0] prim_q = 64'd0;
reg [63:0] spec_q = 64'd0;
reg [63:0] record_q = 64'd0;

// PRIMITIVE RAM
// Four DP16KD in 1024x18 mode, of which 512 words and 16 bits are used.
// They are instantiated for their output register, because the clock to
// output of a block RAM without it leaves too little of the eth_clk
// period. A record is valid four cycles after record_next, and the
// generator asks for one every eight cycles. The read port may see a
// write to the same word while the ring is empty. That read is undefined
// and is read again long before the record leaves.
wire [13:0] ram_write_address = {1'b0, prim_waddr, 4'b0011};   // both byte enables
wire [13:0] ram_read_address  = {1'b0, prim_tx[8:0], 4'b0000};

genvar k;
/* verilator lint_off PINCONNECTEMPTY */
generate
    for (k = 0; k < 4; k = k + 1) begin : g_ram
        wire [17:0] write_data = {2'b00, prim_wdata[16*k +: 16]};
        wire [15:0] read_data;
        assign prim_ram_q[16*k +: 16] = read_data;

        DP16KD #(
            .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
            .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
            .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
            .RESETMODE("SYNC"), .GSR("DISABLED")
        ) u_ram (
            .CLKA(eth_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(prim_we), .RSTA(1'b0),
            .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
            .ADA13(ram_write_address[13]), .ADA12(ram_write_address[12]),
            .ADA11(ram_write_address[11]), .ADA10(ram_write_address[10]),
            .ADA9(ram_write_address[9]), .ADA8(ram_write_address[8]),
            .ADA7(ram_write_address[7]), .ADA6(ram_write_address[6]),
            .ADA5(ram_write_address[5]), .ADA4(ram_write_address[4]),
            .ADA3(ram_write_address[3]), .ADA2(ram_write_address[2]),
            .ADA1(ram_write_address[1]), .ADA0(ram_write_address[0]),
            .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]),
            .DIA14(write_data[14]), .DIA13(write_data[13]), .DIA12(write_data[12]),
            .DIA11(write_data[11]), .DIA10(write_data[10]), .DIA9(write_data[9]),
            .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
            .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]),
            .DIA2(write_data[2]), .DIA1(write_data[1]), .DIA0(write_data[0]),
            .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(),
            .DOA10(), .DOA9(), .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(),
            .DOA2(), .DOA1(), .DOA0(),
            .CLKB(eth_clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
            .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
            .ADB13(ram_read_address[13]), .ADB12(ram_read_address[12]),
            .ADB11(ram_read_address[11]), .ADB10(ram_read_address[10]),
            .ADB9(ram_read_address[9]), .ADB8(ram_read_address[8]),
            .ADB7(ram_read_address[7]), .ADB6(ram_read_address[6]),
            .ADB5(ram_read_address[5]), .ADB4(ram_read_address[4]),
            .ADB3(ram_read_address[3]), .ADB2(ram_read_address[2]),
            .ADB1(ram_read_address[1]), .ADB0(ram_read_address[0]),
            .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0),
            .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0),
            .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0),
            .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
            .DOB17(), .DOB16(), .DOB15(read_data[15]),
            .DOB14(read_data[14]), .DOB13(read_data[13]), .DOB12(read_data[12]),
            .DOB11(read_data[11]), .DOB10(read_data[10]), .DOB9(read_data[9]),
            .DOB8(read_data[8]), .DOB7(read_data[7]), .DOB6(read_data[6]),
            .DOB5(read_data[5]), .DOB4(read_data[4]), .DOB3(read_data[3]),
            .DOB2(read_data[2]), .DOB1(read_data[1]), .DOB0(read_data[0])
        );
    end
endgenerate
/* verilator lint_on PINCONNECTEMPTY */

always @(posedge eth_clk) begin
    prim_q     <= prim_ram_q;
    spec_q     <= special_ram[spec_tx[4:0]];
    record_q   <= (prims_left != 8'd0) ? prim_q : spec_q;
end

assign record_data = record_q;

always @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
        prim_wr <= 10'd0;  prim_tx <= 10'd0;
        spec_wr <= 6'd0;   spec_tx <= 6'd0;
        open_prims <= 8'd0;  open_specs <= 6'd0;  open_records <= 8'd0;
        desc_wr <= 4'd0;   desc_rd <= 4'd0;
        aging <= 1'b0;  age_cycles <= 7'd0;  age_left <= 10'd0;
        drop_pending <= 1'b0;  drop_count <= 16'd0;  drop_first <= 32'd0;
        drop_flag <= 1'b0;
        lost <= 1'b1;
        prims_left <= 8'd0;
        primitive_dropped <= 1'b0;
        slot_write <= 1'b0;
        slot_read  <= 1'b0;
        slots_held <= 2'd0;
        stored_last  <= 1'b0;
        special_last <= 1'b0;
        sealed_last  <= 1'b0;
        settling     <= 1'b0;
    end else begin
        primitive_dropped <= drop_prim;
        stored_last  <= store_prim || store_spec;
        special_last <= store_spec;
        sealed_last  <= seal;
        settling     <= seal || sealed_last;

        // input
        slot_write <= slot_write ^ fill;
        slot_read  <= slot_read ^ take_entry;
        slots_held <= slots_held + {1'b0, fill} - {1'b0, take_entry};

        // age
        if (aging) begin
            if (age_cycles == CYCLES_PER_US - 1) begin
                age_cycles <= 7'd0;
                if (age_left != 10'd0)
                    age_left <= age_left - 10'd1;
            end else
                age_cycles <= age_cycles + 7'd1;
        end
        if ((store_prim || store_spec) && !open_any) begin
            aging      <= 1'b1;
            age_cycles <= 7'd0;
            age_left   <= tf_limit;
        end

        if (store_prim) begin
            prim_wr      <= prim_wr + 10'd1;
            open_prims   <= open_prims + 8'd1;
            open_records <= open_records + 8'd1;
        end
        if (store_spec) begin
            spec_wr      <= spec_wr + 6'd1;
            open_specs   <= open_specs + 6'd1;
            open_records <= open_records + 8'd1;
        end

        // overflow record
        if (drop_prim) begin
            lost <= 1'b1;
            if (!drop_pending) begin
                drop_pending <= 1'b1;
                drop_count   <= 16'd1;
                drop_first   <= hold[63:32];
            end else if (drop_count != 16'hFFFF)
                drop_count <= drop_count + 16'd1;
        end
        if (flush)
            drop_pending <= 1'b0;

        // overflow flag, bit 16 of the primitive word
        if (drop_prim)
            drop_flag <= 1'b1;
        else if (store_prim)
            drop_flag <= 1'b0;

        // seal
        if (seal) begin
            desc_wr   <= desc_wr + 4'd1;
            open_prims   <= 8'd0;
            open_specs   <= 6'd0;
            open_records <= 8'd0;
            lost      <= 1'b0;
            aging     <= 1'b0;
        end

        // transmit
        if (frame_take) begin
            desc_rd    <= desc_rd + 4'd1;
            prims_left <= frame_primitives;
        end else if (record_next) begin
            if (prims_left != 8'd0) begin
                prims_left <= prims_left - 8'd1;
                prim_tx    <= prim_tx + 10'd1;
            end else
                spec_tx <= spec_tx + 6'd1;
        end
    end

endmodule
