// Register file of the eth_clk domain, with the master copies of the other domains' configuration.
module regs_eth (
    input  wire         eth_clk,
    input  wire         eth_rst,

    // access from the request server
    input  wire         acc_req,
    input  wire [15:0]  acc_addr,
    input  wire         acc_wr,
    input  wire [31:0]  acc_wdata,
    output reg          acc_done = 1'b0,
    output reg  [31:0]  acc_rdata = 32'd0,
    output reg  [2:0]   acc_status = 3'd0,

    // bridges: 0 fit, 1 sort, 2 left lanes, 3 right lanes, 4 tick
    output reg  [4:0]   br_req = 5'd0,
    output reg  [15:0]  br_addr = 16'd0,
    output reg          br_wr = 1'b0,
    output reg  [31:0]  br_wdata = 32'd0,
    input  wire [4:0]   br_done,
    input  wire [159:0] br_rdata,
    input  wire [14:0]  br_status,
    input  wire [4:0]   br_in_reset,

    // inputs from the board, not synchronized
    input  wire [5:0]   board_pins,
    input  wire [16:0]  status_in,

    // events of the Ethernet units
    input  wire         event_frame_sent,
    input  wire [7:0]   event_primitives_sent,
    input  wire         event_primitive_dropped,
    input  wire         event_request_served,
    input  wire         event_rx_dropped,
    input  wire         event_arp_sent,

    // configuration in eth_clk
    output wire [5:0]   board,
    output wire [16:0]  status,
    output reg  [5:0]   control = 6'd0,
    output reg  [47:0]  board_mac = 48'h02CA10000000,
    output reg  [31:0]  board_ip = 32'hC0A80164,
    output reg  [47:0]  dest_mac = 48'hFFFFFFFFFFFF,
    output reg  [31:0]  dest_ip = 32'hC0A80101,
    output reg  [15:0]  dest_port = 16'hCA20,
    output reg  [15:0]  source_port = 16'hCA20,
    output reg  [9:0]   tf_us = 10'd16,
    output reg  [2:0]   energy_shift = 3'd0,
    output wire [1:0]   no_neighbour
);

localparam ST_OK       = 3'd0,
           ST_NONE     = 3'd1,
           ST_RESET    = 3'd2,
           ST_RANGE    = 3'd4,
           ST_READONLY = 3'd5;

localparam IDENT = 32'hCA100001;

// SYNCHRONIZERS
sync_bit #(.WIDTH(6))  u_board  (.clk(eth_clk), .d(board_pins), .q(board));
/* verilator lint_off UNUSEDSIGNAL */
wire [16:0] status_synced;          // [1] is formed below
/* verilator lint_on UNUSEDSIGNAL */

sync_bit #(.WIDTH(17)) u_status (.clk(eth_clk), .d(status_in),  .q(status_synced));

// Standalone is the forced bit or no experiment clock. It is formed after the
// synchronizer from bit 2, so no gate combines the two domains ahead of it.
assign status = {status_synced[16:2], control[0] | !status_synced[2], status_synced[0]};

// MAC AND IP DEFAULTS
// Until the first write the board MAC and IPv4 follow the address pins.
reg mac_written = 1'b0;
reg ip_written  = 1'b0;

