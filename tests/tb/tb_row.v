`timescale 1ps/1ps
// Two boards side by side with their sample links, neighbour links, clocks, command line and hosts.
module tb_row;

localparam integer MAX_TICKS  = 16384;
localparam integer EXP_PERIOD = 24950;
localparam integer EXP_HALF   = EXP_PERIOD / 2;

// RUN FILES AND OPTIONS
string  log_name;
string  file_name;
integer log;
integer seed = 1;
integer max_ticks = MAX_TICKS;
integer exp_drift = 0;                  // ps per period, sign flipping every 2048 periods
integer osc_ppm [0:1];
integer osc_jitter = 30;                // ps, uniform either way
integer eth_ppm = 20;

initial begin
    osc_ppm[0] = 35;
    osc_ppm[1] = -28;
    if (!$value$plusargs("log=%s", log_name))
        log_name = "tb.log";
    log = $fopen(log_name, "w");
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("max_ticks=%d", max_ticks)) begin end
    if ($value$plusargs("exp_drift=%d", exp_drift)) begin end
    if ($value$plusargs("osc_ppm0=%d", osc_ppm[0])) begin end
    if ($value$plusargs("osc_ppm1=%d", osc_ppm[1])) begin end
    if ($value$plusargs("osc_jitter=%d", osc_jitter)) begin end
    if ($value$plusargs("eth_ppm=%d", eth_ppm)) begin end
end

// EXPERIMENT CLOCK
reg     exp_clk = 1'b0;
integer tick = -1;                      // index of the latest rising edge
integer exp_periods = 0;

// Up to four stops, each after the low phase of a scenario tick. The clock
// stays low for exp_gap ps and then resumes, so a gap that is not a whole
// number of periods returns with a phase step. Ticks do not advance while
// it is stopped.
integer exp_stop [0:3];
integer exp_gap [0:3];

initial begin : experiment_clock
    integer period;
    integer k;
    for (k = 0; k < 4; k = k + 1) begin
        exp_stop[k] = -1;
        exp_gap[k]  = 0;
        if ($value$plusargs($sformatf("exp_stop%0d=%%d", k), exp_stop[k])) begin end
        if ($value$plusargs($sformatf("exp_gap%0d=%%d", k), exp_gap[k])) begin end
    end
    #5000;
    forever begin
        period = EXP_PERIOD;
        if (exp_drift != 0)
            period = EXP_PERIOD + (((exp_periods / 2048) % 2) ? -exp_drift : exp_drift);
        tick    = tick + 1;
        exp_clk = 1'b1;
        #(period / 2);
        exp_clk = 1'b0;
        #(period - period / 2);
        exp_periods = exp_periods + 1;
        for (k = 0; k < 4; k = k + 1)
            if (exp_stop[k] >= 0 && go_tick != 32'hFFFFFFFF && tick == go_tick + exp_stop[k]) begin
                $fwrite(log, "CLOCK stop %0d %0d\n", tick, exp_gap[k]);
                #(exp_gap[k]);
                $fwrite(log, "CLOCK start %0d\n", tick + 1);
            end
    end
end

// SENDER CLOCK
// The sample senders follow exp_clk until scenario tick sender_free and then
// run from their own oscillator, sender_ppm away from the nominal period.
reg     send_clk = 1'b0;
integer sender_free = -1;
integer sender_ppm = 0;

initial begin : sender_clock
    real    half;
    real    ideal;
    longint target;
    if ($value$plusargs("sender_free=%d", sender_free)) begin end
    if ($value$plusargs("sender_ppm=%d", sender_ppm)) begin end
    forever begin
        @(exp_clk);
        send_clk = exp_clk;
        if (exp_clk && sender_free >= 0 && go_tick != 32'hFFFFFFFF && tick == go_tick + sender_free) begin
            $fwrite(log, "CLOCK senders %0d %0d\n", tick, sender_ppm);
            half  = EXP_HALF * (1.0 + sender_ppm * 1.0e-6);
            ideal = $realtime;
            forever begin
                ideal  = ideal + half;
                target = longint'($rtoi(ideal + 0.5));
                if (target > longint'($time))
                    #(target - longint'($time));
                send_clk = ~send_clk;
            end
        end
    end
end

// LOCAL OSCILLATORS
reg [1:0] osc_clk = 2'b00;
reg eth_ref_clk = 1'b0;

genvar b;
generate
    for (b = 0; b < 2; b = b + 1) begin : g_osc
        initial begin : oscillator
            real    half;
            real    ideal;
            longint target;
            #1;
            half  = EXP_HALF * (1.0 + osc_ppm[b] * 1.0e-6);
            ideal = 3100.0 + 5300.0 * b;
            forever begin
                target = longint'($rtoi(ideal + 0.5));
                if (osc_jitter > 0)
                    target = target + longint'($urandom % (2 * osc_jitter + 1)) - osc_jitter;
                if (target > longint'($time))
                    #(target - longint'($time));
                osc_clk[b] = ~osc_clk[b];
                ideal = ideal + half;
            end
        end
    end
endgenerate

initial begin : ethernet_reference
    real half;
    real ideal;
    #1;
    void'($urandom(seed));
    half  = 20000.0 * (1.0 + eth_ppm * 1.0e-6);
    ideal = 7000.0;
    forever begin
        #($rtoi(ideal + 0.5) - $time);
        eth_ref_clk = ~eth_ref_clk;
        ideal = ideal + half;
    end
end

// COMMAND LINE
// The trigger bit is centred on the rising edge of its tick and the serial
// bit on the falling edge that follows.
reg [1:0] command [0:MAX_TICKS-1];       // [0] trigger, [1] serial
reg       cmd_in = 1'b0;
integer   i;

initial begin
    for (i = 0; i < MAX_TICKS; i = i + 1)
        command[i] = 2'd0;
    if ($value$plusargs("command=%s", file_name))
        $readmemh(file_name, command);
end

// Scenario ticks count from go_tick, which the script sets once both boards
// are ready; the stimulus files are indexed by scenario tick.
reg [31:0] go_tick = 32'hFFFFFFFF;

function command_bit;
    input integer now;
    input integer which;
    begin
        if (go_tick == 32'hFFFFFFFF || now < go_tick || now - go_tick >= MAX_TICKS)
            command_bit = 1'b0;
        else
            command_bit = command[now - go_tick][which];
    end
endfunction

always @(posedge exp_clk) begin : command_driver
    integer now;
    now = tick;
    #(EXP_PERIOD / 4);
    cmd_in = command_bit(now, 1);
    #(EXP_PERIOD / 2);
    cmd_in = command_bit(now + 1, 0);
end

// SAMPLE LINKS
wire [29:0] sample_rx [0:1];

tb_sample_tx #(.MAX_TICKS(MAX_TICKS), .EXP_PERIOD(EXP_PERIOD), .BOARD(0)) u_samples0 (
    .exp_clk(send_clk), .go_tick(go_tick), .lanes(sample_rx[0]));
tb_sample_tx #(.MAX_TICKS(MAX_TICKS), .EXP_PERIOD(EXP_PERIOD), .BOARD(1)) u_samples1 (
    .exp_clk(send_clk), .go_tick(go_tick), .lanes(sample_rx[1]));

// NEIGHBOUR LINKS
wire [1:0] right_tx0, left_tx1;
wire [1:0] left_rx1, right_rx0;

tb_delay_line #(.NAME("nb_delay01_0"), .DEFAULT(3100)) u_delay01_0 (.a(right_tx0[0]), .b(left_rx1[0]));
tb_delay_line #(.NAME("nb_delay01_1"), .DEFAULT(3300)) u_delay01_1 (.a(right_tx0[1]), .b(left_rx1[1]));
tb_delay_line #(.NAME("nb_delay10_0"), .DEFAULT(4700)) u_delay10_0 (.a(left_tx1[0]),  .b(right_rx0[0]));
tb_delay_line #(.NAME("nb_delay10_1"), .DEFAULT(4200)) u_delay10_1 (.a(left_tx1[1]),  .b(right_rx0[1]));

// BOARDS AND HOSTS
wire [3:0] txd [0:1];
wire       txc [0:1];
wire       tx_ctl [0:1];
wire       rxc [0:1];
wire [3:0] rxd [0:1];
wire       rx_ctl [0:1];
wire [3:0] led [0:1];
wire [1:0] select_osc;
wire [4:0] board_view [0:1];
wire       mdc [0:1];
wire       phy_rst_n [0:1];
tri1       mdio0, mdio1;

reg        send_strobe [0:1];
reg [31:0] send_index [0:1];
wire [31:0] reply_count [0:1];
wire [7:0]  reply_tag [0:1];
wire [7:0]  reply_status [0:1];
wire [31:0] reply_word [0:1];
wire [31:0] frame_count [0:1];
wire [31:0] frame_errors [0:1];

initial begin
    send_strobe[0] = 1'b0;
    send_strobe[1] = 1'b0;
    send_index[0]  = 32'd0;
    send_index[1]  = 32'd0;
end

`ifdef TB_STUB
`define BOARD_MODULE tb_stub_board
`define BOARD_PARAMS
`else
`define BOARD_MODULE calo_top
`define BOARD_PARAMS #(.FAST_SIM(1))
`endif

