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
wire        address_spectrum = (reg_address[15:12] != 4'd0) && (reg_address[15:12] < 4'd7);
wire        address_counter  = (reg_address[15:5] == 11'h00C) && (reg_address[4:0] < 5'd24);
wire [4:0]  channel          = address_counter ? reg_address[4:0] : reg_address[14:10] - 5'd4;

// channel to lane and slot
reg  [2:0]  channel_lane;
reg  [1:0]  channel_slot;
/* verilator lint_off UNUSEDSIGNAL */
reg  [4:0]  channel_quotient;
reg  [4:0]  channel_remainder;
/* verilator lint_on UNUSEDSIGNAL */
always @* begin
    channel_quotient  = channel / 5'd3;
    channel_remainder = channel % 5'd3;
    channel_lane      = channel_quotient[2:0];
    channel_slot      = channel_remainder[1:0];
end

reg         busy = 1'b0;
reg  [7:0]  req_pending = 8'd0;      // one bit for the lane of the request
reg         req_clear = 1'b0;
reg  [11:0] req_address = 12'd0;

wire [7:0]   lane_taken;
wire [7:0]   lane_done;
wire [255:0] lane_data;      // zero unless the lane is done

always @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) begin
        busy        <= 1'b0;
        req_pending <= 8'd0;
        reg_ack     <= 1'b0;
    end else begin
        reg_ack     <= 1'b0;
        req_pending <= req_pending & ~lane_taken;

        if (reg_valid && !busy && (address_counter || address_spectrum)) begin
            busy        <= 1'b1;
            req_pending <= 8'd1 << channel_lane;
            req_clear   <= reg_write && !address_counter;
            req_address <= address_counter ? {2'b11, 8'd0, channel_slot} : {channel_slot, reg_address[9:0]};
        end

        if (|lane_done) begin
            busy    <= 1'b0;
            reg_ack <= 1'b1;
        end
    end

reg  [31:0] done_data;
integer e;
always @* begin
    done_data = 32'd0;
    for (e = 0; e < 8; e = e + 1)
        done_data = done_data | lane_data[32*e +: 32];
end

always @(posedge fit_clk)
    if (|lane_done)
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

        spectra_lane u_lane (
            .fit_clk(fit_clk),
            .fit_rst(fit_rst),
            .count_valid(peak),
            .count_address({slot, bin}),
            .req_valid(req_pending[gl]),
            .req_clear(req_clear),
            .req_address(req_address),
            .req_taken(lane_taken[gl]),
            .done(lane_done[gl]),
            .done_data(lane_data[32*gl +: 32])
        );
    end
endgenerate

endmodule
