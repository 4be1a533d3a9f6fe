BUILD  ?= $(abspath ../../build/tb)
PYTHON ?= python3
# All CI scenarios in one wave: each needs only a few megabytes, so they share
# the cores instead of waiting for a second wave
JOBS   ?= $(words $(SCENARIOS))

ROOT       := $(abspath ../..)
RTL_DIRS   := rtl/common rtl/timing rtl/link rtl/fit rtl/cluster rtl/sorter rtl/eth rtl/regs rtl/top
RTL        := $(foreach d,$(RTL_DIRS),$(sort $(wildcard $(ROOT)/$(d)/*.v)))
SIM_MODELS := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))
BENCH      := tb_row.v tb_sample_tx.v tb_rgmii_phy.v tb_delay_line.v
SCENARIOS  := basic boundary sorter_bin_collisions lane_reset sob_pending windows reset_first_access registers \
	early_onset_timeout clock_loss_between_bursts spectra_readback
# Domain resets in mid-traffic and the reports of what they discard
SCENARIOS += fit_reset_discards sort_reset_window
# Scenarios outside CI: make long (or make tb-long at the top)
LONG_SCENARIOS := every_candidate lane_max_cluster_rate rate_10M rate_14M87 rate_over_port \
	neighbour_over_capacity tm_over_budget clock_loss_mid_burst clock_return_phase_step \
	standalone_oscillator prbs_all_lanes scalers_readback fast_link_low
# fit_clk resets at many phases against the cluster count; each takes 6 to 10 min, so none is in CI
LONG_SCENARIOS += fit_reset_count fit_reset_count_sweep_a fit_reset_count_sweep_b fit_reset_count_sweep_c
SCENARIOS += neighbour_fit_reset_burst
SCENARIOS += neighbour_lane_reset_burst
# A late link joining again after every link drops, and the step at the first start of burst; one
# draw of each runs in CI, which keeps the CI list short
SCENARIOS += late_link_rejoin_18 first_burst_step_a
LONG_SCENARIOS += late_link_rejoin_24 first_burst_step_b first_burst_step_c first_burst_step_d first_burst_step_e
# Senders' restarts that follow their count of 63: two close starts of burst in CI, the first start
# of burst, a restart off the board's, the wider pair and its flagged control outside
SCENARIOS += close_burst_unflagged
LONG_SCENARIOS += unflagged_first_burst unflagged_off_burst close_burst_unflagged_46 close_burst_flagged
LONG_JOBS    ?= 2
LONG_TIMEOUT ?= 3000
# A CI scenario takes 150 to 600 s alone; the limit only catches a hung run,
# and is long enough for a machine shared with place and route.
TIMEOUT      ?= 1800

VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps --top-module tb_row \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
	--x-assign unique --x-initial unique -O3 -j 15 -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2 OPT_SLOW=-O1"

.PHONY: all stub scenarios long clean

all: $(BUILD)/obj/tb_row $(BUILD)/stub/tb_stub
	$(PYTHON) check_selftest.py $(BUILD)
	$(PYTHON) run_all.py --build $(BUILD) --binary $(BUILD)/obj/tb_row --stub-binary $(BUILD)/stub/tb_stub \
		--jobs $(JOBS) --timeout $(TIMEOUT) --elsewhere "$(LONG_SCENARIOS)" $(SCENARIOS)

# Only the testbench's own loopback, for work on the bench without the design
stub: $(BUILD)/stub/tb_stub
	$(PYTHON) run_scenario.py stub_loopback --build $(BUILD) --binary $(BUILD)/stub/tb_stub --stub

# One scenario: make scenarios SCENARIOS=basic
scenarios: $(BUILD)/obj/tb_row
	$(PYTHON) run_all.py --build $(BUILD) --binary $(BUILD)/obj/tb_row --jobs $(JOBS) --timeout $(TIMEOUT) --partial $(SCENARIOS)

long: $(BUILD)/obj/tb_row
	$(PYTHON) run_all.py --build $(BUILD) --binary $(BUILD)/obj/tb_row --jobs $(LONG_JOBS) \
		--timeout $(LONG_TIMEOUT) --partial $(LONG_SCENARIOS)

$(BUILD)/obj/tb_row: $(RTL) $(SIM_MODELS) $(BENCH)
	@test -f $(ROOT)/rtl/top/calo_top.v || { echo "tb: rtl/top/calo_top.v is missing"; exit 1; }
	@mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) $(addprefix -I$(ROOT)/,$(RTL_DIRS)) -I$(ROOT)/sim/ecp5 \
		-Mdir $(BUILD)/obj -o tb_row $(BENCH) $(RTL) $(SIM_MODELS) > $(BUILD)/verilator.log 2>&1 \
		|| { tail -40 $(BUILD)/verilator.log; exit 1; }

$(BUILD)/stub/tb_stub: $(BENCH) tb_stub_board.v
	@mkdir -p $(BUILD)/stub
	verilator $(VERILATOR_FLAGS) -DTB_STUB -Mdir $(BUILD)/stub -o tb_stub $(BENCH) tb_stub_board.v \
		> $(BUILD)/stub/verilator.log 2>&1 || { tail -40 $(BUILD)/stub/verilator.log; exit 1; }

clean:
	rm -rf $(BUILD)
