// Calorimeter trigger board: 24 channels from six sample links to primitives on RGMII.
module calo_top #(
    parameter FAST_SIM = 0
) (
    input  wire [29:0] sample_rx,
    input  wire [1:0]  nb_left_rx,
    output wire [1:0]  nb_left_tx,
    input  wire [1:0]  nb_right_rx,
    output wire [1:0]  nb_right_tx,

    input  wire        exp_clk,
    input  wire        osc_clk,
    input  wire        eth_ref_clk,
    input  wire        cmd_in,
    input  wire [5:0]  board_addr,
    output wire [3:0]  led,

    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_rst_n
);

genvar g;

// CLOCKS
wire tick_clk, fit_clk, sort_clk, core_lock;
wire lane_eclk_left, lane_clk_left, lane_lock_left;
wire lane_eclk_right, lane_clk_right, lane_lock_right;
wire eth_clk, eth_clk90, eth_lock;
wire rx_clk = rgmii_rxc;
wire select_osc, switching;

clock_gen u_clocks (
    .exp_clk(exp_clk), .osc_clk(osc_clk), .eth_ref_clk(eth_ref_clk),
    .select_osc(select_osc), .tick_enable(core_lock & ~switching),
    .tick_clk(tick_clk), .fit_clk(fit_clk), .sort_clk(sort_clk), .core_lock(core_lock),
    .lane_eclk_left(lane_eclk_left), .lane_clk_left(lane_clk_left), .lane_lock_left(lane_lock_left),
    .lane_eclk_right(lane_eclk_right), .lane_clk_right(lane_clk_right), .lane_lock_right(lane_lock_right),
    .eth_clk(eth_clk), .eth_clk90(eth_clk90), .eth_lock(eth_lock));

// RESETS
wire       por, exp_rst, tick_rst, fit_rst, sort_rst, lane_rst_left, lane_rst_right, eth_rst, rx_rst;
wire [5:0] control;

reset_control #(.POR_LOG2(FAST_SIM ? 6 : 10)) u_resets (
    .osc_clk(osc_clk), .exp_clk(exp_clk), .tick_clk(tick_clk), .fit_clk(fit_clk),
    .sort_clk(sort_clk), .lane_clk_left(lane_clk_left), .lane_clk_right(lane_clk_right),
    .eth_clk(eth_clk), .rx_clk(rx_clk),
    .core_lock(core_lock), .lane_lock_left(lane_lock_left), .lane_lock_right(lane_lock_right),
    .eth_lock(eth_lock), .switching(switching), .hold(control[5:1]),
    .por(por), .exp_rst(exp_rst), .tick_rst(tick_rst), .fit_rst(fit_rst), .sort_rst(sort_rst),
    .lane_rst_left(lane_rst_left), .lane_rst_right(lane_rst_right),
    .eth_rst(eth_rst), .rx_rst(rx_rst));

// LANE RESET TREE
// Every sample link and each side's neighbour logic has a reset synchronizer
// of its own, which is placed with the logic it releases, I/O cells included.
// The side's reset reaches only the set inputs of these synchronizers, so the
// one timed path that crosses the device from it ends in two registers.
wire [5:0] link_rst;
wire       nb_rst_left, nb_rst_right;

wire       lane_rst_regs_left, lane_rst_regs_right;

reset_sync u_nb_rst_left  (.clk(lane_clk_left),  .rst_in(lane_rst_left),  .rst_out(nb_rst_left));
reset_sync u_nb_rst_right (.clk(lane_clk_right), .rst_in(lane_rst_right), .rst_out(nb_rst_right));

// The register file of a side and its bridge share one branch, so both see
// the same reset.
reset_sync u_regs_rst_left  (.clk(lane_clk_left),  .rst_in(lane_rst_left),  .rst_out(lane_rst_regs_left));
reset_sync u_regs_rst_right (.clk(lane_clk_right), .rst_in(lane_rst_right), .rst_out(lane_rst_regs_right));

// FIT AND SORT RESET TREES
// The domain synchronizer drives only these branches, two registers each,
// and every branch is placed with the group it releases. The branch inputs
// are timed paths of one clock, so every group of a domain leaves reset on
// the same edge, two clocks after the domain reset.
wire [5:0] fit_rst_link;
wire [7:0] fit_rst_engine;
wire       fit_rst_timing, fit_rst_aligner, fit_rst_finder, fit_rst_spectra, fit_rst_regs;
wire       fit_rst_nb_rx_left, fit_rst_nb_rx_right, fit_rst_nb_tx_left, fit_rst_nb_tx_right;
wire       fit_rst_merger_left, fit_rst_merger_right, fit_rst_sorter;
wire       sort_rst_timing, sort_rst_sorter, sort_rst_regs;

generate
    for (g = 0; g < 6; g = g + 1) begin : fit_link_branch
        reset_sync u_rst (.clk(fit_clk), .rst_in(fit_rst), .rst_out(fit_rst_link[g]));
    end
    for (g = 0; g < 8; g = g + 1) begin : fit_engine_branch
        reset_sync u_rst (.clk(fit_clk), .rst_in(fit_rst), .rst_out(fit_rst_engine[g]));
    end
endgenerate

