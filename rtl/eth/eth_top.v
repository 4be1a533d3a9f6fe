// Ethernet unit: RGMII MAC, ARP, UDP, primitive framer, register protocol and register bridges.
module eth_top #(
    parameter REG_PORT = 16'd51728,
    parameter BRIDGE_TIMEOUT = 1024
) (
    input  wire         eth_clk,
    input  wire         eth_clk90,
    input  wire         eth_rst,
    input  wire         rx_clk,
    input  wire         rx_rst,

    // RGMII
    input  wire [3:0]   rgmii_rxd,
    input  wire         rgmii_rx_ctl,
    output wire [3:0]   rgmii_txd,
    output wire         rgmii_tx_ctl,
    output wire         rgmii_txc,

    // primitive FIFO from the sorter, read side
    output wire         prim_rd_en,
    input  wire [64:0]  prim_rd_data,
    input  wire         prim_rd_empty,

    // board
    input  wire [5:0]   board_pins,
    input  wire [16:0]  status_in,        // register 0x0001, any domain
    output wire [5:0]   control,          // register 0x0002 in eth_clk
    output wire [2:0]   energy_shift,     // register 0x000C in eth_clk
    output reg          any_frame_sent = 1'b0,   // pulse per frame of any kind sent

    // fit_clk register bus
    input  wire         fit_clk,
    input  wire         fit_rst,
    output wire         fit_reg_req,
    output wire [15:0]  fit_reg_addr,
    output wire         fit_reg_wr,
    output wire [31:0]  fit_reg_wdata,
    input  wire         fit_reg_ack,
    input  wire [31:0]  fit_reg_rdata,
    input  wire [2:0]   fit_reg_status,

    // sort_clk register bus
    input  wire         sort_clk,
    input  wire         sort_rst,
    output wire         sort_reg_req,
    output wire [15:0]  sort_reg_addr,
    output wire         sort_reg_wr,
    output wire [31:0]  sort_reg_wdata,
    input  wire         sort_reg_ack,
    input  wire [31:0]  sort_reg_rdata,
    input  wire [2:0]   sort_reg_status,

    // left lane_clk register bus
    input  wire         lane_clk_left,
    input  wire         lane_rst_left,
    output wire         lane_left_reg_req,
    output wire [15:0]  lane_left_reg_addr,
    output wire         lane_left_reg_wr,
    output wire [31:0]  lane_left_reg_wdata,
    input  wire         lane_left_reg_ack,
    input  wire [31:0]  lane_left_reg_rdata,
    input  wire [2:0]   lane_left_reg_status,

    // right lane_clk register bus
    input  wire         lane_clk_right,
    input  wire         lane_rst_right,
    output wire         lane_right_reg_req,
    output wire [15:0]  lane_right_reg_addr,
    output wire         lane_right_reg_wr,
    output wire [31:0]  lane_right_reg_wdata,
    input  wire         lane_right_reg_ack,
    input  wire [31:0]  lane_right_reg_rdata,
    input  wire [2:0]   lane_right_reg_status,

    // tick_clk register bus
    input  wire         tick_clk,
    input  wire         tick_rst,
    output wire         tick_reg_req,
    output wire [15:0]  tick_reg_addr,
    output wire         tick_reg_wr,
    output wire [31:0]  tick_reg_wdata,
    input  wire         tick_reg_ack,
    input  wire [31:0]  tick_reg_rdata,
    input  wire [2:0]   tick_reg_status
);

// RECEIVE
wire [7:0] rx_data;
wire       rx_dv, rx_er;

rgmii_rx u_rgmii_rx (
    .rx_clk(rx_clk), .rx_rst(rx_rst),
    .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .rxd(rx_data), .rx_dv(rx_dv), .rx_er(rx_er)
);

wire       rx_wr_en, rx_wr_full;
wire [9:0] rx_wr_data;

eth_mac_rx u_mac_rx (
    .rx_clk(rx_clk), .rx_rst(rx_rst),
    .rxd(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
    .fifo_wr_en(rx_wr_en), .fifo_wr_data(rx_wr_data), .fifo_wr_full(rx_wr_full)
);

wire       rx_rd_en, rx_rd_empty;
wire [9:0] rx_rd_data;

/* verilator lint_off PINCONNECTEMPTY */
async_fifo #(.WIDTH(10), .ADDR(4)) u_rx_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(rx_wr_en), .wr_data(rx_wr_data),
    .wr_full(rx_wr_full), .wr_count(), .wr_in_reset(),
    .rd_clk(eth_clk), .rd_rst(eth_rst), .rd_en(rx_rd_en), .rd_data(rx_rd_data),
    .rd_empty(rx_rd_empty), .rd_count(), .rd_in_reset()
);
/* verilator lint_on PINCONNECTEMPTY */

