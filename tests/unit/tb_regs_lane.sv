// Register file of one side's lanes against the register map, with counters fed by event models.
`timescale 1ps/1ps

module lane_regs_harness #(
    parameter SIDE = 0,
    parameter SEED = 1
) ();

localparam [15:0] LINK_PAGE      = (SIDE == 0) ? 16'h0200 : 16'h0230;
localparam [15:0] NEIGHBOUR_PAGE = (SIDE == 0) ? 16'h0260 : 16'h0270;

integer passed = 0, failed = 0;
reg     done = 1'b0;

reg clk = 1'b0;
always #3564 clk = ~clk;

// DEVICE
reg         lane_rst = 1'b0;
reg         req = 1'b0;
reg  [15:0] addr = 16'd0;
reg         wr = 1'b0;
reg  [31:0] wdata = 32'd0;
wire        ack;
wire [31:0] rdata;
wire [2:0]  status;
wire [2:0]  prbs_enable;

reg  [95:0]  link_status;
reg  [104:0] delay_taps;
reg  [31:0]  neighbour_status;
reg  [13:0]  neighbour_taps;
reg  [11:0]  link_corrected = 12'd0, link_uncorrectable = 12'd0, link_count_errors = 12'd0;
reg  [11:0]  link_frames_dropped = 12'd0, link_acquisitions = 12'd0;
reg  [119:0] prbs_errors = 120'd0;
reg  [3:0]   neighbour_corrected = 4'd0, neighbour_uncorrectable = 4'd0;
reg  [3:0]   neighbour_frames = 4'd0, neighbour_acquisitions = 4'd0;

regs_lane #(.SIDE(SIDE)) dut (
    .lane_clk(clk), .lane_rst(lane_rst),
    .req(req), .addr(addr), .wr(wr), .wdata(wdata), .ack(ack), .rdata(rdata), .status(status),
    .prbs_enable(prbs_enable),
    .link_status(link_status), .link_corrected(link_corrected), .link_uncorrectable(link_uncorrectable),
    .link_count_errors(link_count_errors), .link_frames_dropped(link_frames_dropped),
    .link_acquisitions(link_acquisitions), .prbs_errors(prbs_errors), .delay_taps(delay_taps),
    .neighbour_status(neighbour_status), .neighbour_corrected(neighbour_corrected),
    .neighbour_uncorrectable(neighbour_uncorrectable), .neighbour_frames(neighbour_frames),
    .neighbour_acquisitions(neighbour_acquisitions), .neighbour_taps(neighbour_taps));

task automatic note(input ok, input [8*80-1:0] what);
    if (ok)
        passed = passed + 1;
    else begin
        failed = failed + 1;
        if (failed <= 20) $display("FAIL %m: %0s at %0t", what, $time);
    end
endtask

// EVENT MODELS
// Counter c of link j (c = 0 to 4 for items 1 to 5, 5 to 9 for the PRBS
// items 7 to 11) is model 10j + c, and counter c of the neighbour receiver
// (items 1 to 4) is model 30 + c. Frame counters move at most once in three
// clocks, PRBS counters by up to four a clock.
reg [31:0] count [0:33];
integer    quiet [0:33];
integer    seed = SEED;
reg        traffic = 1'b1;
integer    m, step;

function automatic wide_model(input integer model);
    wide_model = (model < 30) && (model % 10 >= 5);
endfunction

initial
    for (m = 0; m < 34; m = m + 1) begin
        count[m] = 32'd0;
        quiet[m] = 100;
    end

always @(posedge clk) begin
    for (m = 0; m < 34; m = m + 1) begin
        step = 0;
        if (traffic) begin
            if (wide_model(m))
                step = (($unsigned($random(seed)) % 100) < 40) ? $unsigned($random(seed)) % 5 : 0;
            else if (quiet[m] >= 2 && ($unsigned($random(seed)) % 100) < 30)
                step = 1;
        end
        quiet[m] = (step != 0) ? 0 : quiet[m] + 1;
        count[m] = count[m] + step;
    end
    for (m = 0; m < 3; m = m + 1) begin
        link_corrected[4*m +: 4]      <= count[10*m + 0][3:0];
        link_uncorrectable[4*m +: 4]  <= count[10*m + 1][3:0];
        link_count_errors[4*m +: 4]   <= count[10*m + 2][3:0];
        link_frames_dropped[4*m +: 4] <= count[10*m + 3][3:0];
        link_acquisitions[4*m +: 4]   <= count[10*m + 4][3:0];
        for (step = 0; step < 5; step = step + 1)
            prbs_errors[8*(5*m + step) +: 8] <= count[10*m + 5 + step][7:0];
    end
    neighbour_corrected     <= count[30][3:0];
    neighbour_uncorrectable <= count[31][3:0];
    neighbour_frames        <= count[32][3:0];
    neighbour_acquisitions  <= count[33][3:0];
end

// EXPECTED REGISTERS
// -1 for an address outside the map, otherwise the model of a counter or
// 100 + the fixed pattern's position.
function automatic integer kind(input [15:0] address);
    integer offset, item;
    begin
        kind = -1;
        offset = address - LINK_PAGE;
        item = address[3:0];
        if (offset >= 0 && offset < 48) begin
            if (item >= 1 && item <= 5)       kind = 10 * (offset / 16) + item - 1;
            else if (item >= 7 && item <= 11) kind = 10 * (offset / 16) + item - 2;
            else if (item == 0 || item == 6 || item == 12 || item == 13) kind = 100;
        end else if (address[15:4] == NEIGHBOUR_PAGE[15:4]) begin
            if (item >= 1 && item <= 4)       kind = 29 + item;
            else if (item == 0 || item == 5)  kind = 100;
        end
    end
endfunction

function automatic [31:0] fixed(input [15:0] address);
    integer link, item;
    begin
        link = (address - LINK_PAGE) / 16;
        item = address[3:0];
        fixed = 32'd0;
        if (address[15:4] == NEIGHBOUR_PAGE[15:4])
            fixed = (item == 0) ? neighbour_status : {18'd0, neighbour_taps};
        else case (item)
            0:  fixed = link_status[32*link +: 32];
            6:  fixed = {31'd0, prbs_enable[link]};
            12: fixed = {4'd0, delay_taps[35*link +: 28]};
            13: fixed = {25'd0, delay_taps[35*link + 28 +: 7]};
            default: fixed = 32'd0;
        endcase
    end
endfunction

// ANSWERS
// An answer needs a request that is still open, and a reset closes it,
// because the bridge answers that request itself.
reg outstanding = 1'b0;
reg reset_before = 1'b0;     // reset in the clock in which the answer was decided

always @(posedge clk) begin
    reset_before <= lane_rst;
    if (ack) begin
        note(outstanding, "answer to an open request");
        note(!reset_before, "no answer decided in reset");
    end
    if (req)
        outstanding <= 1'b1;
    else if (ack || lane_rst)
        outstanding <= 1'b0;
end

// ACCESS
// One access at a time, as the bridge makes them. The answer must come
// within 45 clocks; a counter read returns a count that its model held
// between the request and the answer, and the exact count once traffic has
// stopped.
integer answered_in, longest = 0, counter_reads = 0;
reg [31:0] low_bound, high_bound;
reg [31:0] got;
reg [2:0]  got_status;

task automatic access(input [15:0] address, input write, input [31:0] data, input integer expect_status);
    integer k, waited;
    begin
        k = kind(address);
        @(posedge clk);
        req   <= 1'b1;
        addr  <= address;
        wr    <= write;
        wdata <= data;
        low_bound = (k >= 0 && k < 34) ? count[k] : 32'd0;
        @(posedge clk);
        req <= 1'b0;
        waited = 0;
        while (!ack && waited < 200) begin
            @(posedge clk);
            waited = waited + 1;
        end
        got        = rdata;
        got_status = status;
        high_bound = (k >= 0 && k < 34) ? count[k] : 32'd0;
        note(ack, "access answered");
        note(waited <= 45, "answer within 45 clocks");
        if (waited > longest) longest = waited;
        note(got_status == expect_status, "status");
        if (got_status != expect_status)
            $display("     address %h write %0d status %0d, expected %0d", address, write, got_status, expect_status);
        if (!write && expect_status == 0) begin
            if (k >= 0 && k < 34) begin
                counter_reads = counter_reads + 1;
                note(got - low_bound <= high_bound - low_bound, "counter between request and answer");
                if (!traffic)
                    note(got == count[k], "exact counter after traffic");
            end else begin
                note(got == fixed(address), "fixed register");
                if (got != fixed(address))
                    $display("     address %h read %h, expected %h", address, got, fixed(address));
            end
        end
        repeat ($unsigned($random(seed)) % 4) @(posedge clk);
    end
endtask

task automatic sweep_map;
    integer a, k;
    begin
        for (a = 16'h01F0; a < 16'h0290; a = a + 1) begin
            k = kind(a);
            access(a, 1'b0, 32'd0, (k == -1) ? 1 : 0);
        end
    end
endtask

initial begin : sequence_
    integer a, k, i;
    link_status      = {$random(seed), $random(seed), $random(seed)};
    delay_taps       = {$random(seed), $random(seed), $random(seed), $random(seed)};
    neighbour_status = $random(seed);
    neighbour_taps   = $random(seed);
    repeat (50) @(posedge clk);

    // every address of the side and its neighbourhood, during traffic
    sweep_map();

    // writes: counters, status and taps are read-only, the PRBS enables are kept
    for (a = LINK_PAGE; a < LINK_PAGE + 48; a = a + 1) begin
        k = kind(a);
        if (a[3:0] == 4'd6)
            access(a, 1'b1, 32'd1, 0);
        else
            access(a, 1'b1, 32'hFFFF_FFFF, (k == -1) ? 1 : 5);
    end
    note(prbs_enable == 3'b111, "PRBS enables written");
    for (a = NEIGHBOUR_PAGE; a < NEIGHBOUR_PAGE + 16; a = a + 1)
        access(a, 1'b1, 32'd7, (kind(a) == -1) ? 1 : 5);

    // a reset in the middle of a counter read drops it, and the next access
    // is answered normally
    for (i = 0; i < 20; i = i + 1) begin
        @(posedge clk);
        req  <= 1'b1;
        addr <= LINK_PAGE + 16 * (i % 3) + 7 + (i % 5);
        wr   <= 1'b0;
        @(posedge clk);
        req <= 1'b0;
        repeat (i) @(posedge clk);
        lane_rst <= 1'b1;
        repeat (3 + i % 4) @(posedge clk);
        lane_rst <= 1'b0;
        repeat (i % 2) @(posedge clk);
        access(NEIGHBOUR_PAGE, 1'b0, 32'd0, 0);
        access(LINK_PAGE + 16 * (i % 3) + 1 + (i % 5), 1'b0, 32'd0, 0);
    end
    note(prbs_enable == 3'b111, "PRBS enables kept through the reset");

    // traffic stops; every counter reads exactly
    traffic = 1'b0;
    repeat (100) @(posedge clk);
    sweep_map();

    note(counter_reads >= 68, "counters read");
    $display("%m: longest answer %0d clocks, %0d counter reads, %0d passed, %0d failed",
             longest, counter_reads, passed, failed);
    done = 1'b1;
end

endmodule

module tb_regs_lane;

lane_regs_harness #(.SIDE(0), .SEED(3)) left ();
lane_regs_harness #(.SIDE(1), .SEED(9)) right ();

integer passed, failed;

initial begin
    wait (left.done && right.done);
    passed = left.passed + right.passed;
    failed = left.failed + right.failed;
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