reset_sync u_fit_rst_timing       (.clk(fit_clk), .rst_in(fit_rst), .rst_out(fit_rst_timing));
reset_sync u_fit_rst_aligner      (.clk(fit_clk), .rst_in(fit_rst), .rst_out(fit_rst_aligner));
reset_sync u_fit_rst_finder       (.clk(fit_clk), .rst_in(fit_rst), .rst_out(fit_rst_finder));
reset_sync u_fit_rst_spectra      (.clk(fit_clk), .rst_in(fit_rst), .rst_out(fit_rst_spectra));
reset_sync u_fit_rst_regs         (.clk(fit_clk), .rst_in(fit_rst), .rst_out(fit_rst_regs));
reset_sync u_fit_rst_nb_rx_left   (.clk(fit_clk), .rst_in(fit_rst), .rst_out(fit_rst_nb_rx_left));
reset_sync u_fit_rst_nb_rx_right  (.clk(fit_clk), .rst_in(fit_rst), .rst_out(fit_rst_nb_rx_right));
reset_sync u_fit_rst_nb_tx_left   (.clk(fit_clk), .rst_in(fit_rst), .rst_out(fit_rst_nb_tx_left));
reset_sync u_fit_rst_nb_tx_right  (.clk(fit_clk), .rst_in(fit_rst), .rst_out(fit_rst_nb_tx_right));
reset_sync u_fit_rst_merger_left  (.clk(fit_clk), .rst_in(fit_rst), .rst_out(fit_rst_merger_left));
reset_sync u_fit_rst_merger_right (.clk(fit_clk), .rst_in(fit_rst), .rst_out(fit_rst_merger_right));
reset_sync u_fit_rst_sorter       (.clk(fit_clk), .rst_in(fit_rst), .rst_out(fit_rst_sorter));

reset_sync u_sort_rst_timing (.clk(sort_clk), .rst_in(sort_rst), .rst_out(sort_rst_timing));
reset_sync u_sort_rst_sorter (.clk(sort_clk), .rst_in(sort_rst), .rst_out(sort_rst_sorter));
reset_sync u_sort_rst_regs   (.clk(sort_clk), .rst_in(sort_rst), .rst_out(sort_rst_regs));

// COMMAND LINE
wire cmd_trigger_bit, cmd_serial_bit;

