// Spatial finder reset in mid-stream: nothing presented before the reset leaves after it.
`timescale 1ns/1ps
module tb_finder_reset;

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
reg  [1:0]   ws = 2'd1;
reg  [7:0]   res_valid = 0;
reg  [15:0]  res_slot = 0;
reg  [383:0] res_tick = 0;
reg  [7:0]   res_peak = 0;
reg  [127:0] res_energy = 0;
reg  [135:0] res_onset = 0;

wire [7:0]   max_valid;
wire [39:0]  max_channel;
wire [383:0] max_tick;
wire [127:0] max_energy;
wire [135:0] max_onset;

spatial_finder dut (
    .fit_clk(fit_clk), .fit_rst(fit_rst), .ws(ws),
    .res_valid(res_valid), .res_slot(res_slot), .res_tick(res_tick), .res_peak(res_peak),
    .res_energy(res_energy), .res_onset(res_onset),
    .max_valid(max_valid), .max_channel(max_channel), .max_tick(max_tick), .max_energy(max_energy),
    .max_onset(max_onset),
    .left_valid(), .left_row(), .left_energy(), .left_tick(), .left_closed(),
    .right_valid(), .right_row(), .right_energy(), .right_tick(), .right_closed());

// CANDIDATES
// One candidate per tick, taking turns on channels 0, 6 and 21, which are
// not neighbours of each other, so every candidate is an in-board maximum
// and each channel peaks every third tick.
function automatic integer channel_of(input integer tick);
    case (tick % 3)
    0:       channel_of = 0;
    1:       channel_of = 6;
    default: channel_of = 21;
    endcase
endfunction

function automatic integer energy_of(input integer tick);
    energy_of = 1000 + (tick * 13) % 30000;
endfunction

function automatic integer onset_of(input integer tick);
    onset_of = -(1 + (tick * 37) % 40000);
endfunction

function automatic string entry(input integer channel, input integer tick, input integer energy,
                                input integer onset);
    entry = $sformatf("channel %0d tick %0d energy %0d onset %0d", channel, tick, energy, onset);
endfunction

// OUTPUT CAPTURE
string  got [$];
integer got_tick [$];
integer e;

always @(posedge fit_clk)
    for (e = 0; e < 8; e = e + 1)
        if (max_valid[e]) begin
            got.push_back(entry(max_channel[5*e +: 5], max_tick[48*e +: 48], max_energy[16*e +: 16],
                                $signed(max_onset[17*e +: 17])));
            got_tick.push_back(max_tick[48*e +: 48]);
        end

// STIMULUS
// A set is three results, one per slot. stop_after cuts the set short after
// that many slots, as a reset of the fit engines does.
task automatic present(input integer tick, input integer stop_after, input bit with_peak);
    integer s, lane, channel;
    channel = with_peak ? channel_of(tick) : -1;
    for (s = 0; s < 3 && s < stop_after; s = s + 1) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            res_valid[lane]           <= 1'b1;
            res_slot[2*lane +: 2]     <= s;
            res_tick[48*lane +: 48]   <= tick;
            res_peak[lane]            <= channel == 3 * lane + s;
            res_energy[16*lane +: 16] <= channel == 3 * lane + s ? energy_of(tick) : 0;
            res_onset[17*lane +: 17]  <= channel == 3 * lane + s ? onset_of(tick) : 0;
        end
        @(posedge fit_clk);
    end
    res_valid <= 8'd0;
    res_peak  <= 8'd0;
endtask

initial begin
    integer trial, offset, hold, sets_before, sets_after, tick, first_new, i, k, found, late;
    string want [$];

    repeat (4) @(posedge fit_clk);
    fit_rst <= 1'b0;
    repeat (4) @(posedge fit_clk);

    // Every trial resets at another point of the stream: after a whole set
    // or inside one, held for one to four cycles, with 2 to 9 sets in the
    // lines. The sets after the reset continue the tick axis with a gap.
    tick = 1000;
    for (trial = 0; trial < 48; trial = trial + 1) begin
        sets_before = 2 + trial % 8;
        offset = trial % 3;
        hold   = 1 + (trial / 3) % 4;
        sets_after  = 10;

        for (i = 0; i < sets_before; i = i + 1) begin
            present(tick, 3, 1);
            tick = tick + 1;
        end
        if (offset != 0) begin
            present(tick, offset, 1);
            tick = tick + 1;
        end

        fit_rst <= 1'b1;
        repeat (hold) @(posedge fit_clk);
        fit_rst <= 1'b0;
        got.delete();
        got_tick.delete();

        repeat (3 * (trial % 5)) @(posedge fit_clk);
        tick = tick + 7;
        first_new = tick;
        want.delete();
        for (i = 0; i < sets_after; i = i + 1) begin
            present(tick, 3, 1);
            want.push_back(entry(channel_of(tick), tick, energy_of(tick), onset_of(tick)));
            tick = tick + 1;
        end

        // flush: sets without candidates push the last ones out
        for (i = 0; i < 8; i = i + 1) begin
            present(tick, 3, 0);
            tick = tick + 1;
        end
        fit_rst <= 1'b1;
        @(posedge fit_clk);
        fit_rst <= 1'b0;
        repeat (4) @(posedge fit_clk);

        // nothing from before the reset, and every candidate after it exactly
        late = 0;
        foreach (got_tick[k])
            if (got_tick[k] < first_new) begin
                late = late + 1;
                if (late <= 2)
                    $display("  trial %0d: after the reset left %0s", trial, got[k]);
            end
        note(late == 0, $sformatf("trial %0d (reset after %0d sets and %0d slots, %0d cycles): %0d candidates from before the reset left after it",
                                  trial, sets_before, offset, hold, late));
        foreach (want[i]) begin
            found = 0;
            foreach (got[k])
                if (got[k] == want[i]) found = 1;
            note(found == 1, $sformatf("trial %0d: %0s missing or changed", trial, want[i]));
        end
        note(got.size() == want.size() + late, $sformatf("trial %0d: %0d maxima for %0d candidates", trial,
                                                        got.size(), want.size()));
        tick = tick + 20;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

endmodule
