`timescale 1ps/1ps
// Sample-link senders of one board, serialising per-tick lane words mesochronous with exp_clk.
module tb_sample_tx #(
    parameter MAX_TICKS  = 16384,
    parameter BOARD      = 0,
    parameter EXP_PERIOD = 24950        // nominal tick in ps; bit n sits n/14 of it after the edge
) (
    input  wire        exp_clk,
    input  wire [31:0] go_tick,         // first tick of the scenario stream, all ones before it is known
    output wire [29:0] lanes
);

// STIMULUS
// Until the scenario starts the senders send training words and then idle
// frames of constant samples with a running count (64 frames, one per count).
reg [419:0] words [0:MAX_TICKS-1];      // lane 5l+k of a tick in [14(5l+k)+13 : 14(5l+k)]
reg [419:0] idle [0:63];
integer     train_ticks = 400;
integer     skew [0:29];                // ps after the tick edge, whole and fractional bits
string      word_file;
string      skew_file;
integer     i;

initial begin
    for (i = 0; i < MAX_TICKS; i = i + 1)
        words[i] = 420'd0;
    for (i = 0; i < 64; i = i + 1)
        idle[i] = 420'd0;
    if ($value$plusargs($sformatf("idle%0d=%%s", BOARD), word_file))
        $readmemh(word_file, idle);
    if ($value$plusargs("train_ticks=%d", train_ticks)) begin end
    for (i = 0; i < 30; i = i + 1)
        skew[i] = 0;
    if ($value$plusargs($sformatf("lanes%0d=%%s", BOARD), word_file))
        $readmemh(word_file, words);
    if ($value$plusargs($sformatf("skew%0d=%%s", BOARD), skew_file))
        $readmemh(skew_file, skew);
end

// SKEW CHANGE
// From scenario tick skew_change on, the lanes take a second set of skews,
// as after a relock of the sender's own clock.
integer skew_after [0:29];
integer skew_change = -1;

initial begin
    for (i = 0; i < 30; i = i + 1)
        skew_after[i] = 0;
    if ($value$plusargs($sformatf("skew_after%0d=%%s", BOARD), skew_file)) begin
        $readmemh(skew_file, skew_after);
        if ($value$plusargs("skew_change=%d", skew_change)) begin end
    end
end

function integer lane_skew;
    input integer lane;
    input integer at;
    begin
        if (skew_change >= 0 && go_tick != 32'hFFFFFFFF && at >= go_tick + skew_change)
            lane_skew = skew_after[lane];
        else
            lane_skew = skew[lane];
    end
endfunction

// EDGE TIMES
// Every lane process works from the recorded edge of its tick, so a slow
// phase drift of exp_clk moves the bits with it.
time    edge_time [0:63];
integer edges = 0;

always @(posedge exp_clk) begin
    edge_time[edges % 64] = $time;
    edges = edges + 1;
end

// LANE SERIALISERS
// Explicit waits instead of delayed nonblocking assignments, because the
// simulator evaluates the right-hand side of those late inside loops.
genvar g;
generate
    for (g = 0; g < 30; g = g + 1) begin : g_lane
        reg     out = 1'b0;
        integer tick = 0;
        integer bit_index;
        time    target;
        reg [13:0] word;

        initial begin
            forever begin
                wait (edges > tick);
                if (go_tick == 32'hFFFFFFFF || tick < go_tick)
                    word = (tick < train_ticks) ? 14'b00000001111111 : idle[tick % 64][14*g +: 14];
                else if (tick - go_tick < MAX_TICKS)
                    word = words[tick - go_tick][14*g +: 14];
                else
                    word = 14'd0;
                for (bit_index = 0; bit_index < 14; bit_index = bit_index + 1) begin
                    target = edge_time[tick % 64] + lane_skew(g, tick) + (bit_index * EXP_PERIOD) / 14;
                    if (target > $time)
                        #(target - $time);
                    out = word[bit_index];
                end
                tick = tick + 1;
            end
        end

        assign lanes[g] = out;
    end
endgenerate

endmodule
