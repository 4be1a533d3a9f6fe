// Crossing FIFO with resets of either side in mid-traffic.
`timescale 1ps/1ps

module fifo_harness #(
    parameter ADDR      = 10,
    parameter WR_PERIOD = 7128,   // ps
    parameter RD_PERIOD = 8317,
    parameter SEED      = 1,
    parameter RANDOM    = 0       // 0: writer at 300, reader at 290; 1: random resets
) ();

localparam WIDTH = 32;

integer passed = 0, failed = 0;
reg     done = 1'b0;

// CLOCKS WITH JITTER
reg wr_clk = 1'b0, rd_clk = 1'b0;
integer seed_wr = SEED, seed_rd = SEED + 100, seed = SEED + 200;

always begin
    #(WR_PERIOD / 2 + ($unsigned($random(seed_wr)) % 61) - 30);
    wr_clk = ~wr_clk;
end

always begin
    #(RD_PERIOD / 2 + ($unsigned($random(seed_rd)) % 61) - 30);
    rd_clk = ~rd_clk;
end

// DEVICE
reg              wr_rst = 1'b1, rd_rst = 1'b1;
reg              wr_en = 1'b0, rd_en = 1'b0;
reg  [WIDTH-1:0] wr_data = 0;
wire [WIDTH-1:0] rd_data;
wire             wr_full, rd_empty, wr_in_reset, rd_in_reset;
wire [ADDR:0]    wr_count, rd_count;

async_fifo #(.WIDTH(WIDTH), .ADDR(ADDR)) dut (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_data(wr_data),
    .wr_full(wr_full), .wr_count(wr_count), .wr_in_reset(wr_in_reset),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en), .rd_data(rd_data),
    .rd_empty(rd_empty), .rd_count(rd_count), .rd_in_reset(rd_in_reset));

// SCOREBOARD
// Words are {epoch, sequence}. A reset of either side starts a new epoch and
// forgets every word not yet read, so any later read of an older epoch is a
// replayed stale entry.
reg [7:0]       epoch = 8'd0;
reg [23:0]      wr_seq = 24'd0;
reg [WIDTH-1:0] expected [$];
integer         pushed = 0, popped = 0;       // this epoch
integer         stale = 0, lost_checks = 0;
reg             writer_on = 1'b0, reader_on = 1'b0;
integer         writer_limit = 1 << 30, reader_limit = 1 << 30;
integer         write_rate = 100, read_rate = 100;   // percent
reg             any_reset;
integer         full_violations = 0, empty_violations = 0;
integer         release_wait = -1;             // cycles from release to first push
reg             watch_release = 1'b0;

always @* any_reset = wr_rst | rd_rst;

// Built with WRITE_HOLD the FIFO keeps its words through a reset of the
// write side alone, so only a reset of the read side empties it.
`ifdef WRITE_HOLD
localparam HOLD = 1;
wire       emptying = rd_rst;
`else
localparam HOLD = 0;
wire       emptying = any_reset;
`endif

task automatic note(input ok, input [8*80-1:0] what);
    if (ok)
        passed = passed + 1;
    else begin
        failed = failed + 1;
        if (failed <= 20) $display("FAIL %m: %0s at %0t", what, $time);
    end
endtask

always @(posedge wr_clk) begin
    if (any_reset && !(wr_full && wr_in_reset)) full_violations = full_violations + 1;
    if (wr_en && !wr_full) begin
        expected.push_back(wr_data);
        wr_seq = wr_seq + 1;
        pushed = pushed + 1;
        if (watch_release) begin
            watch_release = 1'b0;
            if (wr_seq == 24'd1) note(wr_data == {epoch, 24'd0}, "first word after release");
        end
    end
    if (watch_release && !any_reset)
        release_wait = release_wait + 1;
    if (writer_on && pushed < writer_limit && ($unsigned($random(seed)) % 100) < write_rate) begin
        wr_en   <= 1'b1;
        wr_data <= {epoch, wr_seq};
    end else
        wr_en <= 1'b0;
end