`BOARD_MODULE `BOARD_PARAMS u_board0 (
    .sample_rx(sample_rx[0]),
    .nb_left_rx(2'b00), .nb_left_tx(),
    .nb_right_rx(right_rx0), .nb_right_tx(right_tx0),
    .exp_clk(exp_clk), .osc_clk(osc_clk[0]), .eth_ref_clk(eth_ref_clk), .cmd_in(cmd_in),
    .board_addr(6'd0), .led(led[0]),
    .rgmii_txc(txc[0]), .rgmii_txd(txd[0]), .rgmii_tx_ctl(tx_ctl[0]),
    .rgmii_rxc(rxc[0]), .rgmii_rxd(rxd[0]), .rgmii_rx_ctl(rx_ctl[0]),
    .phy_mdc(mdc[0]), .phy_mdio(mdio0), .phy_rst_n(phy_rst_n[0]));

`BOARD_MODULE `BOARD_PARAMS u_board1 (
    .sample_rx(sample_rx[1]),
    .nb_left_rx(left_rx1), .nb_left_tx(left_tx1),
    .nb_right_rx(2'b00), .nb_right_tx(),
    .exp_clk(exp_clk), .osc_clk(osc_clk[1]), .eth_ref_clk(eth_ref_clk), .cmd_in(cmd_in),
    .board_addr(6'd1), .led(led[1]),
    .rgmii_txc(txc[1]), .rgmii_txd(txd[1]), .rgmii_tx_ctl(tx_ctl[1]),
    .rgmii_rxc(rxc[1]), .rgmii_rxd(rxd[1]), .rgmii_rx_ctl(rx_ctl[1]),
    .phy_mdc(mdc[1]), .phy_mdio(mdio1), .phy_rst_n(phy_rst_n[1]));

generate
    for (b = 0; b < 2; b = b + 1) begin : g_phy
        tb_rgmii_phy #(.BOARD(b), .RXC_PPM(b ? -25 : 15)) u_phy (
            .txc(txc[b]), .txd(txd[b]), .tx_ctl(tx_ctl[b]),
            .rxc(rxc[b]), .rxd(rxd[b]), .rx_ctl(rx_ctl[b]),
            .tick(tick), .send_strobe(send_strobe[b]), .send_index(send_index[b]),
            .reply_count(reply_count[b]), .reply_tag(reply_tag[b]), .reply_status(reply_status[b]),
            .reply_word(reply_word[b]), .frame_count(frame_count[b]), .error_count(frame_errors[b]));

        always @(reply_count[b]) if (reply_count[b] != 0) begin
            tag_seen[b][reply_tag[b]] = 1'b1;
            $fwrite(log, "REPLY %0d %0d %0d %0d %0d\n", b, tick, reply_tag[b], reply_status[b], reply_word[b]);
        end

        always @(frame_errors[b])
            if (frame_errors[b] != 0)
                $fwrite(log, "ERROR board %0d frame %0d at tick %0d failed the PHY checks\n",
                        b, frame_count[b], tick);
    end
endgenerate

// SCRIPT
// Each step is five words: operation and four arguments.
localparam OP_END       = 0;
localparam OP_WAIT      = 1;
localparam OP_AT        = 2;
localparam OP_SEND      = 3;
localparam OP_SEND_WAIT = 4;
localparam OP_WAIT_TAG  = 5;
localparam OP_POLL      = 6;
localparam OP_DEADLINE  = 7;
localparam OP_NOTE      = 8;
localparam OP_GO        = 9;
localparam OP_LIMIT     = 10;
localparam OP_WAIT_LED  = 20;

reg [31:0] script [0:5*4096-1];
reg [31:0] request_index [0:3071];
reg        tag_seen [0:1][0:255];
integer    errors = 0;

task send_request;
    input integer board;
    input integer index;
    begin
        send_index[board]  = index;
        send_strobe[board] = 1'b1;
        #1;
        send_strobe[board] = 1'b0;
        #1;
        $fwrite(log, "SEND %0d %0d %0d %0d\n", board, tick, index, request_index[3*index+2]);
    end
endtask

task wait_tag;
    input integer board;
    input integer tag;
    input integer timeout;
    integer limit;
    begin
        limit = tick + timeout;
        wait (tag_seen[board][tag] || tick > limit);
        if (!tag_seen[board][tag]) begin
            $fwrite(log, "ERROR board %0d no reply with tag %0d by tick %0d\n", board, tag, tick);
            errors = errors + 1;
        end
    end
endtask

initial begin : interpreter
    integer step, op, a1, a2, a3, a4, deadline, tag, done, limit, give_up;
    for (step = 0; step < 5 * 4096; step = step + 1)
        script[step] = 32'd0;
    for (step = 0; step < 3072; step = step + 1)
        request_index[step] = 32'd0;
    for (step = 0; step < 256; step = step + 1) begin
        tag_seen[0][step] = 1'b0;
        tag_seen[1][step] = 1'b0;
    end
    if (!$value$plusargs("script=%s", file_name)) begin
        $display("tb_row: no +script");
        $finish;
    end
    $readmemh(file_name, script);
    if ($value$plusargs("request_index=%s", file_name))
        $readmemh(file_name, request_index);
    deadline = 0;
    give_up = 0;
    step = 0;
    wait (tick >= 0);
    forever begin
        op = script[5*step];
        a1 = script[5*step+1];
        a2 = script[5*step+2];
        a3 = script[5*step+3];
        a4 = script[5*step+4];
        step = step + 1;
        case (op)
            OP_END: begin
                $fwrite(log, "END %0d %0d\n", tick, errors);
                $fclose(log);
                $finish;
            end
            OP_WAIT:
                repeat (a1) @(posedge exp_clk);
            OP_AT: begin
                limit = (go_tick == 32'hFFFFFFFF) ? a1 : go_tick + a1;
                if (tick > limit) begin
                    $fwrite(log, "ERROR step %0d planned for tick %0d started at tick %0d\n", step - 1, limit, tick);
                    errors = errors + 1;
                end
                wait (tick >= limit);
            end
            OP_GO: begin
                go_tick = ((tick + 8 + 63) / 64) * 64;
                $fwrite(log, "GO %0d %0d\n", tick, go_tick);
            end
            OP_SEND: begin
                tag_seen[a1][request_index[3*a2+2]] = 1'b0;
                send_request(a1, a2);
            end
            OP_SEND_WAIT: begin
                tag = request_index[3*a2+2];
                tag_seen[a1][tag] = 1'b0;
                send_request(a1, a2);
                wait_tag(a1, tag, a3);
            end
            OP_WAIT_TAG:
                wait_tag(a1, a2, a3);
            OP_LIMIT:
                max_ticks = (go_tick == 32'hFFFFFFFF) ? a1 : go_tick + a1;
            OP_POLL: begin
                tag  = request_index[3*a2+2];
                done = 0;
                while (!done) begin
                    tag_seen[a1][tag] = 1'b0;
                    send_request(a1, a2);
                    limit = (tick + 400 < deadline) ? tick + 400 : deadline;
                    wait (tag_seen[a1][tag] || tick > limit);
                    if (tag_seen[a1][tag] && reply_tag[a1] == tag && reply_status[a1] == 0
                        && (reply_word[a1] & a3) == a4) begin
                        done = 1;
                        $fwrite(log, "POLLED %0d %0d %0d\n", a1, tick, a2);
                    end else if (tick > deadline) begin
                        done = 1;
                        $fwrite(log, "ERROR board %0d poll of request %0d not satisfied by tick %0d (last word %08x)\n",
                                a1, a2, deadline, reply_word[a1]);
                        errors = errors + 1;
                        // Nothing after a failed bring-up can be checked, so the run ends here.
                        if (give_up) begin
                            $fwrite(log, "END %0d %0d\n", tick, errors);
                            $fclose(log);
                            $finish;
                        end
                    end else if (tag_seen[a1][tag])
                        repeat (40) @(posedge exp_clk);
                end
            end
            OP_DEADLINE: begin
                deadline = (go_tick == 32'hFFFFFFFF) ? a1 : go_tick + a1;
                give_up  = a2;
            end
            OP_NOTE:
                $fwrite(log, "NOTE %0d %0d\n", a1, tick);
            OP_WAIT_LED: begin
                limit = (go_tick == 32'hFFFFFFFF) ? a4 : go_tick + a4;
                wait (((board_view[a1] & a2[4:0]) == a3[4:0]) || tick > limit);
                if ((board_view[a1] & a2[4:0]) == a3[4:0])
                    $fwrite(log, "LEDWAIT %0d %0d\n", a1, tick);
                else begin
                    $fwrite(log, "ERROR board %0d LEDs and reference %0d not (%0d & %0d) by tick %0d\n",
                            a1, board_view[a1], a3, a2, limit);
                    errors = errors + 1;
                end
            end
            default: begin
                $fwrite(log, "ERROR unknown script operation %0d\n", op);
                errors = errors + 1;
            end
        endcase
    end
end

// WATCHDOG
always @(posedge exp_clk)
    if (tick >= max_ticks) begin
        $fwrite(log, "ERROR run stopped at tick %0d before the script ended\n", tick);
        $fwrite(log, "END %0d %0d\n", tick, errors + 1);
        $fclose(log);
        $finish;
    end

// PROGRESS
always @(posedge exp_clk)
    if (tick % 400 == 0) begin
        $display("tick %0d at %0t", tick, $time);
        $fflush(log);
    end

// LEDS AND REFERENCE
// The reference selection has no LED, so it is taken from inside the board.
// A wait on the LEDs sees it as bit 4.
`ifdef TB_STUB
assign select_osc = 2'b00;
`else
assign select_osc = {u_board1.select_osc, u_board0.select_osc};
`endif
assign board_view[0] = {select_osc[0], led[0]};
assign board_view[1] = {select_osc[1], led[1]};

always @(led[0] or led[1])
    $fwrite(log, "LED %0d %0d %0d %0d\n", tick, led[0], led[1], $time);

always @(select_osc)
    $fwrite(log, "SELECT %0d %0d %0d %0d\n", tick, select_osc[0], select_osc[1], $time);

endmodule