// CONFIGURATION
wire [5:0]  board;
/* verilator lint_off UNUSEDSIGNAL */
wire [16:0] status;    // only the frame header bits are used here
/* verilator lint_on UNUSEDSIGNAL */
wire [47:0] board_mac, dest_mac;
wire [31:0] board_ip, dest_ip;
wire [15:0] dest_port, source_port;
wire [9:0]  tf_us;
wire [1:0]  no_neighbour;

// PARSER
wire        arp_request, arp_busy;
wire [47:0] arp_mac;
wire [31:0] arp_ip;
wire        reg_request, reg_full, reg_hold;
wire [47:0] reg_mac;
wire [31:0] reg_ip;
wire [15:0] reg_port, reg_length;
wire [79:0] reg_payload;
wire        rx_drop;

eth_rx_parse #(.REG_PORT(REG_PORT)) u_parse (
    .eth_clk(eth_clk), .eth_rst(eth_rst),
    .fifo_rd_en(rx_rd_en), .fifo_rd_data(rx_rd_data), .fifo_rd_empty(rx_rd_empty),
    .board_mac(board_mac), .board_ip(board_ip),
    .arp_request(arp_request), .arp_mac(arp_mac), .arp_ip(arp_ip), .arp_busy(arp_busy),
    .reg_request(reg_request), .reg_mac(reg_mac), .reg_ip(reg_ip), .reg_port(reg_port),
    .reg_length(reg_length), .reg_payload(reg_payload), .reg_full(reg_full),
    .reg_hold(reg_hold), .rx_drop(rx_drop)
);

// REQUEST QUEUE
wire        request_valid, request_take;
wire [47:0] request_mac;
wire [31:0] request_ip;
wire [15:0] request_port;
wire [3:0]  request_bytes;
wire [79:0] request_payload;

reg_queue u_queue (
    .eth_clk(eth_clk), .eth_rst(eth_rst),
    .push(reg_request), .push_mac(reg_mac), .push_ip(reg_ip), .push_port(reg_port),
    .push_length(reg_length), .push_payload(reg_payload), .full(reg_full), .writing(reg_hold),
    .head_valid(request_valid), .head_mac(request_mac), .head_ip(request_ip),
    .head_port(request_port), .head_bytes(request_bytes), .head_payload(request_payload),
    .head_take(request_take)
);

// REGISTER REQUESTS
wire        acc_req, acc_wr, acc_done;
wire [15:0] acc_addr;
wire [31:0] acc_wdata, acc_rdata;
wire [2:0]  acc_status;

wire        reply_valid, reply_sent;
wire [47:0] reply_mac;
wire [31:0] reply_ip;
wire [15:0] reply_port, reply_addr;
wire [7:0]  reply_op, reply_tag;
wire [2:0]  reply_status;
wire [6:0]  reply_words;
wire [5:0]  reply_rd_addr;
wire [31:0] reply_rd_data;
wire        request_served;

reg_server u_server (
    .eth_clk(eth_clk), .eth_rst(eth_rst),
    .request_valid(request_valid), .request_mac(request_mac), .request_ip(request_ip),
    .request_port(request_port), .request_bytes(request_bytes),
    .request_payload(request_payload), .request_take(request_take),
    .acc_req(acc_req), .acc_addr(acc_addr), .acc_wr(acc_wr), .acc_wdata(acc_wdata),
    .acc_done(acc_done), .acc_rdata(acc_rdata), .acc_status(acc_status),
    .reply_valid(reply_valid), .reply_mac(reply_mac), .reply_ip(reply_ip),
    .reply_port(reply_port), .reply_op(reply_op), .reply_tag(reply_tag),
    .reply_addr(reply_addr), .reply_status(reply_status), .reply_words(reply_words),
    .reply_rd_addr(reply_rd_addr), .reply_rd_data(reply_rd_data), .reply_sent(reply_sent),
    .served(request_served)
);

wire [4:0]   br_req, br_done;
wire [15:0]  br_addr;
wire         br_wr;
wire [31:0]  br_wdata;
wire [159:0] br_rdata;
wire [14:0]  br_status;
wire [4:0]   br_in_reset;

