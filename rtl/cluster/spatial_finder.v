// In-board spatial maximum search over the eight fit-engine result lanes.
module spatial_finder (
    input  wire         fit_clk,
    input  wire         fit_rst,
    input  wire [1:0]   ws,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   res_valid,
    input  wire [15:0]  res_slot,
    input  wire [383:0] res_tick,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]   res_peak,
    input  wire [127:0] res_energy,
    input  wire [135:0] res_onset,

    output reg  [7:0]   max_valid = 8'd0,
    output reg  [39:0]  max_channel = 40'd0,
    output reg  [383:0] max_tick = 384'd0,
    output reg  [127:0] max_energy = 128'd0,
    output reg  [135:0] max_onset = 136'd0,

    output reg  [3:0]   left_valid = 4'd0,
    output reg  [15:0]  left_row = 16'd0,
    output reg  [63:0]  left_energy = 64'd0,
    output reg  [47:0]  left_tick = 48'd0,
    output reg          left_closed = 1'b0,   // every candidate of left_tick has been presented
    output reg  [3:0]   right_valid = 4'd0,
    output reg  [15:0]  right_row = 16'd0,
    output reg  [63:0]  right_energy = 64'd0,
    output reg  [47:0]  right_tick = 48'd0,
    output reg          right_closed = 1'b0
);

// The engines run in lockstep, so lane 0 carries the valid, slot and tick of
// every lane and the copies of the other lanes are not used.
wire        in_valid = res_valid[0];
wire [1:0]  in_slot  = res_slot[1:0];
wire [47:0] in_tick  = res_tick[47:0];

integer p;

// INPUT STAGE
reg         q_valid = 1'b0;
reg  [1:0]  q_slot = 2'd0;
reg  [47:0] q_tick = 48'd0;
reg  [7:0]  q_peak = 8'd0;
reg [127:0] q_energy = 128'd0;

// The peak bits are cleared with the valid bits, so a peak bit is never set
// without its valid bit and the pair decisions need no valid term.
always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        q_valid <= 1'b0;
        q_peak  <= 8'd0;
    end else begin
        q_valid <= in_valid;
        q_peak  <= res_peak & {8{in_valid}};
    end

always @(posedge fit_clk) begin
    q_slot   <= in_slot;
    q_tick   <= in_tick;
    q_energy <= res_energy;
end

// TICK DISTANCES
// The ticks skipped between consecutive result sets saturate at 3, so a set
// further back is outside every window. The tick comparisons are made on the
// input, a cycle ahead of their use, for timing.
reg  [47:0] last_tick_1 = 48'd0;
reg  [47:0] last_tick_2 = 48'd0;
reg  [47:0] last_tick_3 = 48'd0;
reg         last_known = 1'b0;
reg  [2:0]  q_step = 3'd0;          // bit j-1: the set is j ticks after the last one

always @(posedge fit_clk)
    q_step <= {last_known && in_tick == last_tick_3,
               last_known && in_tick == last_tick_2,
               last_known && in_tick == last_tick_1};

