// Per-channel energy spectra and peak counters with register access.
module spectra (
    input  wire         fit_clk,
    input  wire         fit_rst,
    input  wire [2:0]   shift,

    input  wire [7:0]   res_valid,
    input  wire [15:0]  res_slot,
    input  wire [7:0]   res_peak,
    input  wire [127:0] res_energy,

    input  wire         reg_valid,     // one-cycle request
    input  wire         reg_write,     // write clears the bin
    input  wire [15:0]  reg_address,
    output reg          reg_ack = 1'b0,
    output reg  [31:0]  reg_rdata = 32'd0
);

// REGISTER REQUEST
// One request is served at a time. Requests that come while one is still
// in flight are ignored, because the register bridge waits for the
// acknowledge before it sends the next one. A request waits in req_* until
// its lane has a cycle without a peak or a counter increment. For a spectrum
// bin this orders an increment and a clear of one bin that arrive together
// increment first, so the bin reads zero afterwards. A write to a peak
// counter reads it.
reg         busy = 1'b0;
reg         taken_valid = 1'b0;
reg         taken_write = 1'b0;
reg  [15:0] taken_address = 16'd0;

// The request is decoded in the cycle after it is taken. Channel c sits in lane
// c / 3, slot c % 3, and the table is built at elaboration so that no
// divider or subtractor is left on the path.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDSIGNAL */
function [4:0] place_of;
    input [4:0] index;
    input [4:0] first;          // index of channel 0
    integer c, lane_c, slot_c;
    begin
        place_of = 5'd0;
        for (c = 0; c < 24; c = c + 1) begin
            lane_c = c / 3;
            slot_c = c % 3;
            if (index == first + c)
                place_of = {lane_c[2:0], slot_c[1:0]};
        end
    end
endfunction
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */

wire        address_spectrum = (taken_address[15:12] != 4'd0) && (taken_address[15:12] < 4'd7);
wire        address_counter  = (taken_address[15:5] == 11'h00C) && (taken_address[4:0] < 5'd24);
wire [4:0]  place            = address_counter ? place_of(taken_address[4:0], 5'd0)
                                               : place_of(taken_address[14:10], 5'd4);
wire [2:0]  channel_lane     = place[4:2];
wire [1:0]  channel_slot     = place[1:0];

reg  [7:0]  req_pending = 8'd0;      // one bit for the lane of the request
reg         req_clear = 1'b0;

// The decode is registered once more before it leaves for the lanes, which
// sit far apart, so each lane sees only registers.
reg         decoded_valid   = 1'b0;
reg         decoded_void    = 1'b0;
reg         decoded_clear   = 1'b0;
reg  [7:0]  decoded_lane    = 8'd0;  // one-hot
reg  [11:0] decoded_address = 12'd0;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst)
        decoded_valid <= 1'b0;
    else
        decoded_valid <= taken_valid;

always @(posedge fit_clk)
    if (taken_valid) begin
        decoded_void    <= !address_counter && !address_spectrum;
        decoded_clear   <= taken_write && !address_counter;
        decoded_lane    <= 8'd1 << channel_lane;
        decoded_address <= address_counter ? {2'b11, 8'd0, channel_slot} : {channel_slot, taken_address[9:0]};
    end

wire [7:0]   lane_taken;
wire [7:0]   lane_done;
wire [255:0] lane_data;      // zero unless the lane is done

// An address outside the spectra and the peak counters is answered at once
// with zero, so the register port never waits on it.
wire        request_void = decoded_valid && decoded_void;

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        busy        <= 1'b0;
        taken_valid <= 1'b0;
        req_pending <= 8'd0;
        reg_ack     <= 1'b0;
    end else begin
        reg_ack     <= 1'b0;
        taken_valid <= 1'b0;
        req_pending <= req_pending & ~lane_taken;

        if (reg_valid && !busy) begin
            busy        <= 1'b1;
            taken_valid <= 1'b1;
        end

        if (decoded_valid && !decoded_void) begin
            req_pending <= decoded_lane;
            req_clear   <= decoded_clear;
        end

        if (|lane_done || request_void) begin
            busy    <= 1'b0;
            reg_ack <= 1'b1;
        end
    end

always @(posedge fit_clk)
    if (reg_valid && !busy) begin
        taken_write   <= reg_write;
        taken_address <= reg_address;
    end

reg  [31:0] done_data;
integer e;
always @* begin
    done_data = 32'd0;
    for (e = 0; e < 8; e = e + 1)
        done_data = done_data | lane_data[32*e +: 32];
end

always @(posedge fit_clk)
    if (|lane_done || request_void)
        reg_rdata <= done_data;

// LANES
// Scalers survive a reset of the domain, like the spectra.
genvar gl;
generate
    for (gl = 0; gl < 8; gl = gl + 1) begin : g_lane
        wire [1:0]  slot   = res_slot[2*gl +: 2];
        wire        peak   = res_valid[gl] && res_peak[gl] && slot != 2'd3;
        wire [15:0] energy = res_energy[16*gl +: 16];

        // bin = min(1023, energy >> shift), from a three-step shifter and
        // a saturation flag taken on the unshifted energy
        reg over;
        always @*
            case (shift)
            3'd0:    over = |energy[15:10];
            3'd1:    over = |energy[15:11];
            3'd2:    over = |energy[15:12];
            3'd3:    over = |energy[15:13];
            3'd4:    over = |energy[15:14];
            3'd5:    over = energy[15];
            default: over = 1'b0;
            endcase

        wire [15:0] shift_1 = shift[0] ? {1'b0, energy[15:1]} : energy;
        wire [13:0] shift_2 = shift[1] ? shift_1[15:2] : shift_1[13:0];
        wire [9:0]  shift_4 = shift[2] ? shift_2[13:4] : shift_2[9:0];
        wire [9:0]  bin     = shift_4 | {10{over}};

        // The bin is registered before the lane, so that the shifter is not in
        // front of the lane's hazard compare.
        reg        count_valid   = 1'b0;
        reg [11:0] count_address = 12'd0;

        always @(posedge fit_clk) begin
            count_valid   <= peak;
            count_address <= {slot, bin};
        end

        // Each lane keeps the address of its own requests next to its
        // hazard compare. The lane uses it only while its request is
        // pending, and then it holds that request's address.
        reg [11:0] lane_address = 12'd0;

        always @(posedge fit_clk)
            if (decoded_valid && !decoded_void && decoded_lane[gl])
                lane_address <= decoded_address;

        spectra_lane u_lane (
            .fit_clk(fit_clk),
            .fit_rst(fit_rst),
            .count_valid(count_valid),
            .count_address(count_address),
            .req_valid(req_pending[gl]),
            .req_clear(req_clear),
            .req_address(lane_address),
            .req_taken(lane_taken[gl]),
            .done(lane_done[gl]),
            .done_data(lane_data[32*gl +: 32])
        );
    end
endgenerate

endmodule