wire        frame_sent, primitive_dropped, arp_sent;
wire [7:0]  primitives_sent;

regs_eth u_regs (
    .eth_clk(eth_clk), .eth_rst(eth_rst),
    .acc_req(acc_req), .acc_addr(acc_addr), .acc_wr(acc_wr), .acc_wdata(acc_wdata),
    .acc_done(acc_done), .acc_rdata(acc_rdata), .acc_status(acc_status),
    .br_req(br_req), .br_addr(br_addr), .br_wr(br_wr), .br_wdata(br_wdata),
    .br_done(br_done), .br_rdata(br_rdata), .br_status(br_status), .br_in_reset(br_in_reset),
    .board_pins(board_pins), .status_in(status_in),
    .event_frame_sent(frame_sent), .event_primitives_sent(primitives_sent),
    .event_primitive_dropped(primitive_dropped), .event_request_served(request_served),
    .event_rx_dropped(rx_drop), .event_arp_sent(arp_sent),
    .board(board), .status(status), .control(control),
    .board_mac(board_mac), .board_ip(board_ip), .dest_mac(dest_mac), .dest_ip(dest_ip),
    .dest_port(dest_port), .source_port(source_port), .tf_us(tf_us),
    .energy_shift(energy_shift), .no_neighbour(no_neighbour)
);

// BRIDGES
reg_bridge #(.TIMEOUT(BRIDGE_TIMEOUT)) u_bridge_fit (
    .eth_clk(eth_clk), .eth_rst(eth_rst), .req(br_req[0]), .addr(br_addr), .wr(br_wr),
    .wdata(br_wdata), .done(br_done[0]), .rdata(br_rdata[31:0]), .status(br_status[2:0]),
    .in_reset(br_in_reset[0]),
    .tgt_clk(fit_clk), .tgt_rst(fit_rst), .tgt_req(fit_reg_req), .tgt_addr(fit_reg_addr),
    .tgt_wr(fit_reg_wr), .tgt_wdata(fit_reg_wdata), .tgt_ack(fit_reg_ack),
    .tgt_rdata(fit_reg_rdata), .tgt_status(fit_reg_status)
);

reg_bridge #(.TIMEOUT(BRIDGE_TIMEOUT)) u_bridge_sort (
    .eth_clk(eth_clk), .eth_rst(eth_rst), .req(br_req[1]), .addr(br_addr), .wr(br_wr),
    .wdata(br_wdata), .done(br_done[1]), .rdata(br_rdata[63:32]), .status(br_status[5:3]),
    .in_reset(br_in_reset[1]),
    .tgt_clk(sort_clk), .tgt_rst(sort_rst), .tgt_req(sort_reg_req), .tgt_addr(sort_reg_addr),
    .tgt_wr(sort_reg_wr), .tgt_wdata(sort_reg_wdata), .tgt_ack(sort_reg_ack),
    .tgt_rdata(sort_reg_rdata), .tgt_status(sort_reg_status)
);

reg_bridge #(.TIMEOUT(BRIDGE_TIMEOUT)) u_bridge_lane_left (
    .eth_clk(eth_clk), .eth_rst(eth_rst), .req(br_req[2]), .addr(br_addr), .wr(br_wr),
    .wdata(br_wdata), .done(br_done[2]), .rdata(br_rdata[95:64]), .status(br_status[8:6]),
    .in_reset(br_in_reset[2]),
    .tgt_clk(lane_clk_left), .tgt_rst(lane_rst_left), .tgt_req(lane_left_reg_req),
    .tgt_addr(lane_left_reg_addr), .tgt_wr(lane_left_reg_wr), .tgt_wdata(lane_left_reg_wdata),
    .tgt_ack(lane_left_reg_ack), .tgt_rdata(lane_left_reg_rdata), .tgt_status(lane_left_reg_status)
);

reg_bridge #(.TIMEOUT(BRIDGE_TIMEOUT)) u_bridge_lane_right (
    .eth_clk(eth_clk), .eth_rst(eth_rst), .req(br_req[3]), .addr(br_addr), .wr(br_wr),
    .wdata(br_wdata), .done(br_done[3]), .rdata(br_rdata[127:96]), .status(br_status[11:9]),
    .in_reset(br_in_reset[3]),
    .tgt_clk(lane_clk_right), .tgt_rst(lane_rst_right), .tgt_req(lane_right_reg_req),
    .tgt_addr(lane_right_reg_addr), .tgt_wr(lane_right_reg_wr), .tgt_wdata(lane_right_reg_wdata),
    .tgt_ack(lane_right_reg_ack), .tgt_rdata(lane_right_reg_rdata), .tgt_status(lane_right_reg_status)
);

