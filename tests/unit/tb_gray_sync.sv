// Gray-coded counter crossing at three clock ratios, across the wrap of the counter.
`timescale 1ps/1ps

module gray_harness #(
    parameter SRC_PERIOD = 24950,   // ps
    parameter DST_PERIOD = 8317,
    parameter MAX_LAG    = 6,       // source counts behind, at most
    parameter MAX_STEP   = 1        // counts per destination clock, at most
) ();

integer passed = 0, failed = 0;
reg     done = 1'b0;

reg src_clk = 1'b0, dst_clk = 1'b0;
always #(SRC_PERIOD / 2) src_clk = ~src_clk;
always #(DST_PERIOD / 2) dst_clk = ~dst_clk;

// COUNTER
// Starts just below the wrap so that every bit of the Gray code toggles.
reg  [47:0] count = 48'hFFFF_FFFF_FF00;
wire [47:0] seen;

always @(posedge src_clk)
    count <= count + 48'd1;

gray_sync #(.WIDTH(48)) u_dut (.src_clk(src_clk), .src_count(count), .dst_clk(dst_clk), .dst_count(seen));

// CHECKS
// The value seen never runs ahead of the counter, never steps back, never
// jumps by more counts than the source can make in one destination clock,
// and lags by a bounded number of counts.
reg  [47:0] last = 48'd0;
integer     cycles = 0;
reg         wrapped = 1'b0;

always @(posedge dst_clk) begin
    cycles = cycles + 1;
    if (cycles > 12) begin
        if ((count - seen) > MAX_LAG || (seen - last) > MAX_STEP) begin
            failed = failed + 1;
            if (failed < 10)
                $display("%m: seen %h after %h with the counter at %h", seen, last, count);
        end else
            passed = passed + 1;
    end
    if (seen == 48'd0)
        wrapped = 1'b1;
    last <= seen;
end

initial begin
    #(600 * SRC_PERIOD);
    if (!wrapped) begin
        failed = failed + 1;
        $display("%m: the counter never wrapped at the destination");
    end
    $display("%m: %0d passed, %0d failed", passed, failed);
    done = 1'b1;
end

endmodule

module tb_gray_sync;

gray_harness #(.SRC_PERIOD(24950), .DST_PERIOD(8317))  fast_reader ();
gray_harness #(.SRC_PERIOD(24950), .DST_PERIOD(12475)) sort_reader ();
gray_harness #(.SRC_PERIOD(8317),  .DST_PERIOD(24950), .MAX_LAG(16), .MAX_STEP(4)) slow_reader ();

integer passed, failed;

initial begin
    wait (fast_reader.done && sort_reader.done && slow_reader.done);
    passed = fast_reader.passed + sort_reader.passed + slow_reader.passed;
    failed = fast_reader.failed + sort_reader.failed + slow_reader.failed;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
end

endmodule