IDDRX1F u_cmd_ddr (.D(cmd_in), .SCLK(exp_clk), .RST(1'b0), .Q0(cmd_trigger_bit), .Q1(cmd_serial_bit));

// TIMING
wire        exp_present;
/* verilator lint_off UNUSEDSIGNAL */
wire        loss_pulse;                 // counted inside the timing unit
/* verilator lint_on UNUSEDSIGNAL */
wire        sob_pulse;
wire [47:0] free_tick, base_tick;
wire        base_valid, fallback_flag;
wire [31:0] burst_rel_tick, latched_count, trigger_count, clock_losses, parity_errors, events_lost;
wire [15:0] burst_number;
wire        report_valid;
wire [31:0] report_count;
wire [15:0] report_burst;
wire        trig_pop;
wire [31:0] trig_head;
wire [10:0] trig_level;
wire [5:0]  link_aligned;     // lane_clk of each link
wire        links_acquired;   // every sample link aligned, fit_clk
wire [35:0] link_level;       // fit_clk: entries in each link buffer

timing_unit #(
    .WINDOW_LOG2(FAST_SIM ? 8 : 12),
    .SETTLE_WINDOWS(FAST_SIM ? 2 : 16)
) u_timing (
    .osc_clk(osc_clk), .osc_rst(por), .exp_clk(exp_clk), .exp_rst(exp_rst),
    .tick_clk(tick_clk), .tick_rst(tick_rst),
    .cmd_trigger_bit(cmd_trigger_bit), .cmd_serial_bit(cmd_serial_bit),
    .force_standalone(control[0]), .links_acquired(links_acquired),
    .select_osc(select_osc), .exp_present(exp_present), .switching(switching), .loss_pulse(loss_pulse),
    .free_tick(free_tick), .base_tick(base_tick), .base_valid(base_valid), .sob_pulse(sob_pulse),
    .burst_rel_tick(burst_rel_tick), .fallback_flag(fallback_flag),
    .latched_count(latched_count), .burst_number(burst_number), .trigger_count(trigger_count),
    .clock_losses(clock_losses), .parity_errors(parity_errors), .events_lost(events_lost),
    .report_valid(report_valid), .report_count(report_count), .report_burst(report_burst),
    .trig_pop(trig_pop), .trig_head(trig_head), .trig_level(trig_level));

// TICK AND BURST BASE IN THE FIT AND SORT DOMAINS
// The base changes at most once per start of burst and stays put for
// thousands of cycles, so it is sampled after its change pulse has crossed.
wire [47:0] fit_tick, sort_tick;
wire        base_at_fit, base_at_sort;
reg  [47:0] fit_base = 48'd0, sort_base = 48'd0;
reg         fit_base_valid = 1'b0, sort_base_valid = 1'b0;
reg         fit_sob_valid = 1'b0;
reg         base_was_sob = 1'b0;

// A base change is either a start of burst or the base taken again after a
// return from the oscillator; only the first makes the neighbour links send
// and expect a burst frame.
always @(posedge tick_clk or posedge tick_rst)
    if (tick_rst)
        base_was_sob <= 1'b0;
    else if (base_valid)
        base_was_sob <= sob_pulse;

gray_sync #(.WIDTH(48)) u_fit_tick  (.src_clk(tick_clk), .src_count(free_tick), .dst_clk(fit_clk),  .dst_count(fit_tick));
gray_sync #(.WIDTH(48)) u_sort_tick (.src_clk(tick_clk), .src_count(free_tick), .dst_clk(sort_clk), .dst_count(sort_tick));

sync_pulse u_base_fit (.src_clk(tick_clk), .src_rst(tick_rst), .src_pulse(base_valid),
                       .dst_clk(fit_clk), .dst_rst(fit_rst_timing), .dst_pulse(base_at_fit));
sync_pulse u_base_sort (.src_clk(tick_clk), .src_rst(tick_rst), .src_pulse(base_valid),
                        .dst_clk(sort_clk), .dst_rst(sort_rst_timing), .dst_pulse(base_at_sort));

always @(posedge fit_clk) begin
    fit_base_valid <= base_at_fit;
    fit_sob_valid  <= base_at_fit && base_was_sob;
    if (base_at_fit)
        fit_base <= base_tick;
end

always @(posedge sort_clk) begin
    sort_base_valid <= base_at_sort;
    if (base_at_sort)
        sort_base <= base_tick;
end

// SAMPLE LINK LANES
wire [119:0] lane_data;
wire [29:0]  delay_loadn, delay_move, delay_direction, delay_cflag;

generate
    for (g = 0; g < 30; g = g + 1) begin : lane
        lane_io_rx u_io (
            .pad(sample_rx[g]),
            .lane_eclk(g < 15 ? lane_eclk_left : lane_eclk_right),
            .lane_clk(g < 15 ? lane_clk_left : lane_clk_right),
            .lane_rst(link_rst[g / 5]),
            .delay_loadn(delay_loadn[g]), .delay_move(delay_move[g]),
            .delay_direction(delay_direction[g]), .delay_cflag(delay_cflag[g]),
            .data(lane_data[4*g +: 4]));
    end
endgenerate

// SAMPLE LINK RECEIVERS
wire [383:0] link_frame;
wire [5:0]   link_empty, link_pop;
wire [191:0] link_status;
wire [23:0]  link_corrected, link_uncorrectable, link_count_errors;   // low bits of the counts
wire [23:0]  link_dropped, link_acquisitions;
wire [239:0] link_prbs_errors;
wire [209:0] link_delay_taps;
wire [5:0]   prbs_enable;

generate
    for (g = 0; g < 6; g = g + 1) begin : link
        reset_sync u_rst (
            .clk(g < 3 ? lane_clk_left : lane_clk_right),
            .rst_in(g < 3 ? lane_rst_left : lane_rst_right),
            .rst_out(link_rst[g]));

        sample_link_rx u_rx (
            .lane_clk(g < 3 ? lane_clk_left : lane_clk_right),
            .lane_rst(link_rst[g]),
            .lane_data(lane_data[20*g +: 20]),
            .delay_loadn(delay_loadn[5*g +: 5]), .delay_move(delay_move[5*g +: 5]),
            .delay_direction(delay_direction[5*g +: 5]), .delay_cflag(delay_cflag[5*g +: 5]),
            .cfg_prbs_enable(prbs_enable[g]),
            .status(link_status[32*g +: 32]),
            .count_corrected(link_corrected[4*g +: 4]),
            .count_uncorrectable(link_uncorrectable[4*g +: 4]),
            .count_count_errors(link_count_errors[4*g +: 4]),
            .count_dropped(link_dropped[4*g +: 4]),
            .count_acquisitions(link_acquisitions[4*g +: 4]),
            .count_prbs_errors(link_prbs_errors[40*g +: 40]),
            .delay_taps(link_delay_taps[35*g +: 35]),
            .aligned(link_aligned[g]),
            .fit_clk(fit_clk), .fit_rst(fit_rst_link[g]),
            .frame_pop(link_pop[g]), .frame_data(link_frame[64*g +: 64]),
            .frame_empty(link_empty[g]), .frame_level(link_level[6*g +: 6]));
    end
endgenerate


// ALIGNER
wire         set_valid;
wire [47:0]  set_tick;
wire [5:0]   set_live;
/* verilator lint_off UNUSEDSIGNAL */
wire         set_restart;               // the fit needs no restart marker
wire [5:0]   joined_links;
/* verilator lint_on UNUSEDSIGNAL */
wire [335:0] set_sample;
wire [31:0]  aligner_dropped, aligner_tick_steps;
wire [7:0]   link_latency;
wire         lost_write, lost_full;
wire [47:0]  lost_record;

sample_aligner u_aligner (
    .fit_clk(fit_clk), .fit_rst(fit_rst_aligner),
    .link_data(link_frame), .link_empty(link_empty), .link_pop(link_pop),
    .link_aligned(link_aligned), .link_level(link_level), .fit_tick(fit_tick),
    .sob_tick(fit_base), .sob_valid(fit_base_valid),
    .cfg_latency({8'd0, link_latency}), .cfg_timeout(8'd16),
    .set_valid(set_valid), .set_tick(set_tick), .set_live(set_live),
    .set_restart(set_restart), .set_sample(set_sample),
    .count_dropped(aligner_dropped), .count_tick_steps(aligner_tick_steps),
    .joined_links(joined_links), .all_aligned(links_acquired),
    .lost_full(lost_full), .lost_write(lost_write), .lost_record(lost_record));

// FIT ENGINES
wire [24*14-1:0] pedestal, threshold;
wire [24*16-1:0] gain;
wire [7:0]       alpha;
wire [7:0]       res_valid, res_peak;
wire [15:0]      res_slot;
wire [383:0]     res_tick;
wire [127:0]     res_energy;
wire [135:0]     res_onset;

generate
    for (g = 0; g < 8; g = g + 1) begin : engine
        // channel 3g+s sits on link (3g+s)/4
        wire [2:0] live = {set_live[(3*g+2)/4], set_live[(3*g+1)/4], set_live[(3*g)/4]};

        fit_engine #(.ENGINE(g)) u_engine (
            .fit_clk(fit_clk), .fit_rst(fit_rst_engine[g]),
            .set_valid(set_valid), .set_tick(set_tick), .set_live(live),
            .set_sample(set_sample[42*g +: 42]),
            .pedestal(pedestal[42*g +: 42]), .threshold(threshold[42*g +: 42]),
            .gain(gain[48*g +: 48]), .alpha(alpha),
            .res_valid(res_valid[g]), .res_slot(res_slot[2*g +: 2]), .res_tick(res_tick[48*g +: 48]),
            .res_peak(res_peak[g]), .res_energy(res_energy[16*g +: 16]),
            .res_onset(res_onset[17*g +: 17]));
    end
endgenerate

// SPATIAL FINDER
wire [1:0]   ws;
wire [7:0]   max_valid;
wire [39:0]  max_channel;
wire [383:0] max_tick;
wire [127:0] max_energy;
wire [135:0] max_onset;
wire [3:0]   left_valid, right_valid;
wire [15:0]  left_row, right_row;
wire [63:0]  left_energy, right_energy;
wire [47:0]  left_tick, right_tick;
wire         left_closed, right_closed;

spatial_finder u_finder (
    .fit_clk(fit_clk), .fit_rst(fit_rst_finder), .ws(ws),
    .res_valid(res_valid), .res_slot(res_slot), .res_tick(res_tick), .res_peak(res_peak),
    .res_energy(res_energy), .res_onset(res_onset),
    .max_valid(max_valid), .max_channel(max_channel), .max_tick(max_tick),
    .max_energy(max_energy), .max_onset(max_onset),
    .left_valid(left_valid), .left_row(left_row), .left_energy(left_energy),
    .left_tick(left_tick), .left_closed(left_closed),
    .right_valid(right_valid), .right_row(right_row), .right_energy(right_energy),
    .right_tick(right_tick), .right_closed(right_closed));

// SPECTRA AND PEAK SCALERS
wire [2:0]       spectrum_shift;
wire             spectrum_req, spectrum_clear, spectrum_ack;
wire [15:0]      spectrum_address;
wire [31:0]      spectrum_rdata;

spectra u_spectra (
    .fit_clk(fit_clk), .fit_rst(fit_rst_spectra), .shift(spectrum_shift),
    .res_valid(res_valid), .res_slot(res_slot), .res_peak(res_peak), .res_energy(res_energy),
    .reg_valid(spectrum_req), .reg_write(spectrum_clear),
    .reg_address(spectrum_address), .reg_ack(spectrum_ack), .reg_rdata(spectrum_rdata));

// NEIGHBOUR LINKS
wire [1:0]  no_neighbour;
wire [15:0] tm;
wire [7:0]  nb_lane_data_left, nb_lane_data_right;
wire [7:0]  nb_tx_data_left, nb_tx_data_right;
wire [1:0]  nb_loadn_left, nb_move_left, nb_direction_left, nb_cflag_left;
wire [1:0]  nb_loadn_right, nb_move_right, nb_direction_right, nb_cflag_right;

generate
    for (g = 0; g < 2; g = g + 1) begin : nb_lane
        lane_io_rx u_left_rx (
            .pad(nb_left_rx[g]), .lane_eclk(lane_eclk_left), .lane_clk(lane_clk_left),
            .lane_rst(nb_rst_left), .delay_loadn(nb_loadn_left[g]), .delay_move(nb_move_left[g]),
            .delay_direction(nb_direction_left[g]), .delay_cflag(nb_cflag_left[g]),
            .data(nb_lane_data_left[4*g +: 4]));
        lane_io_rx u_right_rx (
            .pad(nb_right_rx[g]), .lane_eclk(lane_eclk_right), .lane_clk(lane_clk_right),
            .lane_rst(nb_rst_right), .delay_loadn(nb_loadn_right[g]), .delay_move(nb_move_right[g]),
            .delay_direction(nb_direction_right[g]), .delay_cflag(nb_cflag_right[g]),
            .data(nb_lane_data_right[4*g +: 4]));
        lane_io_tx u_left_tx (
            .lane_eclk(lane_eclk_left), .lane_clk(lane_clk_left), .lane_rst(nb_rst_left),
            .data(nb_tx_data_left[4*g +: 4]), .pad(nb_left_tx[g]));
        lane_io_tx u_right_tx (
            .lane_eclk(lane_eclk_right), .lane_clk(lane_clk_right), .lane_rst(nb_rst_right),
            .data(nb_tx_data_right[4*g +: 4]), .pad(nb_right_tx[g]));
    end
endgenerate

wire [31:0] nb_status_left, nb_status_right;
wire [3:0]  nb_corrected_left, nb_uncorrectable_left, nb_frames_left, nb_acquisitions_left;
wire [3:0]  nb_corrected_right, nb_uncorrectable_right, nb_frames_right, nb_acquisitions_right;
wire [13:0] nb_taps_left, nb_taps_right;
wire        nb_aligned_left, nb_aligned_right;
wire [51:0] nb_frame_left, nb_frame_right;
wire        nb_empty_left, nb_empty_right, nb_pop_left, nb_pop_right;

neighbour_phy_rx u_nb_phy_left (
    .lane_clk(lane_clk_left), .lane_rst(nb_rst_left), .lane_data(nb_lane_data_left),
    .delay_loadn(nb_loadn_left), .delay_move(nb_move_left), .delay_direction(nb_direction_left),
    .delay_cflag(nb_cflag_left),
    .status(nb_status_left), .count_corrected(nb_corrected_left),
    .count_uncorrectable(nb_uncorrectable_left), .count_frames(nb_frames_left),
    .count_acquisitions(nb_acquisitions_left), .delay_taps(nb_taps_left), .aligned(nb_aligned_left),
    .fit_clk(fit_clk), .fit_rst(fit_rst_nb_rx_left), .frame_pop(nb_pop_left), .frame_data(nb_frame_left),
    .frame_empty(nb_empty_left));

neighbour_phy_rx u_nb_phy_right (
    .lane_clk(lane_clk_right), .lane_rst(nb_rst_right), .lane_data(nb_lane_data_right),
    .delay_loadn(nb_loadn_right), .delay_move(nb_move_right), .delay_direction(nb_direction_right),
    .delay_cflag(nb_cflag_right),
    .status(nb_status_right), .count_corrected(nb_corrected_right),
    .count_uncorrectable(nb_uncorrectable_right), .count_frames(nb_frames_right),
    .count_acquisitions(nb_acquisitions_right), .delay_taps(nb_taps_right), .aligned(nb_aligned_right),
    .fit_clk(fit_clk), .fit_rst(fit_rst_nb_rx_right), .frame_pop(nb_pop_right), .frame_data(nb_frame_right),
    .frame_empty(nb_empty_right));

// Transmit side, per side: fit-domain transmitter, lane-domain serializer.
wire [31:0] tx_dropped_left, tx_dropped_right;
wire [2:0]  tx_drops_left, tx_drops_right;
wire [47:0] tx_drop_tick_left, tx_drop_tick_right;
wire        tx_read_left, tx_read_right, tx_empty_left, tx_empty_right;
wire [48:0] tx_word_left, tx_word_right, tx_idle_left, tx_idle_right;

neighbour_tx u_nb_tx_left (
    .fit_clk(fit_clk), .fit_rst(fit_rst_nb_tx_left),
    .cand_valid(left_valid), .cand_row(left_row), .cand_energy(left_energy),
    .cand_tick(left_tick), .cand_closed(left_closed),
    .sob_valid(fit_sob_valid), .sob_tick(fit_base), .peaks_dropped(tx_dropped_left),
    .drop_number(tx_drops_left), .drop_tick(tx_drop_tick_left),
    .lane_clk(lane_clk_left), .lane_rst(nb_rst_left), .rx_aligned(nb_aligned_left),
    .fallback(fallback_flag), .tx_train(1'b0),
    .tx_rd_en(tx_read_left), .tx_rd_data(tx_word_left), .tx_rd_empty(tx_empty_left),
    .tx_idle_word(tx_idle_left));

neighbour_tx u_nb_tx_right (
    .fit_clk(fit_clk), .fit_rst(fit_rst_nb_tx_right),
    .cand_valid(right_valid), .cand_row(right_row), .cand_energy(right_energy),
    .cand_tick(right_tick), .cand_closed(right_closed),
    .sob_valid(fit_sob_valid), .sob_tick(fit_base), .peaks_dropped(tx_dropped_right),
    .drop_number(tx_drops_right), .drop_tick(tx_drop_tick_right),
    .lane_clk(lane_clk_right), .lane_rst(nb_rst_right), .rx_aligned(nb_aligned_right),
    .fallback(fallback_flag), .tx_train(1'b0),
    .tx_rd_en(tx_read_right), .tx_rd_data(tx_word_right), .tx_rd_empty(tx_empty_right),
    .tx_idle_word(tx_idle_right));

neighbour_serializer u_nb_ser_left (
    .lane_clk(lane_clk_left), .lane_rst(nb_rst_left),
    .word_read(tx_read_left), .word(tx_word_left), .word_empty(tx_empty_left),
    .idle_word(tx_idle_left), .lane_data(nb_tx_data_left));

neighbour_serializer u_nb_ser_right (
    .lane_clk(lane_clk_right), .lane_rst(nb_rst_right),
    .word_read(tx_read_right), .word(tx_word_right), .word_empty(tx_empty_right),
    .idle_word(tx_idle_right), .lane_data(nb_tx_data_right));

// Receive side and mergers, per side.
wire         link_up_left, link_up_right, remote_fallback_left, remote_fallback_right;
wire         watermark_valid_left, watermark_valid_right;
wire [15:0]  watermark_left, watermark_right;
wire [1583:0] history_left, history_right;
wire [203:0] floor_left, floor_right;
wire [131:0] unknown_left, unknown_right;
wire [31:0]  below_left, below_right;

neighbour_rx u_nb_rx_left (
    .fit_clk(fit_clk), .fit_rst(fit_rst_nb_rx_left), .sob_valid(fit_sob_valid), .sob_tick(fit_base),
    .link_aligned(nb_aligned_left),
    .rx_empty(nb_empty_left), .rx_data(nb_frame_left[48:0]), .rx_corrected(nb_frame_left[49]),
    .rx_uncorrectable(nb_frame_left[50]), .rx_aligned(nb_frame_left[51]), .rx_rd_en(nb_pop_left),
    .link_up(link_up_left), .remote_fallback(remote_fallback_left),
    .watermark_valid(watermark_valid_left), .watermark(watermark_left),
    .history(history_left), .floor(floor_left), .unknown(unknown_left), .frames_below(below_left));

neighbour_rx u_nb_rx_right (
    .fit_clk(fit_clk), .fit_rst(fit_rst_nb_rx_right), .sob_valid(fit_sob_valid), .sob_tick(fit_base),
    .link_aligned(nb_aligned_right),
    .rx_empty(nb_empty_right), .rx_data(nb_frame_right[48:0]), .rx_corrected(nb_frame_right[49]),
    .rx_uncorrectable(nb_frame_right[50]), .rx_aligned(nb_frame_right[51]), .rx_rd_en(nb_pop_right),
    .link_up(link_up_right), .remote_fallback(remote_fallback_right),
    .watermark_valid(watermark_valid_right), .watermark(watermark_right),
    .history(history_right), .floor(floor_right), .unknown(unknown_right), .frames_below(below_right));

wire [7:0]   clu_valid, clu_ready;
wire [383:0] clu_tick;
wire [63:0]  clu_fine;
wire [127:0] clu_energy;
wire [31:0]  clu_flags;
wire [31:0]  timeouts_left, timeouts_right, flagged_left, flagged_right, clusters_left, clusters_right;

boundary_merger #(.RIGHT(0)) u_merger_left (
    .fit_clk(fit_clk), .fit_rst(fit_rst_merger_left), .now_tick(fit_tick), .ws(ws), .tm(tm),
    .no_neighbour(no_neighbour[0]), .fallback(fallback_flag),
    .max_valid(max_valid[3:0]), .max_channel(max_channel[19:0]), .max_tick(max_tick[191:0]),
    .max_energy(max_energy[63:0]), .max_onset(max_onset[67:0]),
    .link_up(link_up_left), .remote_fallback(remote_fallback_left),
    .watermark_valid(watermark_valid_left), .watermark(watermark_left),
    .history(history_left), .floor(floor_left), .unknown(unknown_left),
    .clu_valid(clu_valid[3:0]), .clu_ready(clu_ready[3:0]), .clu_tick(clu_tick[191:0]),
    .clu_fine(clu_fine[31:0]), .clu_energy(clu_energy[63:0]), .clu_flags(clu_flags[15:0]),
    .timeouts(timeouts_left), .flagged(flagged_left), .clusters(clusters_left));

boundary_merger #(.RIGHT(1)) u_merger_right (
    .fit_clk(fit_clk), .fit_rst(fit_rst_merger_right), .now_tick(fit_tick), .ws(ws), .tm(tm),
    .no_neighbour(no_neighbour[1]), .fallback(fallback_flag),
    .max_valid(max_valid[7:4]), .max_channel(max_channel[39:20]), .max_tick(max_tick[383:192]),
    .max_energy(max_energy[127:64]), .max_onset(max_onset[135:68]),
    .link_up(link_up_right), .remote_fallback(remote_fallback_right),
    .watermark_valid(watermark_valid_right), .watermark(watermark_right),
    .history(history_right), .floor(floor_right), .unknown(unknown_right),
    .clu_valid(clu_valid[7:4]), .clu_ready(clu_ready[7:4]), .clu_tick(clu_tick[383:192]),
    .clu_fine(clu_fine[63:32]), .clu_energy(clu_energy[127:64]), .clu_flags(clu_flags[31:16]),
    .timeouts(timeouts_right), .flagged(flagged_right), .clusters(clusters_right));

// SORTER
wire [11:0] sort_delay;
wire [3:0]  sort_window;
wire        sort_delay_written, sort_clearing;
wire [31:0] sort_accepted, sort_late, sort_ahead, sort_lost, sort_primitives, sort_overflow, sort_dropped;
wire [2:0]  energy_shift_eth;
wire        sorter_read, sorter_special, sorter_empty;
wire [63:0] sorter_word;

// The energy shift is held data: a change crosses as a pulse, and the three
// bits are sampled together after it. The destination side has no reset, so
// a change made while sort_clk is in reset is taken as well.
reg  [2:0]  shift_last = 3'd0;
reg  [2:0]  energy_shift = 3'd0;
wire        shift_at_sort;

always @(posedge eth_clk)
    shift_last <= energy_shift_eth;

sync_pulse u_shift_sync (.src_clk(eth_clk), .src_rst(eth_rst), .src_pulse(shift_last != energy_shift_eth),
                         .dst_clk(sort_clk), .dst_rst(1'b0), .dst_pulse(shift_at_sort));

always @(posedge sort_clk)
    if (shift_at_sort)
        energy_shift <= energy_shift_eth;

sorter u_sorter (
    .fit_clk(fit_clk), .fit_rst(fit_rst_sorter),
    .clu_valid(clu_valid), .clu_ready(clu_ready), .clu_tick(clu_tick), .clu_fine(clu_fine),
    .clu_energy(clu_energy), .clu_flags(clu_flags),
    .drop_report(~no_neighbour), .drop_number({tx_drops_right, tx_drops_left}),
    .drop_tick({tx_drop_tick_right, tx_drop_tick_left}),
    .sort_clk(sort_clk), .sort_rst(sort_rst_sorter), .sort_tick(sort_tick),
    .sob_tick(sort_base), .sob_valid(sort_base_valid), .fallback(fallback_flag),
    .energy_shift(energy_shift), .cfg_delay(sort_delay), .cfg_delay_write(sort_delay_written),
    .cfg_window(sort_window), .clearing(sort_clearing),
    .count_accepted(sort_accepted), .count_late(sort_late), .count_ahead(sort_ahead),
    .count_lost(sort_lost), .count_primitives(sort_primitives), .count_overflow(sort_overflow),
    .count_dropped(sort_dropped),
    .eth_clk(eth_clk), .eth_rst(eth_rst), .prim_read(sorter_read), .prim_word(sorter_word),
    .prim_special(sorter_special), .prim_empty(sorter_empty));

// RECORDS TOWARDS THE FRAMER
wire        prim_rd_en, prim_rd_empty;
wire [64:0] prim_rd_data;
wire [31:0] reports_lost;

record_merge u_records (
    .tick_clk(tick_clk), .tick_rst(tick_rst), .report_valid(report_valid),
    .report_count(report_count), .report_burst(report_burst),
    .fit_clk(fit_clk), .fit_rst(fit_rst_aligner), .lost_write(lost_write), .lost_record(lost_record),
    .lost_full(lost_full),
    .eth_clk(eth_clk), .eth_rst(eth_rst),
    .sorter_read(sorter_read), .sorter_word(sorter_word), .sorter_special(sorter_special),
    .sorter_empty(sorter_empty),
    .prim_rd_en(prim_rd_en), .prim_rd_data(prim_rd_data), .prim_rd_empty(prim_rd_empty),
    .reports_lost(reports_lost));

// REGISTER FILES
wire        fit_reg_req, fit_reg_wr, fit_reg_ack;
wire [15:0] fit_reg_addr;
wire [31:0] fit_reg_wdata, fit_reg_rdata;
wire [2:0]  fit_reg_status;
wire        sort_reg_req, sort_reg_wr, sort_reg_ack;
wire [15:0] sort_reg_addr;
wire [31:0] sort_reg_wdata, sort_reg_rdata;
wire [2:0]  sort_reg_status;
wire        lane_left_reg_req, lane_left_reg_wr, lane_left_reg_ack;
wire [15:0] lane_left_reg_addr;
wire [31:0] lane_left_reg_wdata, lane_left_reg_rdata;
wire [2:0]  lane_left_reg_status;
wire        lane_right_reg_req, lane_right_reg_wr, lane_right_reg_ack;
wire [15:0] lane_right_reg_addr;
wire [31:0] lane_right_reg_wdata, lane_right_reg_rdata;
wire [2:0]  lane_right_reg_status;
wire        tick_reg_req, tick_reg_wr, tick_reg_ack;
wire [15:0] tick_reg_addr;
wire [31:0] tick_reg_wdata, tick_reg_rdata;
wire [2:0]  tick_reg_status;

// The sum of both mergers' cluster counts is registered here, so no adder
// sits between the mergers and the register read multiplexer.
reg [31:0] clusters_total = 32'd0;

always @(posedge fit_clk)
    clusters_total <= clusters_left + clusters_right;

regs_fit u_regs_fit (
    .fit_clk(fit_clk), .fit_rst(fit_rst_regs),
    .req(fit_reg_req), .addr(fit_reg_addr), .wr(fit_reg_wr), .wdata(fit_reg_wdata),
    .ack(fit_reg_ack), .rdata(fit_reg_rdata), .status(fit_reg_status),
    .pedestal(pedestal), .threshold(threshold), .gain(gain), .alpha(alpha), .ws(ws), .tm(tm),
    .no_neighbour(no_neighbour), .spectrum_shift(spectrum_shift), .link_latency(link_latency),
    .clusters_count(clusters_total),
    .tx_dropped_count({tx_dropped_right, tx_dropped_left}),
    .merger_timeouts({timeouts_right, timeouts_left}),
    .merger_unknown({flagged_right, flagged_left}),
    .aligner_skew_drops(aligner_dropped), .aligner_tick_steps(aligner_tick_steps),
    .frames_below({below_right, below_left}),
    .spectrum_req(spectrum_req), .spectrum_clear(spectrum_clear),
    .spectrum_address(spectrum_address), .spectrum_ack(spectrum_ack), .spectrum_rdata(spectrum_rdata));

regs_sort u_regs_sort (
    .sort_clk(sort_clk), .sort_rst(sort_rst_regs),
    .req(sort_reg_req), .addr(sort_reg_addr), .wr(sort_reg_wr), .wdata(sort_reg_wdata),
    .ack(sort_reg_ack), .rdata(sort_reg_rdata), .status(sort_reg_status),
    .delay(sort_delay), .window(sort_window), .delay_written(sort_delay_written),
    .accepted_count(sort_accepted), .late_count(sort_late), .ahead_count(sort_ahead),
    .lost_count(sort_lost), .primitives_count(sort_primitives),
    .overflow_count(sort_overflow), .dropped_count(sort_dropped));

regs_lane #(.SIDE(0)) u_regs_left (
    .lane_clk(lane_clk_left), .lane_rst(lane_rst_regs_left),
    .req(lane_left_reg_req), .addr(lane_left_reg_addr), .wr(lane_left_reg_wr),
    .wdata(lane_left_reg_wdata), .ack(lane_left_reg_ack), .rdata(lane_left_reg_rdata),
    .status(lane_left_reg_status), .prbs_enable(prbs_enable[2:0]),
    .link_status(link_status[95:0]), .link_corrected(link_corrected[11:0]),
    .link_uncorrectable(link_uncorrectable[11:0]), .link_count_errors(link_count_errors[11:0]),
    .link_frames_dropped(link_dropped[11:0]), .link_acquisitions(link_acquisitions[11:0]),
    .prbs_errors(link_prbs_errors[119:0]), .delay_taps(link_delay_taps[104:0]),
    .neighbour_status(nb_status_left), .neighbour_corrected(nb_corrected_left),
    .neighbour_uncorrectable(nb_uncorrectable_left), .neighbour_frames(nb_frames_left),
    .neighbour_acquisitions(nb_acquisitions_left), .neighbour_taps(nb_taps_left));

regs_lane #(.SIDE(1)) u_regs_right (
    .lane_clk(lane_clk_right), .lane_rst(lane_rst_regs_right),
    .req(lane_right_reg_req), .addr(lane_right_reg_addr), .wr(lane_right_reg_wr),
    .wdata(lane_right_reg_wdata), .ack(lane_right_reg_ack), .rdata(lane_right_reg_rdata),
    .status(lane_right_reg_status), .prbs_enable(prbs_enable[5:3]),
    .link_status(link_status[191:96]), .link_corrected(link_corrected[23:12]),
    .link_uncorrectable(link_uncorrectable[23:12]), .link_count_errors(link_count_errors[23:12]),
    .link_frames_dropped(link_dropped[23:12]), .link_acquisitions(link_acquisitions[23:12]),
    .prbs_errors(link_prbs_errors[239:120]), .delay_taps(link_delay_taps[209:105]),
    .neighbour_status(nb_status_right), .neighbour_corrected(nb_corrected_right),
    .neighbour_uncorrectable(nb_uncorrectable_right), .neighbour_frames(nb_frames_right),
    .neighbour_acquisitions(nb_acquisitions_right), .neighbour_taps(nb_taps_right));

regs_tick u_regs_tick (
    .tick_clk(tick_clk), .tick_rst(tick_rst),
    .req(tick_reg_req), .addr(tick_reg_addr), .wr(tick_reg_wr), .wdata(tick_reg_wdata),
    .ack(tick_reg_ack), .rdata(tick_reg_rdata), .status(tick_reg_status),
    .free_tick(free_tick), .burst_tick(burst_rel_tick), .burst_count(latched_count),
    .burst_number({16'd0, burst_number}), .trigger_count(trigger_count),
    .trigger_head(trig_head), .trigger_level({21'd0, trig_level}),
    .clock_losses(clock_losses), .parity_errors(parity_errors),
    .events_lost(events_lost), .reports_lost(reports_lost), .trigger_pop(trig_pop));

// ETHERNET
wire        any_frame_sent;
wire [16:0] status_word = {sort_clearing, nb_aligned_right, nb_aligned_left, link_aligned,
                           1'b0, eth_lock, lane_lock_right, lane_lock_left, core_lock,
                           exp_present, 1'b0, fallback_flag};

eth_top u_eth (
    .eth_clk(eth_clk), .eth_clk90(eth_clk90), .eth_rst(eth_rst), .rx_clk(rx_clk), .rx_rst(rx_rst),
    .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txc(rgmii_txc),
    .prim_rd_en(prim_rd_en), .prim_rd_data(prim_rd_data), .prim_rd_empty(prim_rd_empty),
    .board_pins(board_addr), .status_in(status_word), .control(control),
    .energy_shift(energy_shift_eth), .any_frame_sent(any_frame_sent),
    .fit_clk(fit_clk), .fit_rst(fit_rst_regs), .fit_reg_req(fit_reg_req), .fit_reg_addr(fit_reg_addr),
    .fit_reg_wr(fit_reg_wr), .fit_reg_wdata(fit_reg_wdata), .fit_reg_ack(fit_reg_ack),
    .fit_reg_rdata(fit_reg_rdata), .fit_reg_status(fit_reg_status),
    .sort_clk(sort_clk), .sort_rst(sort_rst_regs), .sort_reg_req(sort_reg_req), .sort_reg_addr(sort_reg_addr),
    .sort_reg_wr(sort_reg_wr), .sort_reg_wdata(sort_reg_wdata), .sort_reg_ack(sort_reg_ack),
    .sort_reg_rdata(sort_reg_rdata), .sort_reg_status(sort_reg_status),
    .lane_clk_left(lane_clk_left), .lane_rst_left(lane_rst_regs_left),
    .lane_left_reg_req(lane_left_reg_req), .lane_left_reg_addr(lane_left_reg_addr),
    .lane_left_reg_wr(lane_left_reg_wr), .lane_left_reg_wdata(lane_left_reg_wdata),
    .lane_left_reg_ack(lane_left_reg_ack), .lane_left_reg_rdata(lane_left_reg_rdata),
    .lane_left_reg_status(lane_left_reg_status),
    .lane_clk_right(lane_clk_right), .lane_rst_right(lane_rst_regs_right),
    .lane_right_reg_req(lane_right_reg_req), .lane_right_reg_addr(lane_right_reg_addr),
    .lane_right_reg_wr(lane_right_reg_wr), .lane_right_reg_wdata(lane_right_reg_wdata),
    .lane_right_reg_ack(lane_right_reg_ack), .lane_right_reg_rdata(lane_right_reg_rdata),
    .lane_right_reg_status(lane_right_reg_status),
    .tick_clk(tick_clk), .tick_rst(tick_rst), .tick_reg_req(tick_reg_req), .tick_reg_addr(tick_reg_addr),
    .tick_reg_wr(tick_reg_wr), .tick_reg_wdata(tick_reg_wdata), .tick_reg_ack(tick_reg_ack),
    .tick_reg_rdata(tick_reg_rdata), .tick_reg_status(tick_reg_status));

// PHY MANAGEMENT AND LEDS
// The PHY is configured by its strap pins, so MDIO stays idle.
assign phy_mdc   = 1'b0;
assign phy_mdio  = 1'bz;
assign phy_rst_n = ~por;

// The frame LED stays lit for 0.1 s after the last frame sent, in the
// simulation build too, so that the documented hold is what is tested.
localparam integer FRAME_LED_CYCLES = 12500000;

reg [23:0] frame_led_count = 24'd0;

always @(posedge eth_clk)
    if (any_frame_sent)
        frame_led_count <= FRAME_LED_CYCLES[23:0];
    else if (frame_led_count != 24'd0)
        frame_led_count <= frame_led_count - 24'd1;

assign led = {frame_led_count != 24'd0, &link_aligned, exp_present, fallback_flag};

endmodule