// The prefetching FIFO takes a pop three clocks after the last one and two
// clocks after it filled, which is how the sample aligner reads it.
`ifdef PREFETCH
integer since_pop = 3, since_fill = 2;
wire    pop_allowed = !(rd_en && !rd_empty) && (since_pop >= 2) && (since_fill >= 1) && !rd_empty;

always @(posedge rd_clk) begin
    since_pop  <= (rd_en && !rd_empty) ? 1 : since_pop + 1;
    since_fill <= rd_empty ? 0 : since_fill + 1;
end
`else
wire    pop_allowed = 1'b1;
`endif

always @(posedge rd_clk) begin
    if (emptying && !(rd_empty && rd_in_reset)) empty_violations = empty_violations + 1;
    if (rd_en && !rd_empty) begin
        if (expected.size() == 0) begin
            note(1'b0, "read from a FIFO that holds nothing");
        end else begin
            if (rd_data[31:24] != epoch) stale = stale + 1;
            if (rd_data != expected[0])
                $display("FAIL %m: read %h, expected %h at %0t", rd_data, expected[0], $time);
            note(rd_data == expected[0], "read data");
            void'(expected.pop_front());
        end
        popped = popped + 1;
    end
    rd_en <= reader_on && popped < reader_limit && (($unsigned($random(seed)) % 100) < read_rate) && pop_allowed;
end

// RESET OF ONE SIDE
// The bench forgets the unread words when a reset that empties the FIFO is
// asserted, then holds it for a while. The other side keeps trying to
// transfer.
task automatic forget;
    expected.delete();
    epoch   = epoch + 1;
    wr_seq  = 0;
    pushed  = 0;
    popped  = 0;
endtask

task automatic side_reset(input integer side, input integer length);
    #1000;
    if (side == 0) wr_rst = 1'b1; else rd_rst = 1'b1;
    if (side == 1 || !HOLD) forget();
    else begin pushed = 0; popped = 0; end
    #(length);
    if (side == 0) @(posedge wr_clk); else @(posedge rd_clk);
    #100;
    if (side == 0) wr_rst = 1'b0; else rd_rst = 1'b0;
    release_wait  = 0;
    watch_release = 1'b1;
endtask

task automatic drain;
    writer_on = 1'b0;
    reader_on = 1'b1;
    reader_limit = 1 << 30;
    read_rate = 100;
    repeat (4 * (1 << ADDR) + 20) @(posedge rd_clk);
    note(expected.size() == 0, "every word written after the reset was read");
endtask

task automatic check_reset_views(input integer before_full, input integer before_empty);
    note(full_violations == before_full, "writer saw full while a side was in reset");
    note(empty_violations == before_empty, "reader saw empty while a side was in reset");
    note(stale == 0, "no stale entry read after a reset");
endtask

initial begin : sequence_
    integer i, side, length, f0, e0;

    #(20 * RD_PERIOD);
    wr_rst = 1'b0;
    rd_rst = 1'b0;
    #(10 * RD_PERIOD);

    if (!RANDOM) begin
        // writer at 300, reader at 290, then the write side alone in reset
        for (i = 0; i < 2; i = i + 1) begin
            writer_limit = 300; reader_limit = 290;
            writer_on = 1'b1; reader_on = 1'b1;
            wait (pushed == 300 && popped == 290);
            repeat (8) @(posedge rd_clk);
            note(dut.wr_bin == 300 && dut.rd_bin == 290, "pointers at 300 and 290");
            note(dut.rd_count == 10, "ten words held before the reset");
            f0 = full_violations; e0 = empty_violations;
            reader_limit = 1 << 30;                       // reader keeps asking
            writer_limit = 1 << 30;                       // writer keeps offering
            side_reset(i, 40 * WR_PERIOD + 1234);
            @(posedge rd_clk);
            wait (popped >= 50);
            check_reset_views(f0, e0);
            note(release_wait >= 0 && release_wait <= 8, "first push within 8 writer cycles of release");
            // After a reset ends, its first cycle may carry a transfer.
            if (i == 0) note(release_wait == 0, "write side: push taken in the first cycle after its reset");
            $display("%m: reset of the %0s side, first push %0d writer cycles after release",
                     i == 0 ? "write" : "read", release_wait);
            drain();
            // both sides in reset, so the next round starts from pointers at 0
            #1000;
            wr_rst = 1'b1; rd_rst = 1'b1; expected.delete(); epoch = epoch + 1; wr_seq = 0;
            pushed = 0; popped = 0;
            #(10 * RD_PERIOD); wr_rst = 1'b0; rd_rst = 1'b0; #(10 * RD_PERIOD);
        end
    end else begin
        // random traffic with resets of one side, both, or overlapping
        write_rate = 70; read_rate = 60;
        writer_on = 1'b1; reader_on = 1'b1;
        for (i = 0; i < 60; i = i + 1) begin
            repeat (50 + $unsigned($random(seed)) % 400) @(posedge wr_clk);
            write_rate = 20 + $unsigned($random(seed)) % 80;
            read_rate  = 20 + $unsigned($random(seed)) % 80;
            side   = $unsigned($random(seed)) % 3;
            length = 1000 + $unsigned($random(seed)) % (30 * RD_PERIOD);
            f0 = full_violations; e0 = empty_violations;
            if (side == 2) begin
                fork
                    side_reset(0, length);
                    begin #(length / 3); rd_rst = 1'b1; if (HOLD) forget(); #(length); rd_rst = 1'b0; end
                join
            end else
                side_reset(side, length);
            check_reset_views(f0, e0);
        end
        drain();
    end

    $display("%m: %0d passed, %0d failed", passed, failed);
    done = 1'b1;
end

endmodule

module tb_async_fifo;

fifo_harness #(.ADDR(10), .WR_PERIOD(7128), .RD_PERIOD(8317), .SEED(11), .RANDOM(0)) finding ();
fifo_harness #(.ADDR(4),  .WR_PERIOD(8317), .RD_PERIOD(12475), .SEED(23), .RANDOM(1)) stress_slow_reader ();
fifo_harness #(.ADDR(4),  .WR_PERIOD(24950), .RD_PERIOD(8317), .SEED(37), .RANDOM(1)) stress_fast_reader ();

integer passed, failed;

initial begin
    wait (finding.done && stress_slow_reader.done && stress_fast_reader.done);
    passed = finding.passed + stress_slow_reader.passed + stress_fast_reader.passed;
    failed = finding.failed + stress_slow_reader.failed + stress_fast_reader.failed;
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
