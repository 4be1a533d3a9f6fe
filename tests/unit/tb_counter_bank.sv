// Counter bank against a model of every source's full count.
`timescale 1ps/1ps

module bank_harness #(
    parameter SOURCES = 34,
    parameter [SOURCES-1:0] WIDE = {SOURCES{1'b0}},
    parameter SEED    = 1,
    parameter CYCLES  = 40000
) ();

integer passed = 0, failed = 0;
reg     done = 1'b0;

reg clk = 1'b0;
always #3564 clk = ~clk;

// DEVICE
reg  [8*SOURCES-1:0] low = {8*SOURCES{1'b0}};
reg                  read = 1'b0;
reg  [5:0]           read_index = 6'd0;
reg                  read_cancel = 1'b0;
wire                 read_done;
wire [31:0]          read_value;

counter_bank #(.SOURCES(SOURCES), .WIDE(WIDE)) dut (
    .clk(clk), .low(low), .read(read), .read_index(read_index), .read_cancel(read_cancel),
    .read_done(read_done), .read_value(read_value));

task automatic note(input ok, input [8*80-1:0] what);
    if (ok)
        passed = passed + 1;
    else begin
        failed = failed + 1;
        if (failed <= 20) $display("FAIL %m: %0s at %0t", what, $time);
    end
endtask

// MODEL
// Every source counts its events in full here, and its low bits are what it
// shows the bank. Some counts start just below the 32-bit wrap, loaded into
// the block RAM before the first clock with low bits of zero, so they wrap
// during the run.
reg [31:0] count [0:SOURCES-1];
reg [31:0] history [0:SOURCES-1][0:15];     // count as seen in each of the last 16 cycles
integer    quiet [0:SOURCES-1];              // cycles since the last event of a narrow source
integer    cycle = 0;
integer    seed = SEED;
reg        traffic = 1'b1;
integer    rate = 30;                         // percent
integer    s, h;

function automatic [31:0] preload(input integer source);
    preload = (source % 3 == 0) ? 32'hFFFF_F800 : (source % 3 == 1) ? 32'h00FF_FF00 : 32'd0;
endfunction

initial begin
    for (s = 0; s < SOURCES; s = s + 1) begin
        count[s] = preload(s);
        quiet[s] = 100;
        for (h = 0; h < 16; h = h + 1)
            history[s][h] = count[s];
    end
    #1;
    for (s = 0; s < SOURCES; s = s + 1) begin
        dut.g_half[0].u_ram.mem[2*s]     = count[s][8:0];
        dut.g_half[0].u_ram.mem[2*s + 1] = count[s][17:9];
        dut.g_half[1].u_ram.mem[2*s]     = count[s][26:18];
        dut.g_half[1].u_ram.mem[2*s + 1] = {4'd0, count[s][31:27]};
    end
end

// A narrow source moves once in three clocks at most, like a frame event.
// A wide source moves by up to four a clock, like a PRBS checker, and runs
// at that limit in bursts.
integer step;
reg     burst = 1'b0;

always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle % 2000 == 0)
        burst = ($unsigned($random(seed)) % 4) == 0;
    for (s = 0; s < SOURCES; s = s + 1) begin
        step = 0;
        if (traffic) begin
            if (WIDE[s])
                step = burst ? 4 : (($unsigned($random(seed)) % 100) < rate) ? $unsigned($random(seed)) % 5 : 0;
            else if (quiet[s] >= 2 && (burst || ($unsigned($random(seed)) % 100) < rate))
                step = 1;
        end
        quiet[s] = (step != 0) ? 0 : quiet[s] + 1;
        count[s] = count[s] + step;
        for (h = 15; h > 0; h = h - 1)
            history[s][h] = history[s][h-1];
        history[s][0] = count[s];
        low[8*s +: 8] <= WIDE[s] ? count[s][7:0] : {4'd0, count[s][3:0]};
    end
end

// READS
// The answer must be the count of its source as seen in one of the eight
// clocks before it, and must come within SOURCES + 6 clocks.
integer waiting = 0, asked_at = 0, target = 0, answers = 0, exact = 0;
integer gap = 0, stopped_at = 0;
reg     sweep = 1'b0;                         // after traffic, every source in order
integer replaced = -1;                        // source of a request replaced or cancelled lately
integer replaced_for = 0;                     // clocks in which its answer may still come
integer cancels = 0;
integer next = 0;
reg     seen;

always @(posedge clk) begin
    read        <= 1'b0;
    read_cancel <= 1'b0;
    note(read_done || read_value == 32'd0, "value is zero without an answer");
    // An answer in the clock after a cancel, or in the two clocks after a
    // replacement, may still be the old request's.
    seen = 1'b0;
    if (read_done && replaced >= 0)
        for (h = 1; h <= 8; h = h + 1)
            if (read_value == history[replaced][h])
                seen = 1'b1;
    if (seen) begin
        note(1'b1, "answer to the replaced request");
    end else if (read_done) begin
        note(waiting != 0, "answer without a request");
        note(cycle - asked_at <= SOURCES + 6, "answer within SOURCES + 6 clocks");
        for (h = 1; h <= 8; h = h + 1)
            if (read_value == history[target][h])
                seen = 1'b1;
        if (!seen)
            $display("FAIL %m: source %0d read %h, counts %h to %h at %0t", target, read_value,
                     history[target][8], history[target][1], $time);
        note(seen, "value is a recent count of its source");
        if (!traffic && asked_at > stopped_at + 1) begin
            note(read_value == count[target], "exact count after traffic");
            exact = exact + 1;
        end
        waiting = 0;
        answers = answers + 1;
    end
    if (replaced_for > 0)
        replaced_for = replaced_for - 1;
    if (replaced_for == 0)
        replaced = -1;
    if (gap > 0)
        gap = gap - 1;
    else if (sweep) begin
        if (!read && waiting == 0 && next < SOURCES) begin
            read       <= 1'b1;
            target      = next;
            read_index <= target;
            asked_at    = cycle + 1;
            waiting     = 1;
            next        = next + 1;
        end
    end else if (!read && !read_cancel && waiting != 0 && ($unsigned($random(seed)) % 80) == 0) begin
        // a cancelled request is never answered
        read_cancel <= 1'b1;
        replaced     = target;
        replaced_for = 1;
        waiting      = 0;
        cancels      = cancels + 1;
    end else if (!read && (waiting == 0 || ($unsigned($random(seed)) % 50) == 0)) begin
        // occasionally a new request replaces one that is still waiting
        if (waiting != 0) begin
            replaced     = target;
            replaced_for = 2;
        end
        read       <= 1'b1;
        target      = $unsigned($random(seed)) % SOURCES;
        read_index <= target;
        asked_at    = cycle + 1;
        waiting     = 1;
        gap         = $unsigned($random(seed)) % 8;
    end
end

initial begin : sequence_
    wait (cycle == CYCLES);
    traffic = 1'b0;
    stopped_at = cycle;
    repeat (2 * SOURCES + 10) @(posedge clk);
    sweep = 1'b1;
    wait (next == SOURCES && waiting == 0);
    repeat (4) @(posedge clk);
    note(exact >= SOURCES, "every source read exactly after traffic");
    note(answers > CYCLES / (SOURCES + 16), "reads were answered");
    note(cancels > 10, "requests were cancelled");
    for (s = 0; s < SOURCES; s = s + 1)
        if (s % 3 == 0)
            note(count[s] < preload(s), "preloaded count wrapped past 2^32");
        else if (s % 3 == 1)
            note(count[s] >= 32'h0100_0000, "preloaded count carried into bit 24");
    $display("%m: %0d answers, %0d passed, %0d failed", answers, passed, failed);
    done = 1'b1;
end

endmodule

module tb_counter_bank;

// The sources of one side of the board: ten a link, PRBS wide, and four of
// the neighbour receiver.
localparam [33:0] SIDE = {4'b0000, 5'b11111, 5'b00000, 5'b11111, 5'b00000, 5'b11111, 5'b00000};

bank_harness #(.SOURCES(34), .WIDE(SIDE), .SEED(5)) side ();
bank_harness #(.SOURCES(8), .WIDE(8'b10100110), .SEED(17)) smallest ();

integer passed, failed;

initial begin
    wait (side.done && smallest.done);
    passed = side.passed + smallest.passed;
    failed = side.failed + smallest.failed;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

initial begin
    #(2_000_000_000);
    $display("ERROR time-out");
    $display("0 passed, 1 failed");
    $fatal(1);
end

endmodule
