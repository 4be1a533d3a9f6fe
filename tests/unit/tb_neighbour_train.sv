// Neighbour transmitter and serializer after resets of the lane domain alone: training for 64 frames, then idle.
`timescale 1ps/1ps
module tb_neighbour_train;

localparam integer TRAIN_FRAMES = 64;
localparam [43:0]  TRAIN_PAYLOAD = 44'hAB255451D1A;

integer passed = 0, failed = 0;

task automatic note(input bit ok, input string what);
    if (ok) passed = passed + 1;
    else begin
        failed = failed + 1;
        if (failed <= 30) $display("FAIL %0s at %0t ps", what, $time);
    end
endtask

reg fit_clk = 1'b0, lane_clk = 1'b0;
always #4158 fit_clk  = ~fit_clk;     // 120.24 MHz, three per tick
always #3564 lane_clk = ~lane_clk;    // 140.28 MHz, seven per frame

reg          fit_rst = 1'b1, lane_rst = 1'b1;
reg  [3:0]   cand_valid = 4'd0;
reg  [15:0]  cand_row = 16'd0;
reg  [63:0]  cand_energy = 64'd0;
reg  [47:0]  cand_tick = 48'd0;
reg          cand_closed = 1'b0;
wire [48:0]  tx_rd_data, tx_idle_word;
wire         tx_rd_en, tx_rd_empty;
wire [31:0]  peaks_dropped;
wire [2:0]   drop_number;
wire [47:0]  drop_tick;
wire [7:0]   lane_data;

// The transmitter is wired as on the board.
neighbour_tx u_tx (
    .fit_clk(fit_clk), .fit_rst(fit_rst),
    .cand_valid(cand_valid), .cand_row(cand_row), .cand_energy(cand_energy), .cand_tick(cand_tick),
    .cand_closed(cand_closed), .sob_valid(1'b0), .sob_tick(48'd0), .peaks_dropped(peaks_dropped),
    .drop_number(drop_number), .drop_tick(drop_tick),
    .lane_clk(lane_clk), .lane_rst(lane_rst), .rx_aligned(1'b1), .fallback(1'b0), .tx_train(1'b0),
    .tx_rd_en(tx_rd_en), .tx_rd_data(tx_rd_data), .tx_rd_empty(tx_rd_empty), .tx_idle_word(tx_idle_word));

neighbour_serializer u_ser (
    .lane_clk(lane_clk), .lane_rst(lane_rst), .word_read(tx_rd_en), .word(tx_rd_data),
    .word_empty(tx_rd_empty), .idle_word(tx_idle_word), .lane_data(lane_data));

// FIT SIDE
// Ticks run from 1000, every tick is closed, and one candidate on row 0
// comes every 37 ticks.
longint now = 1000;

initial begin
    wait (!fit_rst);
    forever begin
        @(negedge fit_clk);
        cand_tick   = now;
        cand_valid  = (now % 37 == 0) ? 4'b0001 : 4'b0000;
        cand_row    = 16'd0;
        cand_energy = 64'(now % 1000 + 10);
        cand_closed = 1'b0;
        @(negedge fit_clk);
        cand_valid  = 4'd0;
        @(negedge fit_clk);
        cand_closed = 1'b1;
        now = now + 1;
    end
end

// LANE CAPTURE
// Lane words are recorded from the release of the last lane reset on, with
// the tick of the fit side at each lane clock.
reg  [7:0] captured [0:8191];
longint    captured_tick [0:8191];
integer    captured_count = 0;

always @(posedge lane_clk)
    if (lane_rst)
        captured_count = 0;
    else if (captured_count < 8192) begin
        captured[captured_count] = lane_data;
        captured_tick[captured_count] = now;
        captured_count = captured_count + 1;
    end

// FRAME DECODE
// A frame is seven lane words, lowest positions first. The frame boundary is
// found as the phase of seven that decodes clean most often.
reg  [55:0] code = 56'd0;
wire [48:0] decoded;
wire        corrected, uncorrectable;
wire [6:0]  error_position;

secded_dec #(.N(56), .K(49)) u_decoder (
    .code(code), .data(decoded), .corrected(corrected), .uncorrectable(uncorrectable),
    .error_position(error_position));

function automatic [55:0] frame_at(input integer first);
    integer k;
    reg [55:0] frame;
    for (k = 0; k < 7; k = k + 1) begin
        frame[4*k +: 4]      = captured[first + k][3:0];
        frame[28 + 4*k +: 4] = captured[first + k][7:4];
    end
    return frame;
endfunction

// Frame kinds: Z the empty shifter (all zero), T train, I idle, P peak,
// M mark, B burst, X anything else
typedef struct { byte kind; integer watermark; longint tick; } frame_t;
frame_t frames [$];

task automatic decode_capture;
    integer phase, best_phase, best_clean, clean, i;
    frame_t f;
    best_phase = 0;
    best_clean = -1;
    for (phase = 0; phase < 7; phase = phase + 1) begin
        clean = 0;
        for (i = phase; i + 7 <= captured_count; i = i + 7) begin
            code = frame_at(i);
            #1;
            if (!uncorrectable && !corrected) clean = clean + 1;
        end
        if (clean > best_clean) begin
            best_clean = clean;
            best_phase = phase;
        end
    end
    frames.delete();
    for (i = best_phase; i + 7 <= captured_count; i = i + 7) begin
        code = frame_at(i);
        #1;
        f.tick = captured_tick[i];
        f.watermark = decoded[20:5];
        if (uncorrectable || corrected) f.kind = "X";
        else if (code == 56'd0) f.kind = "Z";
        else case (decoded[2:0])
            3'd0: f.kind = "I";
            3'd1: f.kind = "P";
            3'd2: f.kind = "M";
            3'd3: f.kind = "B";
            3'd4: f.kind = decoded[48:5] == TRAIN_PAYLOAD ? "T" : "X";
            default: f.kind = "X";
        endcase
        frames.push_back(f);
    end
    $display("  frame phase %0d, %0d of %0d frames clean", best_phase, best_clean, frames.size());
endtask

// JUDGEMENT AFTER ONE LANE RESET
// The first frame may be the empty shifter. Then exactly 64 train frames,
// allowing one more for the frame in flight at the release, then data frames
// only, and an idle frame that carries the current watermark soon after.
task automatic judge(input string name);
    integer i, first, trains, later_trains, bad, idle_at;
    string  text;
    bit     current;
    decode_capture();
    text = "";
    for (i = 0; i < frames.size() && i < 80; i = i + 1) text = {text, string'(frames[i].kind)};
    $display("%0s: %0s...", name, text);

    first = (frames.size() != 0 && frames[0].kind == "Z") ? 1 : 0;
    trains = 0;
    for (i = first; i < frames.size() && frames[i].kind == "T"; i = i + 1) trains = trains + 1;
    later_trains = 0;
    bad = 0;
    idle_at = -1;
    current = 0;
    for (i = first + trains; i < frames.size(); i = i + 1) begin
        if (frames[i].kind == "T") later_trains = later_trains + 1;
        if (frames[i].kind != "I" && frames[i].kind != "P") bad = bad + 1;
        if (frames[i].kind == "I" && idle_at < 0) idle_at = i - first - trains;
        if (frames[i].kind == "I" && i - first - trains < 20 && frames[i].watermark >= (frames[i].tick & 16'hFFFF) - 12)
            current = 1;
    end
    $display("%0s: %0d train frames, then %0d frames with %0d train and %0d neither idle nor peak; first idle %0d frames after training",
             name, trains, frames.size() - first - trains, later_trains, bad, idle_at);
    note(trains >= TRAIN_FRAMES && trains <= TRAIN_FRAMES + 1,
         $sformatf("%0s: 64 train frames after the reset (%0d)", name, trains));
    note(frames.size() - first - trains >= 100, $sformatf("%0s: frames follow the training", name));
    note(later_trains == 0 && bad == 0, $sformatf("%0s: only idle and peak frames after the training", name));
    note(idle_at == 0 || (idle_at > 0 && frames[first + trains].kind == "P"),
         $sformatf("%0s: the training is followed by idle", name));
    note(current, $sformatf("%0s: an idle frame with the current watermark within 20 frames", name));
endtask

task automatic lane_reset(input integer cycles);
    @(negedge lane_clk) lane_rst = 1'b1;
    repeat (cycles) @(negedge lane_clk);
    lane_rst = 1'b0;
endtask

// frames after the release
task automatic frames_after(input integer count);
    repeat (7 * count) @(negedge lane_clk);
endtask

initial begin
    repeat (6) @(negedge fit_clk);
    fit_rst = 1'b0;
    lane_rst = 1'b0;
    frames_after(300);

    // held 3 us, as by a control bit
    lane_reset(421);
    frames_after(250);
    judge("reset of 3 us");

    // a short reset
    lane_reset(4);
    frames_after(250);
    judge("reset of 4 lane clocks");

    // a second reset in the middle of the training restarts it
    lane_reset(30);
    frames_after(30);
    lane_reset(9);
    frames_after(250);
    judge("reset during the training");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

endmodule
