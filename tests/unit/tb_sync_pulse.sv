// Pulse crossing across resets of either side alone, at both toggle states, slow to fast and fast to slow.
`timescale 1ps/1ps

module pulse_harness #(
    parameter NAME       = "tick_to_fit",
    parameter SRC_PERIOD = 24950,   // ps
    parameter DST_PERIOD = 8317,
    parameter SEED       = 1
) ();

integer passed = 0, failed = 0;
reg     done = 1'b0;

task automatic note(input ok, input string what);
    if (ok) passed = passed + 1;
    else begin
        failed = failed + 1;
        if (failed <= 20) $display("FAIL %0s: %0s at %0t ps", NAME, what, $time);
    end
endtask

reg src_clk = 1'b0, dst_clk = 1'b0;
always #(SRC_PERIOD / 2) src_clk = ~src_clk;
initial begin
    #(DST_PERIOD / 3);
    forever #(DST_PERIOD / 2) dst_clk = ~dst_clk;
end

localparam integer SLOW = SRC_PERIOD > DST_PERIOD ? SRC_PERIOD : DST_PERIOD;

reg  src_rst = 1'b0, dst_rst = 1'b0, src_pulse = 1'b0;
wire dst_pulse;

sync_pulse u_dut (.src_clk(src_clk), .src_rst(src_rst), .src_pulse(src_pulse),
                  .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_pulse(dst_pulse));

// PULSES SENT AND SEEN
// A pulse seen must answer a pulse sent within the last four slow clocks and
// not yet seen, or one sent during a destination reset that ended within the
// last four slow clocks, which comes out once when that reset ends. A pulse presented while the source side is in reset is not
// sent, because no port takes a transfer while the logic behind it is in
// reset. A pulse seen that answers only such a pulse is counted apart, and
// anything else is a pulse that was never presented at all.
integer sent = 0, seen = 0, phantom = 0, taken_in_reset = 0;
time    sent_at [$];
time    refused_at [$];
reg     toggle_state = 1'b0;        // the toggle a plain toggle crossing would hold now
time    held_from = 0, held_to = 0; // the last destination reset, widened by four slow clocks before it

always @(posedge dst_rst) held_from = $time > 4 * SLOW ? $time - 4 * SLOW : 0;
always @(negedge dst_rst) held_to = $time;

always @(posedge src_clk)
    if (src_rst) begin
        toggle_state = 1'b0;
        if (src_pulse) refused_at.push_back($time);
    end else if (src_pulse) begin
        sent = sent + 1;
        sent_at.push_back($time);
        toggle_state = !toggle_state;
    end

always @(posedge dst_clk)
    if (dst_pulse) begin
        seen = seen + 1;
        while (sent_at.size() != 0 && $time - sent_at[0] > 4 * SLOW &&
               !(sent_at[0] >= held_from && sent_at[0] <= held_to && $time - held_to <= 4 * SLOW))
            void'(sent_at.pop_front());
        while (refused_at.size() != 0 && $time - refused_at[0] > 4 * SLOW) void'(refused_at.pop_front());
        if (sent_at.size() != 0)
            void'(sent_at.pop_front());
        else if (refused_at.size() != 0) begin
            void'(refused_at.pop_front());
            taken_in_reset = taken_in_reset + 1;
            if (taken_in_reset <= 3)
                $display("  %0s: pulse out at %0t ps for a pulse presented during a source reset", NAME, $time);
        end else begin
            phantom = phantom + 1;
            if (phantom <= 5) $display("  %0s: pulse out at %0t ps with none sent in the last four slow clocks", NAME, $time);
        end
    end

// Inputs change on falling edges, so every rising edge samples settled values.
task automatic send;
    @(negedge src_clk) src_pulse = 1'b1;
    @(negedge src_clk) src_pulse = 1'b0;
endtask

// Waits are counted in falling edges of the source clock, so that no delay
// ends in the same instant as a clock edge.
task automatic quiet(input integer slow_clocks);
    repeat ((slow_clocks * SLOW) / SRC_PERIOD + 1) @(negedge src_clk);
endtask

// One reset of one side, released between two edges of that side's clock
task automatic reset_side(input integer which, input integer cycles);
    if (which == 0) begin
        @(negedge src_clk) src_rst = 1'b1;
        repeat (cycles) @(negedge src_clk);
        src_rst = 1'b0;
    end else begin
        @(negedge dst_clk) dst_rst = 1'b1;
        repeat (cycles) @(negedge dst_clk);
        dst_rst = 1'b0;
    end
endtask

integer seed = SEED;

initial begin
    integer k, toggle, which, phantom_before, seen_before, length, gaps, spread, random_sent, random_seen;
    string  side_name;

    // plain traffic first, every pulse seen once
    quiet(10);
    for (k = 0; k < 20; k = k + 1) begin
        send();
        quiet(4 + k % 3);
    end
    quiet(10);
    note(seen == 20 && phantom == 0, $sformatf("20 pulses sent in steady traffic, %0d seen", seen));

    // One side reset alone with no pulse near it, at toggle 0 and 1. Then
    // the same reset with a pulse in the first source clock after a source
    // reset, or four slow clocks after a destination reset, which crosses
    // once.
    for (k = 0; k < 32; k = k + 1) begin
        toggle = k % 2;
        which = (k / 2) % 2;
        side_name = which == 0 ? "source" : "destination";
        length = 1 + $unsigned($random(seed)) % 12;
        if (toggle_state != toggle) send();
        quiet(10);
        seen_before = seen;
        repeat ($unsigned($random(seed)) % 3) @(negedge dst_clk);
        reset_side(which, length);
        quiet(10);
        note(seen == seen_before, $sformatf("no pulse out after a %0s reset of %0d clocks at toggle %0d",
                                            side_name, length, toggle));

        if (toggle_state != toggle) send();
        quiet(10);
        seen_before = seen;
        repeat ($unsigned($random(seed)) % 3) @(negedge dst_clk);
        if (which == 0) begin
            @(negedge src_clk) src_rst = 1'b1;
            repeat (length) @(negedge src_clk);
            src_rst = 1'b0;
            src_pulse = 1'b1;
            @(negedge src_clk) src_pulse = 1'b0;
        end else begin
            reset_side(1, length);
            quiet(4);
            send();
        end
        quiet(10);
        note(seen == seen_before + 1, $sformatf("a pulse after a %0s reset of %0d clocks at toggle %0d is seen once (%0d seen)",
                                                side_name, length, toggle, seen - seen_before));
    end

    // a pulse presented in the middle of a source reset is not sent
    for (k = 0; k < 8; k = k + 1) begin
        length = 4 + $unsigned($random(seed)) % 8;
        quiet(10);
        seen_before = seen;
        @(negedge src_clk) src_rst = 1'b1;
        repeat (length / 2) @(negedge src_clk);
        src_pulse = 1'b1;
        @(negedge src_clk) src_pulse = 1'b0;
        repeat (length - length / 2) @(negedge src_clk);
        src_rst = 1'b0;
        quiet(10);
        note(seen == seen_before, $sformatf("a pulse presented during a source reset of %0d clocks is not sent (%0d out)",
                                            length, seen - seen_before));
    end

    // resets of either side in mid-traffic: pulses near a reset may be lost,
    // but none may appear that was not sent
    phantom_before = phantom + taken_in_reset;
    random_sent = sent;
    random_seen = seen;
    for (k = 0; k < 300; k = k + 1) begin
        fork
            begin
                quiet($unsigned($random(seed)) % 6);
                if ($unsigned($random(seed)) % 3 != 0)
                    reset_side($unsigned($random(seed)) % 2, 1 + $unsigned($random(seed)) % 10);
            end
            begin
                gaps = 1 + $unsigned($random(seed)) % 3;
                for (spread = 0; spread < gaps; spread = spread + 1) begin
                    send();
                    quiet(4 + $unsigned($random(seed)) % 4);
                end
            end
        join
        quiet(2);
    end
    quiet(10);
    note(phantom + taken_in_reset == phantom_before,
         $sformatf("no pulse out during resets in traffic but for pulses sent (%0d never presented, %0d presented in a source reset)",
                   phantom, taken_in_reset));
    note(seen - random_seen <= sent - random_sent && seen - random_seen > (sent - random_sent) / 4,
         $sformatf("resets in traffic: %0d sent, %0d seen", sent - random_sent, seen - random_seen));
    $display("%0s: %0d pulses sent, %0d seen, %0d never presented, %0d presented in a source reset", NAME, sent,
             seen, phantom, taken_in_reset);
    $display("%0s: %0d passed, %0d failed", NAME, passed, failed);
    done = 1'b1;
end

endmodule

module tb_sync_pulse;

// tick_clk into fit_clk and sort_clk, fit_clk into tick_clk, eth_clk into lane_clk
pulse_harness #(.NAME("tick_to_fit"), .SRC_PERIOD(24950), .DST_PERIOD(8317),  .SEED(1)) tick_to_fit ();
pulse_harness #(.NAME("tick_to_sort"), .SRC_PERIOD(24950), .DST_PERIOD(12475), .SEED(2)) tick_to_sort ();
pulse_harness #(.NAME("fit_to_tick"), .SRC_PERIOD(8317),  .DST_PERIOD(24950), .SEED(3)) fit_to_tick ();
pulse_harness #(.NAME("eth_to_lane"), .SRC_PERIOD(8000),  .DST_PERIOD(7128),  .SEED(4)) eth_to_lane ();

initial begin
    wait (tick_to_fit.done && tick_to_sort.done && fit_to_tick.done && eth_to_lane.done);
    $display("%0d passed, %0d failed",
             tick_to_fit.passed + tick_to_sort.passed + fit_to_tick.passed + eth_to_lane.passed,
             tick_to_fit.failed + tick_to_sort.failed + fit_to_tick.failed + eth_to_lane.failed);
    if (tick_to_fit.failed + tick_to_sort.failed + fit_to_tick.failed + eth_to_lane.failed != 0) $fatal(1);
    $finish;
end

endmodule