reg_bridge #(.TIMEOUT(BRIDGE_TIMEOUT)) u_bridge_tick (
    .eth_clk(eth_clk), .eth_rst(eth_rst), .req(br_req[4]), .addr(br_addr), .wr(br_wr),
    .wdata(br_wdata), .done(br_done[4]), .rdata(br_rdata[159:128]), .status(br_status[14:12]),
    .in_reset(br_in_reset[4]),
    .tgt_clk(tick_clk), .tgt_rst(tick_rst), .tgt_req(tick_reg_req), .tgt_addr(tick_reg_addr),
    .tgt_wr(tick_reg_wr), .tgt_wdata(tick_reg_wdata), .tgt_ack(tick_reg_ack),
    .tgt_rdata(tick_reg_rdata), .tgt_status(tick_reg_status)
);

// FRAMER
wire        frame_ready, frame_lost, frame_take, record_next;
wire [7:0]  frame_primitives, frame_specials;
wire [63:0] record_data;

prim_framer u_framer (
    .eth_clk(eth_clk), .eth_rst(eth_rst),
    .prim_rd_en(prim_rd_en), .prim_rd_data(prim_rd_data), .prim_rd_empty(prim_rd_empty),
    .tf_us(tf_us),
    .frame_ready(frame_ready), .frame_primitives(frame_primitives),
    .frame_specials(frame_specials), .frame_lost(frame_lost), .frame_take(frame_take),
    .record_data(record_data), .record_next(record_next),
    .primitive_dropped(primitive_dropped)
);

// TRANSMIT
// Header status: fallback, standalone, a sample link down, and a
// neighbour down unless that side is marked as having no neighbour.
wire [4:0] frame_status = {
    !status[15] && !no_neighbour[1],
    !status[14] && !no_neighbour[0],
    !(&status[13:8]),
    status[1],
    status[0]};

wire       tx_valid, tx_last, tx_next, tx_next_early;
wire [7:0] tx_byte;

eth_tx_gen #(.REG_PORT(REG_PORT)) u_tx_gen (
    .eth_clk(eth_clk), .eth_rst(eth_rst),
    .board_mac(board_mac), .board_ip(board_ip), .board(board),
    .dest_mac(dest_mac), .dest_ip(dest_ip), .dest_port(dest_port), .source_port(source_port),
    .frame_status(frame_status),
    .arp_request(arp_request), .arp_mac(arp_mac), .arp_ip(arp_ip), .arp_busy(arp_busy),
    .reply_valid(reply_valid), .reply_mac(reply_mac), .reply_ip(reply_ip),
    .reply_port(reply_port), .reply_op(reply_op), .reply_tag(reply_tag),
    .reply_addr(reply_addr), .reply_status(reply_status), .reply_words(reply_words),
    .reply_rd_addr(reply_rd_addr), .reply_rd_data(reply_rd_data), .reply_sent(reply_sent),
    .frame_ready(frame_ready), .frame_primitives(frame_primitives),
    .frame_specials(frame_specials), .frame_lost(frame_lost), .frame_take(frame_take),
    .record_data(record_data), .record_next(record_next),
    .frame_valid(tx_valid), .frame_data(tx_byte), .frame_last(tx_last), .frame_next(tx_next),
    .frame_next_early(tx_next_early),
    .arp_sent(arp_sent), .frame_sent(frame_sent), .primitives_sent(primitives_sent)
);

always @(posedge eth_clk)
    any_frame_sent <= frame_sent | reply_sent | arp_sent;

wire [7:0] txd;
wire       tx_en;

eth_mac_tx u_mac_tx (
    .eth_clk(eth_clk), .eth_rst(eth_rst),
    .frame_valid(tx_valid), .frame_data(tx_byte), .frame_last(tx_last), .frame_next(tx_next),
    .frame_next_early(tx_next_early),
    .txd(txd), .tx_en(tx_en)
);

rgmii_tx u_rgmii_tx (
    .eth_clk(eth_clk), .eth_clk90(eth_clk90), .eth_rst(eth_rst),
    .txd(txd), .tx_en(tx_en),
    .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txc(rgmii_txc)
);

endmodule