wire [47:0] default_mac = {40'h02CA100000, 2'b00, board};
wire [31:0] default_ip  = {24'hC0A801, 8'd100 + {2'b00, board}};

// MASTER COPIES
reg [13:0] pedestal_m  [0:23];
reg [13:0] threshold_m [0:23];
reg [15:0] gain_m      [0:23];
reg [7:0]  alpha_m        = 8'd77;
reg [1:0]  ws_m           = 2'd1;
reg [15:0] tm_m           = 16'd160;
reg [1:0]  no_neighbour_m = 2'd0;
reg [2:0]  spectrum_m     = 3'd4;
reg [7:0]  latency_m      = 8'd8;
reg [11:0] delay_m        = 12'd802;
reg [3:0]  window_m       = 4'd4;
reg [5:0]  prbs_m         = 6'd0;

integer c;
initial
    for (c = 0; c < 24; c = c + 1) begin
        pedestal_m[c]  = 14'd0;
        threshold_m[c] = 14'd64;
        gain_m[c]      = 16'd4096;
    end

assign no_neighbour = no_neighbour_m;

// COUNTERS
reg [31:0] frames_sent = 32'd0;
reg [31:0] primitives_sent = 32'd0;
reg [31:0] primitives_dropped = 32'd0;
reg [31:0] requests_served = 32'd0;
reg [31:0] rx_dropped = 32'd0;
reg [31:0] arp_sent = 32'd0;

always @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
        frames_sent        <= 32'd0;
        primitives_sent    <= 32'd0;
        primitives_dropped <= 32'd0;
        requests_served    <= 32'd0;
        rx_dropped         <= 32'd0;
        arp_sent           <= 32'd0;
    end else begin
        frames_sent        <= frames_sent + {31'd0, event_frame_sent};
        primitives_sent    <= primitives_sent + {24'd0, event_primitives_sent};
        primitives_dropped <= primitives_dropped + {31'd0, event_primitive_dropped};
        requests_served    <= requests_served + {31'd0, event_request_served};
        rx_dropped         <= rx_dropped + {31'd0, event_rx_dropped};
        arp_sent           <= arp_sent + {31'd0, event_arp_sent};
    end

// ADDRESS DECODE
// The address is copied once more here to take its fanout off the server.
reg [15:0] a = 16'd0;
reg        request = 1'b0;

always @(posedge eth_clk)
    a <= acc_addr;

wire in_eth  = (a[15:8] == 8'h00);
wire in_fit  = (a[15:8] == 8'h01) || (a >= 16'h1000 && a < 16'h7000);
wire in_sort = (a[15:8] == 8'h03);
wire in_tick = (a[15:8] == 8'h04);
wire in_left  = (a >= 16'h0200 && a < 16'h0230) || (a[15:4] == 12'h026);
wire in_right = (a >= 16'h0230 && a < 16'h0260) || (a[15:4] == 12'h027);

wire [2:0] domain = in_fit ? 3'd0 : in_sort ? 3'd1 : in_left ? 3'd2 : in_right ? 3'd3 : 3'd4;
wire       foreign = in_fit || in_sort || in_left || in_right || in_tick;

wire [4:0] channel = a[4:0];
wire       channel_ok = (channel < 5'd24);
wire [2:0] link_index = a[6:4];      // link of 0x0200 to 0x025F
wire       prbs_addr = (a[15:8] == 8'h02) && (a[7:4] < 4'd6) && (a[3:0] == 4'd6);

// READ MULTIPLEXERS
// Reads of eth_clk registers and of master copies take two registered
// stages: a first selection by the low address bits, then by group. The
// server holds the address and data until the access is done.
wire hit_pedestal  = (a[15:5] == 11'b0000_0001_000) && channel_ok;
wire hit_threshold = (a[15:5] == 11'b0000_0001_001) && channel_ok;
wire hit_gain      = (a[15:5] == 11'b0000_0001_010) && channel_ok;
wire hit_misc      = (a[15:4] == 12'h016 && a[3:0] <= 4'd5) || a == 16'h0300 || a == 16'h0301;
wire config_hit    = hit_pedestal || hit_threshold || hit_gain || hit_misc || prbs_addr;

reg [31:0] misc_value;
always @*
    // the hit flags qualify these partial decodes
    case ({a[9:8], a[3:0]})
    6'h10: misc_value = {24'd0, alpha_m};
    6'h11: misc_value = {30'd0, ws_m};
    6'h12: misc_value = {16'd0, tm_m};
    6'h13: misc_value = {30'd0, no_neighbour_m};
    6'h14: misc_value = {29'd0, spectrum_m};
    6'h15: misc_value = {24'd0, latency_m};
    6'h30: misc_value = {20'd0, delay_m};
    6'h31: misc_value = {28'd0, window_m};
    default: misc_value = {31'd0, prbs_m[link_index]};
    endcase

reg [31:0] low_value;
always @*
    case (a[3:0])
    4'h0: low_value = IDENT;
    4'h1: low_value = {15'd0, status};
    4'h2: low_value = {26'd0, control};
    4'h3: low_value = {26'd0, board};
    4'h4: low_value = {16'd0, board_mac[47:32]};
    4'h5: low_value = board_mac[31:0];
    4'h6: low_value = board_ip;
    4'h7: low_value = {16'd0, dest_mac[47:32]};
    4'h8: low_value = dest_mac[31:0];
    4'h9: low_value = dest_ip;
    4'hA: low_value = {dest_port, source_port};
    4'hB: low_value = {22'd0, tf_us};
    default: low_value = {29'd0, energy_shift};
    endcase

reg [31:0] counter_value;
always @*
    case (a[2:0])
    3'd0: counter_value = frames_sent;
    3'd1: counter_value = primitives_sent;
    3'd2: counter_value = primitives_dropped;
    3'd3: counter_value = requests_served;
    3'd4: counter_value = rx_dropped;
    default: counter_value = arp_sent;
    endcase

wire local_known    = (a[7:0] <= 8'h0C) || (a[7:0] >= 8'h10 && a[7:0] <= 8'h15);
wire local_writable = (a[7:0] == 8'h02) || (a[7:0] >= 8'h04 && a[7:0] <= 8'h0C);

// The range flags are registered from the write data, which the server
// sets with the request, so they are ready with the address copy.
reg tf_bad = 1'b0, shift_bad = 1'b0;

always @(posedge eth_clk) begin
    tf_bad    <= (acc_wdata == 32'd0) || (acc_wdata > 32'd1000);
    shift_bad <= (acc_wdata > 32'd4);
end

wire out_of_range = (a[7:0] == 8'h0B && tf_bad) || (a[7:0] == 8'h0C && shift_bad);
wire [2:0] local_status = !local_known ? ST_NONE
                        : (acc_wr && !local_writable) ? ST_READONLY
                        : (acc_wr && out_of_range) ? ST_RANGE : ST_OK;

// ACCESS
reg        pending = 1'b0, pending2 = 1'b0;
reg        in_eth_r = 1'b0, foreign_r = 1'b0, config_hit_r = 1'b0;
reg [2:0]  domain_r = 3'd0;
reg [2:0]  local_status_r = 3'd0;
reg [31:0] low_r = 32'd0, counter_r = 32'd0, misc_r = 32'd0;
reg [13:0] pedestal_r = 14'd0, threshold_r = 14'd0;
reg [15:0] gain_r = 16'd0;
reg [1:0]  group_r = 2'd0;
reg        counter_group_r = 1'b0;

always @(posedge eth_clk) begin
    in_eth_r        <= in_eth;
    foreign_r       <= foreign;
    config_hit_r    <= config_hit;
    domain_r        <= domain;
    local_status_r  <= local_status;
    low_r           <= low_value;
    counter_r       <= counter_value;
    counter_group_r <= a[4];
    misc_r          <= misc_value;
    pedestal_r      <= pedestal_m[channel];
    threshold_r     <= threshold_m[channel];
    gain_r          <= gain_m[channel];
    group_r         <= hit_pedestal ? 2'd0 : hit_threshold ? 2'd1 : hit_gain ? 2'd2 : 2'd3;
end

wire [31:0] config_value_r = (group_r == 2'd0) ? {18'd0, pedestal_r}
                           : (group_r == 2'd1) ? {18'd0, threshold_r}
                           : (group_r == 2'd2) ? {16'd0, gain_r} : misc_r;
wire [31:0] local_value_r  = counter_group_r ? counter_r : low_r;
wire        read_here      = in_eth_r || (config_hit_r && !acc_wr);

reg       waiting = 1'b0;
reg [2:0] waiting_domain = 3'd0;
reg       waiting_config = 1'b0;

// A master copy is not read while its domain is in reset.
reg held_r = 1'b0;

always @(posedge eth_clk)
    held_r <= br_in_reset[domain_r];

// CONTROL SETTLE
// A write to 0x0002 is acknowledged once the reset of every domain whose
// hold bit changed follows it in eth_clk, so the next request finds the
// domain in the state just written. A domain kept in reset for another
// reason is waited for at most 256 cycles.
reg       control_write = 1'b0;
reg       settling = 1'b0;
reg [4:0] settle_mask = 5'd0;
reg [7:0] settle_timer = 8'd0;

wire settled = ((br_in_reset ^ control[5:1]) & settle_mask) == 5'd0;

wire [31:0] bridge_rdata  = br_rdata[32*waiting_domain +: 32];
wire [2:0]  bridge_status = br_status[3*waiting_domain +: 3];
wire        bridge_done   = br_done[waiting_domain];

always @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
        request  <= 1'b0;
        pending  <= 1'b0;
        pending2 <= 1'b0;
        waiting  <= 1'b0;
        settling <= 1'b0;
        acc_done <= 1'b0;
        br_req   <= 5'd0;
    end else begin
        request  <= acc_req;
        pending  <= request;
        pending2 <= pending && read_here;
        acc_done <= 1'b0;
        br_req   <= 5'd0;

        if (pending2 && control_write) begin
            settling     <= 1'b1;
            settle_timer <= 8'd0;
            acc_rdata    <= 32'd0;
            acc_status   <= ST_OK;
        end else if (pending2) begin
            acc_done   <= 1'b1;
            acc_rdata  <= (in_eth_r || !held_r) ? (in_eth_r ? local_value_r : config_value_r) : 32'd0;
            acc_status <= in_eth_r ? local_status_r : held_r ? ST_RESET : ST_OK;
        end

        if (settling) begin
            settle_timer <= settle_timer + 8'd1;
            if (settled || settle_timer == 8'hFF) begin
                settling <= 1'b0;
                acc_done <= 1'b1;
            end
        end

        if (pending && !read_here) begin
            if (foreign_r) begin
                waiting          <= 1'b1;
                waiting_domain   <= domain_r;
                waiting_config   <= config_hit_r;
                br_req[domain_r] <= 1'b1;
                br_addr          <= a;
                br_wr            <= acc_wr;
                br_wdata         <= acc_wdata;
            end else begin
                acc_done   <= 1'b1;
                acc_rdata  <= 32'd0;
                acc_status <= ST_NONE;
            end
        end

        if (waiting && bridge_done) begin
            waiting    <= 1'b0;
            acc_done   <= 1'b1;
            acc_rdata  <= bridge_rdata;
            acc_status <= bridge_status;
        end
    end

// WRITES
// A configuration write to another domain updates the master copy only
// when the shadow copy acknowledged it. The shadow returns the value it
// stored, so both copies hold the same bits. The commit and the target
// decode are registered, the decode from the bridge address held since the
// request, and the master copy is written a clock after the answer. The
// next request reads it at least three clocks after the answer.
wire config_commit = waiting && bridge_done && waiting_config && br_wr
                  && (bridge_status == ST_OK);
wire local_write   = pending && acc_wr && in_eth_r && (local_status_r == ST_OK);

reg        commit = 1'b0;
reg [15:0] commit_value = 16'd0;
reg [4:0]  commit_channel = 5'd0;
reg        commit_pedestal = 1'b0, commit_threshold = 1'b0, commit_gain = 1'b0;
reg        commit_misc = 1'b0, commit_prbs = 1'b0;
reg [3:0]  commit_item = 4'd0;
reg [2:0]  commit_link = 3'd0;

always @(posedge eth_clk) begin
    commit           <= config_commit;
    commit_value     <= bridge_rdata[15:0];
    commit_channel   <= br_addr[4:0];
    commit_pedestal  <= br_addr[15:5] == 11'b0000_0001_000 && br_addr[4:0] < 5'd24;
    commit_threshold <= br_addr[15:5] == 11'b0000_0001_001 && br_addr[4:0] < 5'd24;
    commit_gain      <= br_addr[15:5] == 11'b0000_0001_010 && br_addr[4:0] < 5'd24;
    commit_misc      <= (br_addr[15:3] == 13'h002C) || (br_addr[15:1] == 15'h0180);
    commit_item      <= {br_addr[9], br_addr[2:0]};
    commit_prbs      <= br_addr[15:8] == 8'h02 && br_addr[3:0] == 4'd6;
    commit_link      <= br_addr[6:4];
end

always @(posedge eth_clk) begin
    if (!mac_written) board_mac <= default_mac;
    if (!ip_written)  board_ip  <= default_ip;

    control_write <= local_write && (a[7:0] == 8'h02);

    if (local_write)
        case (a[7:0])
        8'h02: begin control <= acc_wdata[5:0]; settle_mask <= control[5:1] ^ acc_wdata[5:1]; end
        8'h04: begin board_mac[47:32] <= acc_wdata[15:0]; mac_written <= 1'b1; end
        8'h05: begin board_mac[31:0]  <= acc_wdata;       mac_written <= 1'b1; end
        8'h06: begin board_ip         <= acc_wdata;       ip_written  <= 1'b1; end
        8'h07: dest_mac[47:32] <= acc_wdata[15:0];
        8'h08: dest_mac[31:0]  <= acc_wdata;
        8'h09: dest_ip         <= acc_wdata;
        8'h0A: begin dest_port <= acc_wdata[31:16]; source_port <= acc_wdata[15:0]; end
        8'h0B: tf_us        <= acc_wdata[9:0];
        8'h0C: energy_shift <= acc_wdata[2:0];
        default: ;
        endcase

    if (commit) begin
        if (commit_pedestal)  pedestal_m[commit_channel]  <= commit_value[13:0];
        if (commit_threshold) threshold_m[commit_channel] <= commit_value[13:0];
        if (commit_gain)      gain_m[commit_channel]      <= commit_value[15:0];
        if (commit_misc)
            case (commit_item)
            4'h0: alpha_m        <= commit_value[7:0];
            4'h1: ws_m           <= commit_value[1:0];
            4'h2: tm_m           <= commit_value[15:0];
            4'h3: no_neighbour_m <= commit_value[1:0];
            4'h4: spectrum_m     <= commit_value[2:0];
            4'h5: latency_m      <= commit_value[7:0];
            4'h8: delay_m        <= commit_value[11:0];
            4'h9: window_m       <= commit_value[3:0];
            default: ;
            endcase
        if (commit_prbs)
            prbs_m[commit_link] <= commit_value[0];
    end
end

endmodule