wire [1:0] skip_1 = q_step[0] ? 2'd0 :
                    q_step[1] ? 2'd1 :
                    q_step[2] ? 2'd2 : 2'd3;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        last_known <= 1'b0;
    else if (in_valid && in_slot == 2'd2)
        last_known <= 1'b1;

always @(posedge fit_clk)
    if (in_valid && in_slot == 2'd2) begin
        last_tick_1 <= in_tick + 48'd1;
        last_tick_2 <= in_tick + 48'd2;
        last_tick_3 <= in_tick + 48'd3;
    end

// COMPARE STAGE INPUTS
reg         r_valid = 1'b0;
reg         r_set_end = 1'b0;      // r_valid and slot 2
reg  [1:0]  r_slot = 2'd0;
reg  [47:0] r_tick = 48'd0;
reg  [7:0]  r_peak = 8'd0;
reg [127:0] r_energy = 128'd0;
reg  [1:0]  r_skip_1 = 2'd3;
reg  [1:0]  r_skip_2 = 2'd3;
reg  [1:0]  r_skip_3 = 2'd3;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        r_valid   <= 1'b0;
        r_set_end <= 1'b0;
        r_peak    <= 8'd0;
        r_skip_2  <= 2'd3;
        r_skip_3  <= 2'd3;
    end else begin
        r_valid   <= q_valid;
        r_set_end <= q_valid && q_slot == 2'd2;
        r_peak    <= q_peak;
        if (r_set_end) begin
            r_skip_2 <= r_skip_1;
            r_skip_3 <= r_skip_2;
        end
    end

always @(posedge fit_clk) begin
    r_slot   <= q_slot;
    r_tick   <= q_tick;
    r_energy <= q_energy;
    r_skip_1 <= skip_1;
end

// Replicated enables and operand selects, each register with a few dozen
// loads at most. Every copy has its own always block marked keep, because
// yosys merges equal registers otherwise, even registers marked keep.
reg [95:0] line_shift = 96'd0;     // bit 12*lane + position - 1
reg [3:0]  tick_shift = 4'd0;      // one per set tick
reg [31:0] r_up_across = 32'd0;    // comparator 4*e+u: lane e against lane e-1
reg [31:0] r_down_across = 32'd0;  // comparator 4*e+u: lane e against lane e+1

genvar gc;
generate
    for (gc = 0; gc < 96; gc = gc + 1) begin : g_line_shift
        (* keep *)
        always @(posedge fit_clk or posedge fit_rst)
            if (fit_rst) line_shift[gc] <= 1'b0;
            else         line_shift[gc] <= q_valid;
    end

    for (gc = 0; gc < 4; gc = gc + 1) begin : g_tick_shift
        (* keep *)
        always @(posedge fit_clk or posedge fit_rst)
            if (fit_rst) tick_shift[gc] <= 1'b0;
            else         tick_shift[gc] <= q_valid && q_slot == 2'd2;
    end

    for (gc = 0; gc < 32; gc = gc + 1) begin : g_across
        (* keep *)
        always @(posedge fit_clk) begin
            r_up_across[gc]   <= q_slot == 2'd0 && (gc / 4) % 4 != 0;
            r_down_across[gc] <= q_slot == 2'd2 && (gc / 4) % 4 != 3;
        end
    end
endgenerate

// WINDOW
// The window is worked out from the skips that the compare stage will hold
// and registered with it. A window is three ticks at most, so the few sums
// that fit are decoded rather than added, once for each shift outcome.
function [2:0] reach;       // sets 1 to 3 back within width ticks
    input [1:0] width;
    input [1:0] first;
    input [1:0] second;
    input [1:0] third;
    begin
        reach[0] = first < width;
        reach[1] = (width == 2'd2 && first == 2'd0 && second == 2'd0) ||
                   (width == 2'd3 && (first == 2'd0 ? second <= 2'd1 : first == 2'd1 && second == 2'd0));
        reach[2] = width == 2'd3 && first == 2'd0 && second == 2'd0 && third == 2'd0;
    end
endfunction

reg  [3:0] r_window = 4'b0001;      // set j back lies within ws ticks

always @(posedge fit_clk)
    r_window <= {r_set_end ? reach(ws, skip_1, r_skip_1, r_skip_2) :
                             reach(ws, skip_1, r_skip_2, r_skip_3), 1'b1};

// RESULT LINES
// Each lane keeps its last twelve results in arrival order. With the current
// result at position 0, position p holds the result p slots earlier, so the
// same channel one set back is at 3, and the other channels of the lane and
// of the neighbouring lanes sit at fixed positions that depend only on the
// slot. A candidate is final when it leaves position 12.
// The peak bits act as the valid bits of the lines. They are cleared with the
// onset line pointers, so no entry from before a reset can leave with the
// onset of a later result.
reg [103:8] line_peak = 96'd0;      // bit 8*position + lane
reg  [7:0]  line_lost [0:12];
reg [127:0] line_energy [0:12];

initial
    for (p = 0; p < 13; p = p + 1) begin
        line_lost[p]   = 8'd0;
        line_energy[p] = 128'd0;
    end

// ONSET LINE
// The onsets only travel along the line, so they are kept in distributed
// RAM. Result k is written at address k on entry and read when the line
// holds it at position 12, which is two results behind the writes at most.
reg [135:0] onset_line [0:15];
reg [3:0]   onset_write = 4'd0;
reg [3:0]   onset_read = 4'd0;

integer o;
initial
    for (o = 0; o < 16; o = o + 1)
        onset_line[o] = 136'd0;

always @(posedge fit_clk)
    if (in_valid)
        onset_line[onset_write] <= res_onset;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        onset_write <= 4'd0;
        onset_read  <= 4'd0;
    end else begin
        if (in_valid)
            onset_write <= onset_write + 4'd1;
        if (r_valid)
            onset_read <= onset_read + 4'd1;
    end

// tap(lane, position): position 0 is the compare stage input
wire [7:0]   tap_peak   [0:11];
wire [127:0] tap_energy [0:11];

assign tap_peak[0]   = r_peak;
assign tap_energy[0] = r_energy;

genvar gp;
generate
    for (gp = 1; gp < 12; gp = gp + 1) begin : g_tap
        assign tap_peak[gp]   = line_peak[8*gp +: 8];
        assign tap_energy[gp] = line_energy[gp];
    end
endgenerate

// COMPARATORS
// Up neighbour (row - 1) sits at position 3u+1, in the lane above at slot 0.
// Down neighbour (row + 1) sits at position 3v+2, in the lane below at slot 2.
// The other column sits at position 3j of lane e^4.
// One comparison serves both candidates of a pair: the lower index wins on
// strictly greater, the higher index on greater or equal.
wire       slot_first = (r_slot == 2'd0);
wire       slot_last  = (r_slot == 2'd2);

reg [15:0] up_energy   [0:31];
reg        up_peak     [0:31];
reg [15:0] down_energy [0:31];
reg        down_peak   [0:31];

integer ce, cu;
always @* begin
    for (ce = 0; ce < 8; ce = ce + 1)
        for (cu = 0; cu < 4; cu = cu + 1) begin
            if (r_up_across[4*ce+cu] && ce % 4 != 0) begin
                up_energy[4*ce+cu] = tap_energy[3*cu+1][16*(ce-1) +: 16];
                up_peak[4*ce+cu]   = tap_peak[3*cu+1][ce-1];
            end else begin
                up_energy[4*ce+cu] = tap_energy[3*cu+1][16*ce +: 16];
                up_peak[4*ce+cu]   = tap_peak[3*cu+1][ce];
            end
            if (r_down_across[4*ce+cu] && ce % 4 != 3) begin
                down_energy[4*ce+cu] = tap_energy[3*cu+2][16*(ce+1) +: 16];
                down_peak[4*ce+cu]   = tap_peak[3*cu+2][ce+1];
            end else begin
                down_energy[4*ce+cu] = tap_energy[3*cu+2][16*ce +: 16];
                down_peak[4*ce+cu]   = tap_peak[3*cu+2][ce];
            end
        end
end

reg [31:0] up_pair;       // both peaks, within the window
reg [31:0] up_beaten;     // own energy > up neighbour
reg [31:0] down_pair;
reg [31:0] down_held;     // own energy >= down neighbour
reg [31:0] across_pair;
reg [31:0] across_win;    // own energy wins against the other column

integer pe, pu;
always @* begin
    for (pe = 0; pe < 8; pe = pe + 1)
        for (pu = 0; pu < 4; pu = pu + 1) begin
            if (slot_first)
                up_pair[4*pe+pu] = pe % 4 != 0 && pu < 3 && r_window[pu+1];
            else
                up_pair[4*pe+pu] = r_window[pu];
            up_pair[4*pe+pu] = up_pair[4*pe+pu] && r_peak[pe] && up_peak[4*pe+pu];

            if (slot_last)
                down_pair[4*pe+pu] = pe % 4 != 3 && r_window[pu];
            else
                down_pair[4*pe+pu] = pu < 3 && r_window[pu+1];
            down_pair[4*pe+pu] = down_pair[4*pe+pu] && r_peak[pe] && down_peak[4*pe+pu];

            // the same-set pair across the columns is judged once, by column 0
            across_pair[4*pe+pu] = r_window[pu] && !(pe >= 4 && pu == 0) && r_peak[pe] && tap_peak[3*pu][pe ^ 4];

            // Strict comparisons are written as less-than, because yosys
            // builds greater-than from a carry chain and an equality tree.
            up_beaten[4*pe+pu] = up_energy[4*pe+pu] < r_energy[16*pe +: 16];
            down_held[4*pe+pu] = r_energy[16*pe +: 16] >= down_energy[4*pe+pu];
            if (pe < 4)
                across_win[4*pe+pu] = r_energy[16*pe +: 16] >= tap_energy[3*pu][16*(pe+4) +: 16];
            else
                across_win[4*pe+pu] = tap_energy[3*pu][16*(pe-4) +: 16] < r_energy[16*pe +: 16];
        end
end

// The outcomes are applied one cycle later, when every entry has moved on by
// one position, to keep the comparators and the update in separate cycles.
// Pair and energy outcome are registered apart, so each comparator ends at a
// register, and they are combined on the way into the lines.
reg        s_valid = 1'b0;
reg        s_slot_first = 1'b0;
reg        s_slot_last = 1'b0;
reg [31:0] s_up_pair = 32'd0;
reg [31:0] s_up_beaten = 32'd0;
reg [31:0] s_down_pair = 32'd0;
reg [31:0] s_down_held = 32'd0;
reg [31:0] s_across_pair = 32'd0;
reg [31:0] s_across_win = 32'd0;

// A pair is only found on a valid result, and the pairs are cleared with
// s_valid, so they need no valid term of their own.
always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        s_valid       <= 1'b0;
        s_up_pair     <= 32'd0;
        s_down_pair   <= 32'd0;
        s_across_pair <= 32'd0;
    end else begin
        s_valid       <= r_valid;
        s_up_pair     <= up_pair;
        s_down_pair   <= down_pair;
        s_across_pair <= across_pair;
    end

always @(posedge fit_clk) begin
    s_slot_first <= slot_first;
    s_slot_last  <= slot_last;
    s_up_beaten  <= up_beaten;
    s_down_held  <= down_held;
    s_across_win <= across_win;
end

wire [31:0] s_up_lost     = s_up_pair & ~s_up_beaten;      // own candidate lost against up neighbour
wire [31:0] s_up_hit      = s_up_pair & s_up_beaten;       // up neighbour lost against own candidate
wire [31:0] s_down_lost   = s_down_pair & ~s_down_held;
wire [31:0] s_down_hit    = s_down_pair & s_down_held;
wire [31:0] s_across_lost = s_across_pair & ~s_across_win;
wire [31:0] s_across_hit  = s_across_pair & s_across_win;

// PAIR OUTCOMES
// beaten[q][lane] marks the entry now at position q of a lane as beaten.
reg [7:0] beaten [0:12];

integer be, bu, bp;
always @* begin
    for (bp = 0; bp < 13; bp = bp + 1)
        beaten[bp] = 8'd0;

    for (be = 0; be < 8; be = be + 1)
        for (bu = 0; bu < 4; bu = bu + 1) begin
            if (s_up_lost[4*be+bu] || s_down_lost[4*be+bu] || s_across_lost[4*be+bu])
                beaten[1][be] = 1'b1;

            if (s_up_hit[4*be+bu]) begin
                if (s_slot_first && be % 4 != 0) beaten[3*bu+2][be-1] = 1'b1;
                else                             beaten[3*bu+2][be] = 1'b1;
            end

            if (s_down_hit[4*be+bu]) begin
                if (s_slot_last && be % 4 != 3) beaten[3*bu+3][be+1] = 1'b1;
                else                            beaten[3*bu+3][be] = 1'b1;
            end

            if (s_across_hit[4*be+bu])
                beaten[3*bu+1][be ^ 4] = 1'b1;
        end
end

// LINE SHIFT
integer ke, kp;
always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        line_peak <= 96'd0;
    else
        for (ke = 0; ke < 8; ke = ke + 1) begin
            if (line_shift[12*ke])
                line_peak[8 + ke] <= r_peak[ke];
            for (kp = 2; kp < 13; kp = kp + 1)
                if (line_shift[12*ke+kp-1])
                    line_peak[8*kp + ke] <= line_peak[8*kp - 8 + ke];
        end

integer le, lp;
always @(posedge fit_clk)
    for (le = 0; le < 8; le = le + 1)
        for (lp = 1; lp < 13; lp = lp + 1)
            if (line_shift[12*le+lp-1]) begin
                if (lp == 1) begin
                    line_lost[1][le]             <= 1'b0;
                    line_energy[1][16*le +: 16] <= r_energy[16*le +: 16];
                end else begin
                    line_lost[lp][le]             <= line_lost[lp-1][le] | beaten[lp-1][le];
                    line_energy[lp][16*le +: 16] <= line_energy[lp-1][16*le +: 16];
                end
            end else
                line_lost[lp][le] <= line_lost[lp][le] | beaten[lp][le];

// SET TICKS
reg [47:0] set_tick_1 = 48'd0;
reg [47:0] set_tick_2 = 48'd0;
reg [47:0] set_tick_3 = 48'd0;
reg [47:0] set_tick_4 = 48'd0;

always @(posedge fit_clk) begin
    if (tick_shift[0]) set_tick_1 <= r_tick;
    if (tick_shift[1]) set_tick_2 <= set_tick_1;
    if (tick_shift[2]) set_tick_3 <= set_tick_2;
    if (tick_shift[3]) set_tick_4 <= set_tick_3;
end

// MAXIMA
// One cycle after a shift, position 12 holds slot s+1 of the set four back
// from the compared set, or slot 0 of the set three back when slot 2 was
// compared. Either way its tick is set_tick_4 by then.
reg  [1:0] out_slot;
wire [7:0] final_lost = line_lost[12] | beaten[12];

always @*
    if (s_slot_first)     out_slot = 2'd1;
    else if (s_slot_last) out_slot = 2'd0;
    else                  out_slot = 2'd2;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) max_valid <= 8'd0;
    else         max_valid <= {8{s_valid}} & line_peak[103:96] & ~final_lost;

integer e;
always @(posedge fit_clk)
    for (e = 0; e < 8; e = e + 1) begin
        max_channel[5*e +: 5] <= 5'd3 * e[4:0] + {3'd0, out_slot};
        max_tick[48*e +: 48]  <= set_tick_4;
    end

always @(posedge fit_clk) begin
    max_energy <= line_energy[12];
    max_onset  <= onset_line[onset_read - 4'd12];
end

// CANDIDATES TO THE NEIGHBOUR TRANSMITTERS
always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        left_valid   <= 4'd0;
        right_valid  <= 4'd0;
        left_closed  <= 1'b0;
        right_closed <= 1'b0;
    end else begin
        left_valid   <= r_peak[3:0] & {4{r_valid}};
        right_valid  <= r_peak[7:4] & {4{r_valid}};
        left_closed  <= r_valid && slot_last;
        right_closed <= r_valid && slot_last;
    end

integer n;
always @(posedge fit_clk) begin
    for (n = 0; n < 4; n = n + 1) begin
        left_row[4*n +: 4]  <= 4'd3 * n[3:0] + {2'd0, r_slot};
        right_row[4*n +: 4] <= 4'd3 * n[3:0] + {2'd0, r_slot};
    end
    left_energy  <= r_energy[63:0];
    right_energy <= r_energy[127:64];
    left_tick    <= r_tick;
    right_tick   <= r_tick;
end

endmodule
