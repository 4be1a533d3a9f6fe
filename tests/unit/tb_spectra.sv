// Spectra: increments, saturation, clear against increment of one bin, peak counters across a reset and their wrap.
`timescale 1ns/1ps
module tb_spectra;

integer passed = 0, failed = 0;

task automatic note(input ok, input string what);
    if (ok) passed = passed + 1;
    else begin
        failed = failed + 1;
        if (failed <= 30) $display("FAIL %0s at %0t ns", what, $time);
    end
endtask

reg fit_clk = 1'b0;
always #4.158 fit_clk = ~fit_clk;

reg          fit_rst = 1'b1;
reg  [2:0]   shift = 3'd4;
reg  [7:0]   res_valid = 0;
reg  [15:0]  res_slot = 0;
reg  [7:0]   res_peak = 0;
reg  [127:0] res_energy = 0;
reg          reg_valid = 1'b0, reg_write = 1'b0;
reg  [15:0]  reg_address = 0;
wire         reg_ack;
wire [31:0]  reg_rdata;

spectra dut (
    .fit_clk(fit_clk), .fit_rst(fit_rst), .shift(shift),
    .res_valid(res_valid), .res_slot(res_slot), .res_peak(res_peak), .res_energy(res_energy),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata));

// REFERENCE
// Bin of a peak: min(1023, E >> shift).
longint spectrum [24][1024];
longint peaks [24];
integer seed = 13;

function automatic integer bin_of(input integer energy);
    integer b;
    b = energy >> shift;
    return b > 1023 ? 1023 : b;
endfunction

// One set of results: slots 0, 1 and 2 of all lanes on three consecutive
// cycles. peak_mask has one bit per channel, energies are per channel.
integer set_energy [24];

task automatic present(input reg [23:0] peak_mask, input integer gap);
    integer s, lane, ch;
    for (s = 0; s < 3; s = s + 1) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            ch = 3 * lane + s;
            res_valid[lane]           <= 1'b1;
            res_slot[2*lane +: 2]     <= s;
            res_peak[lane]            <= peak_mask[ch];
            res_energy[16*lane +: 16] <= set_energy[ch];
            if (peak_mask[ch]) begin
                if (spectrum[ch][bin_of(set_energy[ch])] != 64'hFFFFFFFF)
                    spectrum[ch][bin_of(set_energy[ch])] += 1;
                peaks[ch] += 1;
            end
        end
        @(posedge fit_clk);
    end
    res_valid <= 8'd0;
    res_peak  <= 8'd0;
    repeat (gap) @(posedge fit_clk);
endtask

task automatic access(input write, input [15:0] address, output [31:0] data);
    integer n;
    reg_valid   <= 1'b1;
    reg_write   <= write;
    reg_address <= address;
    @(posedge fit_clk);
    reg_valid <= 1'b0;
    n = 0;
    while (!reg_ack && n < 50) begin
        @(posedge fit_clk);
        n = n + 1;
    end
    data = reg_rdata;
    if (!reg_ack) note(1'b0, $sformatf("no acknowledge for %h", address));
    @(posedge fit_clk);
endtask

function automatic [15:0] bin_address(input integer ch, input integer b);
    return 16'h1000 + 1024 * ch + b;
endfunction

task automatic check_channel(input integer ch, input string label);
    integer b, bad;
    reg [31:0] value;
    bad = 0;
    for (b = 0; b < 1024; b = b + 1) begin
        access(1'b0, bin_address(ch, b), value);
        if (value != spectrum[ch][b]) begin
            if (bad < 3) $display("  %0s: channel %0d bin %0d reads %0d, expected %0d", label, ch, b, value,
                                  spectrum[ch][b]);
            bad = bad + 1;
        end
    end
    note(bad == 0, $sformatf("%0s: channel %0d spectrum", label, ch));
    access(1'b0, 16'h0180 + ch, value);
    note(value == peaks[ch], $sformatf("%0s: channel %0d peak counter %0d, expected %0d", label, ch, value,
                                       peaks[ch]));
endtask

// Peaks of one channel are at least three sets apart.
task automatic random_sets(input integer sets, input integer density);
    integer i, ch, last [24];
    reg [23:0] mask;
    for (ch = 0; ch < 24; ch = ch + 1) last[ch] = -10;
    for (i = 0; i < sets; i = i + 1) begin
        mask = 24'd0;
        for (ch = 0; ch < 24; ch = ch + 1) begin
            set_energy[ch] = ($unsigned($random(seed)) % 4 == 0) ? $unsigned($random(seed)) % 65536 : $unsigned($random(seed)) % 4000;
            if (i - last[ch] >= 3 && ($unsigned($random(seed)) % 100) < density) begin
                mask[ch] = 1'b1;
                last[ch] = i;
            end
        end
        present(mask, $unsigned($random(seed)) % 3 == 0 ? $unsigned($random(seed)) % 4 : 0);
    end
endtask

// CLEAR AGAINST INCREMENT
// A clear request of a bin and a peak into the same bin, offset by `delta`
// cycles (negative: peak first). Same cycle: the clear wins and the bin is 0.
task automatic clear_against_peak(input integer ch, input integer delta);
    reg [31:0] value;
    integer b, lane, slot, n;
    reg [23:0] mask;
    b = 77;
    lane = ch / 3;
    slot = ch % 3;
    spectrum[ch][b] = 5;
    for (n = 0; n < 5; n = n + 1) begin
        set_energy[ch] = b << shift;
        mask = 24'd0; mask[ch] = 1'b1;
        present(mask, 6);
    end
    set_energy[ch] = b << shift;
    // peak of channel ch in slot `slot` of a set starting at cycle s0
    fork
        begin
            if (delta > 0) repeat (delta) @(posedge fit_clk);
            mask = 24'd0; mask[ch] = 1'b1;
            repeat (3 - slot) @(posedge fit_clk);   // lines the peak's own cycle up with the request
            present(mask, 0);
        end
        begin
            if (delta < 0) repeat (-delta) @(posedge fit_clk);
            repeat (3) @(posedge fit_clk);
            access(1'b1, bin_address(ch, b), value);
        end
    join
    repeat (10) @(posedge fit_clk);
    access(1'b0, bin_address(ch, b), value);
    if (delta == 0)
        note(value == 0, $sformatf("clear and increment in one cycle: bin reads %0d, expected 0", value));
    else if (delta >= 8)
        note(value == 1, $sformatf("increment %0d cycles after the clear: bin reads %0d, expected 1", delta, value));
    else if (delta <= -8)
        note(value == 0, $sformatf("increment %0d cycles before the clear: bin reads %0d, expected 0", -delta, value));
    else
        note(value <= 1, $sformatf("clear and increment %0d cycles apart: bin reads %0d, expected 0 or 1", delta, value));
    spectrum[ch][b] = value;
endtask

initial begin
    reg [31:0] value;
    integer ch, b, d;
    for (ch = 0; ch < 24; ch = ch + 1) begin
        peaks[ch] = 0;
        for (b = 0; b < 1024; b = b + 1) spectrum[ch][b] = 0;
        set_energy[ch] = 0;
    end
    repeat (4) @(posedge fit_clk);
    fit_rst <= 1'b0;
    repeat (4) @(posedge fit_clk);

    // increments at three shifts
    shift = 3'd4;
    random_sets(3000, 30);
    shift = 3'd0;
    random_sets(2000, 30);
    shift = 3'd6;
    random_sets(2000, 30);
    repeat (10) @(posedge fit_clk);
    check_channel(0, "random peaks");
    check_channel(13, "random peaks");
    check_channel(23, "random peaks");

    // saturation at 2^32 - 1
    shift = 3'd0;
    dut.g_lane[1].u_lane.memory[12'h000 + 500] = 32'hFFFFFFFD;   // channel 3, bin 500
    spectrum[3][500] = 64'hFFFFFFFD;
    for (b = 0; b < 5; b = b + 1) begin
        set_energy[3] = 500;
        present(24'd1 << 3, 9);
    end
    access(1'b0, bin_address(3, 500), value);
    note(value == 32'hFFFFFFFF, $sformatf("bin saturates at 2^32 - 1, reads %h", value));

    // peak counters wrap at 2^32; channel 4 is lane 1, slot 1
    dut.g_lane[1].u_lane.memory[12'hC00 + 1] = 32'hFFFFFFFE;
    peaks[4] = 0;
    for (b = 0; b < 3; b = b + 1) begin
        set_energy[4] = 100;
        present(24'd1 << 4, 9);
    end
    peaks[4] = 1;
    access(1'b0, 16'h0180 + 4, value);
    note(value == 32'd1, $sformatf("peak counter wraps to 1, reads %h", value));

    // a clear and an increment of one bin
    for (d = -10; d <= 10; d = d + 1)
        clear_against_peak(7, d);

    // a reset of the domain keeps spectra and peak counters
    repeat (10) @(posedge fit_clk);
    fit_rst <= 1'b1;
    repeat (3) @(posedge fit_clk);
    fit_rst <= 1'b0;
    repeat (3) @(posedge fit_clk);
    check_channel(0, "after a fit_clk reset");
    check_channel(13, "after a fit_clk reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

endmodule
