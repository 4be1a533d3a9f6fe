// The aligner with the frame buffers of six sample links, for placement and routing out of context.
module aligner_buffers (
    input  wire         lane_clk,
    input  wire         lane_rst,
    input  wire [5:0]   frame_write,
    input  wire [383:0] frame_data,
    output wire [5:0]   frame_full,

    input  wire         fit_clk,
    input  wire         fit_rst,
    input  wire [5:0]   link_aligned,
    input  wire [47:0]  fit_tick,
    input  wire [47:0]  sob_tick,
    input  wire         sob_valid,
    input  wire [15:0]  cfg_latency,
    input  wire [7:0]   cfg_timeout,
    output wire         set_valid,
    output wire [47:0]  set_tick,
    output wire [5:0]   set_live,
    output wire         set_restart,
    output wire [335:0] set_sample,
    output wire [31:0]  count_dropped,
    output wire [31:0]  count_tick_steps,
    output wire [5:0]   joined_links,
    input  wire         lost_full,
    output wire         lost_write,
    output wire [47:0]  lost_record
);

wire [383:0] link_data;
wire [5:0]   link_empty, link_pop;
wire [35:0]  link_level;

genvar link;
generate
    for (link = 0; link < 6; link = link + 1) begin : g_link
        /* verilator lint_off UNUSEDSIGNAL */
        wire [5:0] wr_count, rd_count;
        reg  [5:0] level = 6'd0;
        wire       wr_in_reset, rd_in_reset;
        /* verilator lint_on UNUSEDSIGNAL */

        async_fifo_block #(.WIDTH(64), .ADDR(5), .PREFETCH(1)) u_buffer (
            .wr_clk      (lane_clk),
            .wr_rst      (lane_rst),
            .wr_en       (frame_write[link]),
            .wr_data     (frame_data[64*link +: 64]),
            .wr_full     (frame_full[link]),
            .wr_count    (wr_count),
            .wr_in_reset (wr_in_reset),
            .rd_clk      (fit_clk),
            .rd_rst      (fit_rst),
            .rd_en       (link_pop[link]),
            .rd_data     (link_data[64*link +: 64]),
            .rd_empty    (link_empty[link]),
            .rd_count    (rd_count),
            .rd_in_reset (rd_in_reset)
        );

        always @(posedge fit_clk)
            level <= rd_count;

        assign link_level[6*link +: 6] = level;
    end
endgenerate

sample_aligner u_aligner (
    .fit_clk(fit_clk), .fit_rst(fit_rst),
    .link_data(link_data), .link_empty(link_empty), .link_pop(link_pop),
    .link_aligned(link_aligned), .link_level(link_level), .fit_tick(fit_tick),
    .sob_tick(sob_tick), .sob_valid(sob_valid),
    .cfg_latency(cfg_latency), .cfg_timeout(cfg_timeout),
    .set_valid(set_valid), .set_tick(set_tick), .set_live(set_live),
    .set_restart(set_restart), .set_sample(set_sample),
    .count_dropped(count_dropped), .count_tick_steps(count_tick_steps),
    .joined_links(joined_links),
    .lost_full(lost_full), .lost_write(lost_write), .lost_record(lost_record));

endmodule
