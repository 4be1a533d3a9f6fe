// Sorter lane input: registered ready, every cluster delivered or counted by a marker, resets of either side.
`timescale 1ps/1ps
module tb_sorter_lane_input;

integer passed = 0, failed = 0;

task automatic note(input ok, input [8*96-1:0] what);
    if (ok) passed = passed + 1;
    else begin
        failed = failed + 1;
        if (failed <= 30) $display("FAIL %0s at %0t ps", what, $time);
    end
endtask

// CLOCKS
reg fit_clk = 1'b0, sort_clk = 1'b0;
always #4158 fit_clk  = ~fit_clk;      // 120.24 MHz
always #6237 sort_clk = ~sort_clk;     // 80.16 MHz

// DEVICE
reg         fit_rst = 1'b1, sort_rst = 1'b1;
reg         clu_valid = 1'b0;
wire        clu_ready;
reg  [47:0] clu_tick = 48'd0;
reg  [7:0]  clu_fine = 8'd0;
reg  [15:0] clu_energy = 16'd0;
reg  [3:0]  clu_flags = 4'd0;
reg         pop = 1'b0;
wire [76:0] entry;
wire        empty;
wire [6:0]  discarded;

sorter_lane_input #(.ADDR(5)) dut (
    .fit_clk(fit_clk), .fit_rst(fit_rst), .clu_valid(clu_valid), .clu_ready(clu_ready),
    .clu_tick(clu_tick), .clu_fine(clu_fine), .clu_energy(clu_energy), .clu_flags(clu_flags),
    .sort_clk(sort_clk), .sort_rst(sort_rst), .pop(pop), .entry(entry), .empty(empty),
    .discarded(discarded));

// SENDER
// The tick field carries a sequence number, so every taken cluster is known
// by it. A cluster is held until it is taken, as the merger does.
integer    send_rate = 100;                 // percent of clocks with a new cluster
integer    seed = 7;
reg [47:0] sequence_number = 48'd1;
reg [47:0] taken [$];
integer    takes_in_reset = 0;
integer    consecutive = 0, longest_run = 0;
reg        sending = 1'b0;

always @(posedge fit_clk) begin
    if (clu_valid && clu_ready) begin
        taken.push_back(clu_tick);
        consecutive = consecutive + 1;
        if (consecutive > longest_run) longest_run = consecutive;
        if (fit_rst) takes_in_reset = takes_in_reset + 1;
    end else
        consecutive = 0;
    if (!clu_valid || clu_ready) begin
        if (sending && ($unsigned($random(seed)) % 100) < send_rate) begin
            clu_valid  <= 1'b1;
            clu_tick   <= sequence_number;
            clu_energy <= sequence_number[15:0] ^ 16'h5A5A;
            clu_fine   <= sequence_number[7:0];
            clu_flags  <= sequence_number[3:0];
            sequence_number = sequence_number + 1;
        end else
            clu_valid <= 1'b0;
    end
end

// READER
integer read_rate = 100;
integer seed_read = 11;
reg [76:0] got [$];

always @(posedge sort_clk) begin
    if (pop && !empty)
        got.push_back(entry);
    pop <= !sort_rst && (($unsigned($random(seed_read)) % 100) < read_rate);
end

// TOTALS
// Every cluster taken is either read or reported as discarded by a reset.
integer taken_total = 0, read_total = 0, marker_total = 0, discarded_total = 0;
integer stray_reports = 0;
reg     reporting = 1'b0;                // from a reset's end for ten sort clocks

always @(posedge fit_clk)
    if (clu_valid && clu_ready)
        taken_total = taken_total + 1;

always @(posedge sort_clk) begin
    if (pop && !empty) begin
        if (entry[76]) marker_total = marker_total + 1;
        else           read_total = read_total + 1;
    end
    if (discarded != 7'd0) begin
        discarded_total = discarded_total + discarded;
        if (!reporting) stray_reports = stray_reports + 1;
    end
end

task automatic clear_totals;
    taken_total = 0;
    read_total = 0;
    marker_total = 0;
    discarded_total = 0;
    stray_reports = 0;
endtask

// CHECK
// The output must be the taken clusters in order, where every gap is
// reported by one marker in its place, with the number of clusters dropped
// and the tick of the first of them. Clusters taken before a reset may be
// discarded with the FIFO contents, so the check restarts after each reset
// at the first cluster taken after it. Drops counted before a reset of the
// sort side are still reported after it, by a marker ahead of that cluster.
task automatic check_stream(input [8*40-1:0] what, input integer allow_markers);
    integer index, markers, wrong;
    reg [76:0] item;
    reg [15:0] count;
    index = 0; markers = 0; wrong = 0;
    foreach (got[i]) begin
        item = got[i];
        if (item[76] && index == 0 && taken.size() != 0 && item[47:0] < taken[0]) begin
            // drops counted before the scoreboard restarted, reported after the reset
            markers = markers + 1;
        end else if (item[76]) begin
            count = item[71:56];
            markers = markers + 1;
            if (index >= taken.size() || count == 0 || item[47:0] != taken[index]) wrong = wrong + 1;
            index = index + count;
        end else begin
            if (index >= taken.size() || item[47:0] != taken[index] ||
                item[71:56] != (taken[index][15:0] ^ 16'h5A5A) || item[55:48] != taken[index][7:0] ||
                item[75:72] != taken[index][3:0])
                wrong = wrong + 1;
            index = index + 1;
        end
    end
    note(wrong == 0, {what, ": clusters in order, gaps reported by markers"});
    note(index == taken.size(), {what, ": every taken cluster delivered or counted"});
    if (!allow_markers)
        note(markers == 0, {what, ": no marker without a full FIFO"});
    else
        note(markers > 0, {what, ": markers written"});
    $display("%0s: %0d taken, %0d read, %0d markers, longest run of takes %0d", what, taken.size(),
             got.size(), markers, longest_run);
endtask

task automatic clear_scoreboard;
    taken.delete();
    got.delete();
    longest_run = 0;
endtask

task automatic drain;
    sending = 1'b0;
    repeat (20) @(posedge fit_clk);
    read_rate = 100;
    repeat (200) @(posedge sort_clk);
endtask

integer edges_after, late_takes;
integer cycle, held_before;
integer discards [0:7];

initial begin
    repeat (10) @(posedge fit_clk);
    fit_rst = 1'b0;
    sort_rst = 1'b0;
    repeat (10) @(posedge fit_clk);

    // One cluster per clock while the FIFO has room
    read_rate = 100;
    send_rate = 100;
    sending = 1'b1;
    repeat (20) @(posedge fit_clk);
    sending = 1'b0;
    drain();
    note(longest_run >= 18, "one cluster per clock while the FIFO has room");
    check_stream("back to back", 0);
    clear_scoreboard();

    // A slow reader fills the FIFO, so clusters are dropped and counted
    read_rate = 20;
    send_rate = 80;
    sending = 1'b1;
    repeat (3000) @(posedge fit_clk);
    drain();
    check_stream("full FIFO", 1);
    clear_scoreboard();

    // Reset of the fit side in mid-traffic
    read_rate = 40;
    send_rate = 70;
    sending = 1'b1;
    repeat (500) @(posedge fit_clk);
    #1000 fit_rst = 1'b1;
    repeat (3) @(posedge fit_clk);
    note(!clu_ready, "ready low while the fit side is in reset");
    repeat (5) @(posedge fit_clk);
    takes_in_reset = 0;
    clear_scoreboard();
    repeat (10) @(posedge fit_clk);
    note(takes_in_reset == 0, "nothing taken while the fit side is in reset");
    #1000 fit_rst = 1'b0;
    // a cluster offered from the first clock after the reset is taken
    edges_after = 0;
    while (!(clu_valid && clu_ready) && edges_after < 10) begin
        @(posedge fit_clk);
        edges_after = edges_after + 1;
    end
    note(edges_after <= 5, "first cluster after the fit reset taken within five clocks");
    repeat (1500) @(posedge fit_clk);
    drain();
    check_stream("after fit reset", 1);
    clear_scoreboard();

    // Reset of the sort side in mid-traffic: the lane stops taking clusters
    // one clock after the reset reaches the FIFO.
    read_rate = 60;
    send_rate = 50;
    sending = 1'b1;
    repeat (500) @(posedge fit_clk);
    @(negedge fit_clk);
    sort_rst = 1'b1;
    late_takes = 0;
    repeat (2) @(posedge fit_clk) #1 if (clu_valid && clu_ready) late_takes = late_takes + 1;
    note(late_takes <= 1, "at most one cluster taken after the sort reset");
    edges_after = 0;
    repeat (30) begin
        @(posedge fit_clk);
        #1 if (clu_ready) edges_after = edges_after + 1;
    end
    note(edges_after == 0, "ready low while the sort side is in reset");
    clear_scoreboard();
    @(negedge sort_clk);
    sort_rst = 1'b0;
    repeat (1500) @(posedge fit_clk);
    drain();
    check_stream("after sort reset", 1);
    clear_scoreboard();

    // Resets of either side while the FIFO holds clusters and never fills:
    // the clusters a reset empties are counted exactly, shortly after it ends.
    drain();
    clear_totals();
    read_rate = 50;
    send_rate = 30;
    for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
        sending = 1'b1;
        repeat (60 + ($unsigned($random(seed)) % 120)) @(posedge fit_clk);
        held_before = discarded_total;
        if (cycle % 2 == 0) begin
            #1000 fit_rst = 1'b1;
            repeat (4 + cycle * 3) @(posedge fit_clk);
            #1000 fit_rst = 1'b0;
        end else begin
            @(negedge sort_clk);
            sort_rst = 1'b1;
            repeat (3 + cycle * 2) @(posedge sort_clk);
            @(negedge sort_clk);
            sort_rst = 1'b0;
        end
        @(negedge sort_clk) reporting = 1'b1;
        repeat (10) @(posedge sort_clk);
        @(negedge sort_clk) reporting = 1'b0;
        discards[cycle] = discarded_total - held_before;
    end
    drain();
    $display("exact discards: %0d taken, %0d read, %0d discarded (%0d %0d %0d %0d %0d %0d %0d %0d), %0d markers",
             taken_total, read_total, discarded_total, discards[0], discards[1], discards[2], discards[3],
             discards[4], discards[5], discards[6], discards[7], marker_total);
    note(marker_total == 0, "exact discards: no marker without a full FIFO");
    note(discarded_total > 0, "exact discards: resets found clusters in the FIFO");
    note(stray_reports == 0, "exact discards: reported within ten sort clocks of the reset's end");
    note(taken_total == read_total + discarded_total, "exact discards: every cluster taken is read or discarded");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

initial begin
    #400_000_000;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
end

endmodule
