// Time sorter against the model: primitives record for record, special records, counters.
`timescale 1ps/1ps
module tb_sorter;

integer passed = 0, failed = 0;

task automatic note(input ok, input [8*96-1:0] what);
    if (ok) passed = passed + 1;
    else begin
        failed = failed + 1;
        if (failed <= 30) $display("FAIL %0s at %0t ps", what, $time);
    end
endtask

// CLOCKS
reg sort_clk = 1'b0, fit_clk = 1'b0, eth_clk = 1'b0;
always #6237 sort_clk = ~sort_clk;     // 80.16 MHz, two per tick
always #4158 fit_clk  = ~fit_clk;
always #4000 eth_clk  = ~eth_clk;

// Free-running tick as the sort_clk domain sees it, one step every two clocks.
longint tick = 0;
reg     second_half = 1'b0;
reg [47:0] sort_tick = 48'd0;
always @(posedge sort_clk) begin
    second_half <= !second_half;
    if (second_half) begin
        tick = tick + 1;
        sort_tick <= tick;
    end
end

// DEVICE
reg          fit_rst = 1'b1, sort_rst = 1'b1, eth_rst = 1'b1;
reg  [7:0]   clu_valid = 8'd0;
wire [7:0]   clu_ready;
reg  [383:0] clu_tick = 0;
reg  [63:0]  clu_fine = 0;
reg  [127:0] clu_energy = 0;
reg  [31:0]  clu_flags = 0;
reg  [47:0]  sob_tick = 0;
reg          sob_valid = 1'b0;
reg  [2:0]   energy_shift = 3'd0;
reg  [11:0]  cfg_delay = 12'd802;
reg          cfg_delay_write = 1'b0;
reg  [3:0]   cfg_window = 4'd4;
reg          prim_read = 1'b0;
wire         clearing, prim_special, prim_empty;
wire [63:0]  prim_word;
wire [31:0]  count_accepted, count_late, count_ahead, count_lost, count_primitives, count_overflow,
             count_dropped;

sorter dut (
    .fit_clk(fit_clk), .fit_rst(fit_rst), .clu_valid(clu_valid), .clu_ready(clu_ready),
    .clu_tick(clu_tick), .clu_fine(clu_fine), .clu_energy(clu_energy), .clu_flags(clu_flags),
    .sort_clk(sort_clk), .sort_rst(sort_rst), .sort_tick(sort_tick), .sob_tick(sob_tick),
    .sob_valid(sob_valid), .fallback(1'b0), .energy_shift(energy_shift), .cfg_delay(cfg_delay),
    .cfg_delay_write(cfg_delay_write), .cfg_window(cfg_window), .clearing(clearing),
    .count_accepted(count_accepted), .count_late(count_late), .count_ahead(count_ahead),
    .count_lost(count_lost), .count_primitives(count_primitives), .count_overflow(count_overflow),
    .count_dropped(count_dropped),
    .eth_clk(eth_clk), .eth_rst(eth_rst), .prim_read(prim_read), .prim_word(prim_word),
    .prim_special(prim_special), .prim_empty(prim_empty));

// LANE DRIVERS
// Each lane presents its queued clusters in order, holding one until ready.
typedef struct packed { logic [47:0] tick; logic [7:0] fine; logic [15:0] energy; logic [3:0] flags; } cluster_t;
cluster_t lane_queue [8][$];
integer   presented = 0;

genvar g;
generate
    for (g = 0; g < 8; g = g + 1) begin : lane
        always @(posedge fit_clk) begin
            if (clu_valid[g] && clu_ready[g]) begin
                void'(lane_queue[g].pop_front());
                presented = presented + 1;
            end
            if (lane_queue[g].size() != 0) begin
                clu_valid[g] <= 1'b1;
                clu_tick[48*g +: 48]   <= lane_queue[g][0].tick;
                clu_fine[8*g +: 8]     <= lane_queue[g][0].fine;
                clu_energy[16*g +: 16] <= lane_queue[g][0].energy;
                clu_flags[4*g +: 4]    <= lane_queue[g][0].flags;
            end else
                clu_valid[g] <= 1'b0;
        end
    end
endgenerate

// OUTPUT SIDE
// Consecutive special records of one type and source with no primitive in
// between form one run and are merged before the comparison.
reg [63:0] got_prims [$];
reg [63:0] got_specials [$];
reg [63:0] pending_special;
reg        pending = 1'b0;
integer    raw_specials = 0;

always @(posedge eth_clk) begin
    if (prim_read && !prim_empty) begin
        if (prim_special) begin
            raw_specials = raw_specials + 1;
            if (pending && pending_special[63:48] == prim_word[63:48]) begin
                pending_special[47:32] = (pending_special[47:32] + prim_word[47:32] > 16'hFFFF) ? 16'hFFFF :
                                         pending_special[47:32] + prim_word[47:32];
            end else begin
                if (pending) got_specials.push_back(pending_special);
                pending_special = prim_word;
                pending = 1'b1;
            end
        end else begin
            if (pending) got_specials.push_back(pending_special);
            pending = 1'b0;
            got_prims.push_back(prim_word);
        end
    end
    prim_read <= !eth_rst;
end

// STIMULUS
task automatic wait_tick(input longint t);
    while (tick < t) @(posedge sort_clk);
endtask

integer file, n, lane_number, fine, energy, flags, value, shift, window;
longint at, end_tick;
reg [47:0] cluster_tick, base;
string line, path;
cluster_t c;

function automatic integer load(input string name, ref reg [63:0] list [$]);
    integer f;
    string text;
    reg [63:0] word;
    f = $fopen(name, "r");
    if (f == 0) return 0;
    while ($fgets(text, f) != 0)
        if (text.substr(0, 0) != "#" && $sscanf(text, "%h", word) == 1)
            list.push_back(word);
    $fclose(f);
    return 1;
endfunction

integer    want_counts [0:3];
integer    clusters_in = 0;
reg [63:0] want_prims [$];
reg [63:0] want_specials [$];

initial begin
    integer i, shown, loaded;
    string prefix;
    if (!$value$plusargs("cases=%s", prefix)) prefix = "sorter";
    file = $fopen({prefix, ".stim"}, "r");
    loaded = load({prefix, ".prims"}, want_prims) & load({prefix, ".specials"}, want_specials);
    if (file == 0 || !loaded) begin
        $display("ERROR cannot open the files %0s.*", prefix);
        $display("0 passed, 1 failed");
        $fatal(1);
    end

    repeat (10) @(posedge fit_clk);
    fit_rst = 1'b0;
    eth_rst = 1'b0;

    while ($fgets(line, file) != 0) begin
        if (line.substr(0, 0) == "#") begin
            if ($sscanf(line, "# reset %d end %d", at, end_tick) == 2) begin
                wait_tick(at);
                @(posedge sort_clk) sort_rst <= 1'b0;
            end
            continue;
        end
        case (line.substr(0, 0))
        "C": begin
            n = $sscanf(line, "C %d %d %h %d %d %d", at, lane_number, cluster_tick, fine, energy, flags);
            if (n != 6) note(1'b0, "unparsed cluster line");
            wait_tick(at);
            c.tick = cluster_tick; c.fine = fine; c.energy = energy; c.flags = flags;
            lane_queue[lane_number].push_back(c);
            clusters_in = clusters_in + 1;
        end
        "B": begin
            void'($sscanf(line, "B %d %h", at, base));
            wait_tick(at);
            @(posedge sort_clk) begin sob_valid <= 1'b1; sob_tick <= base; end
            @(posedge sort_clk) sob_valid <= 1'b0;
        end
        "D": begin
            void'($sscanf(line, "D %d %d", at, value));
            wait_tick(at);
            @(posedge sort_clk) begin cfg_delay <= value; cfg_delay_write <= 1'b1; end
            @(posedge sort_clk) cfg_delay_write <= 1'b0;
        end
        "H": begin
            void'($sscanf(line, "H %d", at));
            wait_tick(at);
            @(posedge sort_clk) sort_rst <= 1'b1;
        end
        "L": begin
            void'($sscanf(line, "L %d", at));
            wait_tick(at);
            @(posedge sort_clk) sort_rst <= 1'b0;
        end
        "W": begin
            void'($sscanf(line, "W %d %d %d", at, shift, window));
            wait_tick(at);
            @(posedge sort_clk) begin energy_shift <= shift; cfg_window <= window; end
        end
        "K": void'($sscanf(line, "K %d %d %d %d", want_counts[0], want_counts[1], want_counts[2],
                            want_counts[3]));
        "E": begin
            void'($sscanf(line, "E %d", at));
            wait_tick(at);
        end
        default: ;
        endcase
    end
    repeat (400) @(posedge eth_clk);
    if (pending) got_specials.push_back(pending_special);

    // PRIMITIVES RECORD FOR RECORD
    shown = 0;
    note(got_prims.size() == want_prims.size(), "number of primitives");
    $display("primitives: %0d from the sorter, %0d from the model", got_prims.size(), want_prims.size());
    for (i = 0; i < want_prims.size() && i < got_prims.size(); i = i + 1) begin
        if (got_prims[i] !== want_prims[i]) begin
            note(1'b0, "primitive differs from the model");
            if (shown < 10) begin
                shown = shown + 1;
                $display("  primitive %0d: sorter %h, model %h", i, got_prims[i], want_prims[i]);
            end
        end else
            passed = passed + 1;
    end

    // SPECIAL RECORDS
    note(got_specials.size() == want_specials.size(), "number of special records");
    $display("special records: %0d from the sorter (%0d before merging runs), %0d from the model",
             got_specials.size(), raw_specials, want_specials.size());
    for (i = 0; i < want_specials.size() || i < got_specials.size(); i = i + 1) begin
        if (i >= want_specials.size() || i >= got_specials.size() || got_specials[i] !== want_specials[i]) begin
            note(1'b0, "special record differs from the model");
            $display("  special %0d: sorter %h, model %h", i,
                     i < got_specials.size() ? got_specials[i] : 64'hx,
                     i < want_specials.size() ? want_specials[i] : 64'hx);
        end else
            passed = passed + 1;
    end

    // COUNTERS
    $display("counters: accepted %0d, late %0d, ahead %0d, lost %0d, primitives %0d, overflow %0d, dropped %0d",
             count_accepted, count_late, count_ahead, count_lost, count_primitives, count_overflow,
             count_dropped);
    $display("model: accepted %0d, late %0d, ahead %0d, lost %0d", want_counts[0], want_counts[1],
             want_counts[2], want_counts[3]);
    note(count_accepted == want_counts[0], "clusters accepted");
    note(count_late == want_counts[1], "late clusters");
    note(count_ahead == want_counts[2], "clusters too far ahead");
    note(count_lost == want_counts[3], "clusters lost during a clear");
    note(count_primitives == want_prims.size(), "primitives built");
    note(count_overflow == 0 && count_dropped == 0, "nothing dropped at the lane or primitive FIFO");
    note(presented == clusters_in && clusters_in > 0, "every cluster taken by the sorter");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
end

endmodule
