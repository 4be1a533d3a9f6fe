PYTHON ?= python3
ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/unit
RTL    := $(ROOT)/rtl
SIM    := $(ROOT)/sim/ecp5

export PYTHONDONTWRITEBYTECODE := 1
export PYTEST_ADDOPTS := -p no:cacheprovider

VERILATOR := verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
             -Wno-MULTIDRIVEN -Wno-INITIALDLY -Wno-PINMISSING -Wno-ZERODLY
BENCH_TIMEOUT ?= 180
RUN       := $(PYTHON) $(CURDIR)/run_bench.py --timeout $(BENCH_TIMEOUT)

COMMON := $(RTL)/common/reset_sync.v $(RTL)/common/sync_bit.v $(RTL)/common/sync_pulse.v \
          $(RTL)/common/gray_sync.v $(RTL)/common/async_fifo.v $(RTL)/common/async_fifo_block.v

BENCHES := pins secded async_fifo async_fifo_hold async_fifo_block async_fifo_prefetch gray_sync counter_bank regs_lane clock_monitor command_decoder \
           timing_unit sample_loss sample_link_rx fit_engine sorter sorter_lane_input sorter_replay spatial_finder neighbour_tx \
           boundary_merger neighbour_loss spectra
BENCHES += prim_framer
BENCHES += timing_production
BENCHES += trigger_fifo
BENCHES += sync_pulse
BENCHES += neighbour_burst
BENCHES += neighbour_train
BENCHES += sample_aligner
BENCHES += finder_reset
BENCHES += merger_reset_count sorter_reset_count

.PHONY: all $(BENCHES) summary diagnose plant
all: summary

summary: $(BENCHES)
	@$(PYTHON) $(CURDIR)/summary.py $(BUILD) $(BENCHES)

$(BUILD):
	@mkdir -p $@

# Every bench records PASS or FAIL in $(BUILD)/<bench>.result and never stops
# the others; the summary fails the run if any bench did not pass.
VERDICT = && echo PASS > $(BUILD)/$@.result || echo FAIL > $(BUILD)/$@.result

define build
$(VERILATOR) --top-module $(2) -Mdir $(BUILD)/$(1) -o tb $(3) > $(BUILD)/$(1).build.log 2>&1 || \
  { echo "FAIL $(1): build failed, see $(BUILD)/$(1).build.log"; tail -n 20 $(BUILD)/$(1).build.log; false; }
endef

# PIN PLAN
pins: | $(BUILD)
	@( $(RUN) --pytest --name pins --log $(BUILD)/pins.log -- $(PYTHON) -m pytest -q test_pins.py ) $(VERDICT)

# SECDED
secded: | $(BUILD)
	@( $(PYTHON) gen_secded.py $(BUILD)/secded.vec && \
	   $(call build,secded,tb_secded,tb_secded.sv $(RTL)/common/secded_enc.v $(RTL)/common/secded_dec.v) && \
	   $(RUN) --name secded --log $(BUILD)/secded.log -- $(BUILD)/secded/tb +vectors=$(BUILD)/secded.vec \
	 ) $(VERDICT)

# CROSSING FIFO
async_fifo: | $(BUILD)
	@( $(call build,async_fifo,tb_async_fifo,tb_async_fifo.sv $(RTL)/common/async_fifo.v $(RTL)/common/reset_sync.v) && \
	   $(RUN) --name async_fifo --log $(BUILD)/async_fifo.log -- $(BUILD)/async_fifo/tb \
	 ) $(VERDICT)

# The block RAM FIFO has the contract of the LUT RAM one, so it runs the same
# bench with the device swapped.
async_fifo_block: | $(BUILD)
	@( sed 's/^async_fifo #(/async_fifo_block #(/' tb_async_fifo.sv > $(BUILD)/tb_async_fifo_block.sv && \
	   grep -q '^async_fifo_block #(' $(BUILD)/tb_async_fifo_block.sv && \
	   $(call build,async_fifo_block,tb_async_fifo,$(BUILD)/tb_async_fifo_block.sv $(RTL)/common/async_fifo_block.v \
	     $(RTL)/common/reset_sync.v) && \
	   $(RUN) --name async_fifo_block --log $(BUILD)/async_fifo_block.log -- $(BUILD)/async_fifo_block/tb \
	 ) $(VERDICT)

# The LUT RAM FIFO with WRITE_HOLD, as the primitive FIFO uses it: a reset
# of the write side alone empties nothing.
async_fifo_hold: | $(BUILD)
	@( sed 's/^async_fifo #(/async_fifo #(.WRITE_HOLD(1), /' tb_async_fifo.sv > $(BUILD)/tb_async_fifo_hold.sv && \
	   grep -q '^async_fifo #(.WRITE_HOLD(1), ' $(BUILD)/tb_async_fifo_hold.sv && \
	   $(call build,async_fifo_hold,tb_async_fifo,-DWRITE_HOLD $(BUILD)/tb_async_fifo_hold.sv $(RTL)/common/async_fifo.v \
	     $(RTL)/common/reset_sync.v) && \
	   $(RUN) --name async_fifo_hold --log $(BUILD)/async_fifo_hold.log -- $(BUILD)/async_fifo_hold/tb \
	 ) $(VERDICT)

# The prefetching form of the block RAM FIFO, read as the sample aligner reads
# it: a pop three clocks after the last one and two clocks after filling.
async_fifo_prefetch: | $(BUILD)
	@( sed 's/^async_fifo #(/async_fifo_block #(.PREFETCH(1), /' tb_async_fifo.sv > $(BUILD)/tb_async_fifo_prefetch.sv && \
	   grep -q '^async_fifo_block #(.PREFETCH(1), ' $(BUILD)/tb_async_fifo_prefetch.sv && \
	   $(call build,async_fifo_prefetch,tb_async_fifo,-DPREFETCH $(BUILD)/tb_async_fifo_prefetch.sv \
	     $(RTL)/common/async_fifo_block.v $(RTL)/common/reset_sync.v) && \
	   $(RUN) --name async_fifo_prefetch --log $(BUILD)/async_fifo_prefetch.log -- $(BUILD)/async_fifo_prefetch/tb \
	 ) $(VERDICT)

# PULSE CROSSING
sync_pulse: | $(BUILD)
	@( $(call build,sync_pulse,tb_sync_pulse,tb_sync_pulse.sv $(RTL)/common/sync_pulse.v) && \
	   $(RUN) --name sync_pulse --log $(BUILD)/sync_pulse.log -- $(BUILD)/sync_pulse/tb \
	 ) $(VERDICT)

# GRAY COUNTER CROSSING
gray_sync: | $(BUILD)
	@( $(call build,gray_sync,tb_gray_sync,tb_gray_sync.sv $(RTL)/common/gray_sync.v) && \
	   $(RUN) --name gray_sync --log $(BUILD)/gray_sync.log -- $(BUILD)/gray_sync/tb \
	 ) $(VERDICT)

# COUNTER BANK
counter_bank: | $(BUILD)
	@( $(call build,counter_bank,tb_counter_bank,tb_counter_bank.sv $(RTL)/common/counter_bank.v $(SIM)/DP16KD.v) && \
	   $(RUN) --name counter_bank --log $(BUILD)/counter_bank.log -- $(BUILD)/counter_bank/tb \
	 ) $(VERDICT)

regs_lane: | $(BUILD)
	@( $(call build,regs_lane,tb_regs_lane,tb_regs_lane.sv $(RTL)/regs/regs_lane.v $(RTL)/common/counter_bank.v \
	     $(SIM)/DP16KD.v) && \
	   $(RUN) --name regs_lane --log $(BUILD)/regs_lane.log -- $(BUILD)/regs_lane/tb \
	 ) $(VERDICT)

# TIMING UNIT
clock_monitor: | $(BUILD)
	@( $(call build,clock_monitor,tb_clock_monitor,tb_clock_monitor.sv $(RTL)/timing/clock_monitor.v $(COMMON)) && \
	   $(RUN) --name clock_monitor --log $(BUILD)/clock_monitor.log -- $(BUILD)/clock_monitor/tb \
	 ) $(VERDICT)

command_decoder: | $(BUILD)
	@( $(call build,command_decoder,tb_command_decoder,tb_command_decoder.sv $(RTL)/timing/command_decoder.v) && \
	   $(RUN) --name command_decoder --log $(BUILD)/command_decoder.log -- $(BUILD)/command_decoder/tb \
	 ) $(VERDICT)

timing_unit: | $(BUILD)
	@( $(call build,timing_unit,tb_timing_unit,tb_timing_unit.sv $(wildcard $(RTL)/timing/*.v) $(COMMON)) && \
	   $(RUN) --name timing_unit --log $(BUILD)/timing_unit.log -- $(BUILD)/timing_unit/tb \
	 ) $(VERDICT)

# SAMPLE LINKS
SAMPLE_LOSS_RTL = $(RTL)/link/sample_aligner.v $(RTL)/link/sample_loss.v $(RTL)/common/sync_bit.v

sample_loss: | $(BUILD)
	@( $(call build,sample_loss,tb_sample_loss,tb_sample_loss.sv $(SAMPLE_LOSS_RTL)) && \
	   $(RUN) --name sample_loss --log $(BUILD)/sample_loss.log -- $(BUILD)/sample_loss/tb && \
	   $(RUN) --name sample_loss_restart_after_gap --log $(BUILD)/sample_loss_restart.log -- \
	     $(BUILD)/sample_loss/tb +restart_after_gap && \
	   $(RUN) --name sample_loss_burst_phase_in_gap --log $(BUILD)/sample_loss_phase.log -- \
	     $(BUILD)/sample_loss/tb +burst_phase_in_gap \
	 ) $(VERDICT)

SAMPLE_LINK_RX_RTL = $(RTL)/link/sample_link_rx.v $(RTL)/link/link_gearbox.v $(RTL)/link/lane_centre.v \
                     $(RTL)/link/prbs7_check.v $(RTL)/link/syndrome_word.v $(RTL)/common/secded_dec.v $(COMMON)

sample_link_rx: | $(BUILD)
	@( $(PYTHON) gen_sample_link_rx.py $(BUILD) && \
	   $(call build,sample_link_rx,tb_sample_link_rx,tb_sample_link_rx.sv $(SAMPLE_LINK_RX_RTL)) && \
	   $(RUN) --name sample_link_rx --log $(BUILD)/sample_link_rx.log -- $(BUILD)/sample_link_rx/tb +dir=$(BUILD) \
	 ) $(VERDICT)

# Six receivers and the aligner from lane bits. Every run is judged, and the
# bench fails if any run does. A run is case:latencies, optionally followed by
# :name=value/name=value for more plusargs.
SAMPLE_ALIGNER_RUNS = restart_after_zero:4,4,4,4,4,4 restart_after_zero:1,2,3,4,5,6 zero_one_link:3,1,4,2,5,3 \
                      zero_every_link:4,4,4,4,4,4 zero_then_burst:4,4,4,4,4,4 \
                      drop_together:2,2,3,1,3,4 drop_together:1,3,6,2,5,4 \
                      close_bursts:4,4,4,4,4,4 close_bursts:1,2,3,4,5,6 \
                      zero_fast_link:14,9,13,1,15,11 zero_fast_link:2,12,16,10,14,13 \
                      drop_far_ahead:1,25,26,25,26,25 drop_far_ahead:2,27,26,27,27,26 \
                      late_after_drop:4,4,4,4,4,20 late_after_drop:22,3,4,2,4,3 late_after_drop:2,3,1,26,2,3 \
                      late_after_drop:1,1,1,1,1,26
# Restarts of the senders that follow their count of 63, and wraps just
# before a start of burst
SAMPLE_ALIGNER_RUNS += unflagged_first_burst:4,4,4,4,4,4:delay=0 unflagged_first_burst:4,4,4,4,4,4:delay=36 \
                       unflagged_first_burst:4,4,4,4,4,4:delay=42 unflagged_first_burst:4,4,4,4,4,4:delay=120 \
                       unflagged_first_burst:4,4,4,4,4,4:delay=9/phase=30 \
                       unflagged_first_burst:4,4,4,4,4,4:delay=90/phase=30 \
                       unflagged_first_burst:1,2,3,4,5,6:delay=40 unflagged_first_burst:4,1,20,10,13,21:delay=9 \
                       unflagged_first_burst:4,1,20,10,13,21:delay=90/phase=30 \
                       close_burst_unflagged:4,4,4,4,4,4 close_burst_unflagged:1,2,3,4,5,6 \
                       close_burst_unflagged:4,1,20,10,13,21 \
                       unflagged_off_burst:4,4,4,4,4,4 unflagged_off_burst:1,2,3,4,5,6 \
                       unflagged_off_burst:4,1,20,10,13,21 \
                       off_burst_lost_ticks:4,4,4,4,4,4 off_burst_lost_ticks:4,1,20,10,13,21 \
                       wrap_before_burst:4,4,4,4,4,4 wrap_before_burst:1,2,3,4,5,6 wrap_before_burst:4,1,20,10,13,21

sample_aligner: | $(BUILD)
	@( $(call build,sample_aligner,tb_sample_aligner,tb_sample_aligner.sv $(SAMPLE_LINK_RX_RTL) \
	     $(RTL)/link/sample_aligner.v $(RTL)/link/sample_loss.v) && \
	   failures=0 && \
	   for run in $(SAMPLE_ALIGNER_RUNS); do \
	     name=$${run%%:*}; rest=$${run#*:}; latency=$${rest%%:*}; extra=$${rest#$$latency}; extra=$${extra#:}; \
	     tag=$$name-$$(echo $$latency | tr -d ,)$$(echo $$extra | tr -d = | tr / - | sed 's/^./-&/'); \
	     $(RUN) --name sample_aligner_$$tag --log $(BUILD)/sample_aligner_$$tag.log -- \
	       $(BUILD)/sample_aligner/tb +case=$$name +latency=$$latency \
	       $$(echo $$extra | sed 's|^.|+&|; s|/| +|g') || failures=$$((failures + 1)); \
	   done && \
	   test $$failures -eq 0 \
	 ) $(VERDICT)

# FIT ENGINE
fit_engine: | $(BUILD)
	@( $(PYTHON) gen_fit.py $(BUILD) && \
	   $(call build,fit_engine,tb_fit_engine,tb_fit_engine.sv $(wildcard $(RTL)/fit/*.v)) && \
	   $(RUN) --name fit_engine --log $(BUILD)/fit_engine.log -- $(BUILD)/fit_engine/tb \
	     +stimulus=$(BUILD)/fit.stim +expected=$(BUILD)/fit.expected \
	 ) $(VERDICT)

# SORTER
SORTER_RTL = $(wildcard $(RTL)/sorter/*.v) $(COMMON) $(SIM)/DP16KD.v

sorter: | $(BUILD)
	@( $(PYTHON) gen_sorter.py $(BUILD) && \
	   $(call build,sorter,tb_sorter,tb_sorter.sv $(SORTER_RTL)) && \
	   $(RUN) --name sorter --log $(BUILD)/sorter.log -- $(BUILD)/sorter/tb +cases=$(BUILD)/sorter \
	 ) $(VERDICT)

sorter_lane_input: | $(BUILD)
	@( $(call build,sorter_lane_input,tb_sorter_lane_input,tb_sorter_lane_input.sv $(RTL)/sorter/sorter_lane_input.v \
	     $(COMMON) $(SIM)/DP16KD.v) && \
	   $(RUN) --name sorter_lane_input --log $(BUILD)/sorter_lane_input.log -- $(BUILD)/sorter_lane_input/tb \
	 ) $(VERDICT)

# A fit_clk reset swept across the head register and the slot of every lane
sorter_reset_count: | $(BUILD)
	@( $(call build,sorter_reset_count,tb_sorter_reset_count,tb_sorter_reset_count.sv $(SORTER_RTL)) && \
	   $(RUN) --name sorter_reset_count --log $(BUILD)/sorter_reset_count.log -- $(BUILD)/sorter_reset_count/tb \
	 ) $(VERDICT)

sorter_replay: | $(BUILD)
	@( $(PYTHON) gen_sorter_replay.py $(BUILD)/sorter_replay.stim && \
	   $(call build,sorter_replay,tb_sorter_replay,tb_sorter_replay.sv $(SORTER_RTL)) && \
	   $(RUN) --name sorter_replay --log $(BUILD)/sorter_replay.log -- $(BUILD)/sorter_replay/tb \
	     +stimulus=$(BUILD)/sorter_replay.stim \
	 ) $(VERDICT)

# CLUSTER FINDER AND SPECTRA
spatial_finder: | $(BUILD)
	@( $(PYTHON) gen_finder.py $(BUILD) && \
	   $(call build,spatial_finder,tb_spatial_finder,tb_spatial_finder.sv $(RTL)/cluster/spatial_finder.v) && \
	   $(RUN) --name spatial_finder --log $(BUILD)/spatial_finder.log -- $(BUILD)/spatial_finder/tb \
	     +cases=$(BUILD)/finder \
	 ) $(VERDICT)

neighbour_tx: | $(BUILD)
	@( $(call build,neighbour_tx,tb_neighbour_tx,tb_neighbour_tx.sv $(RTL)/cluster/neighbour_tx.v $(COMMON)) && \
	   $(RUN) --name neighbour_tx --log $(BUILD)/neighbour_tx.log -- $(BUILD)/neighbour_tx/tb \
	 ) $(VERDICT)

boundary_merger: | $(BUILD)
	@( $(PYTHON) gen_merger.py $(BUILD) && \
	   $(call build,boundary_merger,tb_boundary_merger,tb_boundary_merger.sv $(RTL)/cluster/boundary_merger.v \
	     $(RTL)/cluster/merger_queue.v $(RTL)/cluster/neighbour_rx.v $(COMMON)) && \
	   $(RUN) --name boundary_merger --log $(BUILD)/boundary_merger.log -- $(BUILD)/boundary_merger/tb \
	     +cases=$(BUILD)/merger \
	 ) $(VERDICT)

# Clusters counted at the lane handshake, with resets swept across the wait
merger_reset_count: | $(BUILD)
	@( $(call build,merger_reset_count,tb_merger_reset_count,tb_merger_reset_count.sv \
	     $(RTL)/cluster/boundary_merger.v $(RTL)/cluster/merger_queue.v $(COMMON)) && \
	   $(RUN) --name merger_reset_count --log $(BUILD)/merger_reset_count.log -- $(BUILD)/merger_reset_count/tb \
	 ) $(VERDICT)

# Transmitter, serializer, a link that destroys frames, receiver and merger of
# two facing boards, against the model's decisions.
NEIGHBOUR_LOSS_RTL = $(RTL)/cluster/neighbour_tx.v $(RTL)/cluster/neighbour_rx.v $(RTL)/cluster/boundary_merger.v \
                     $(RTL)/cluster/merger_queue.v $(RTL)/top/neighbour_serializer.v $(RTL)/common/secded_enc.v \
                     $(RTL)/common/secded_dec.v $(COMMON)

neighbour_loss: | $(BUILD)
	@( $(PYTHON) gen_neighbour_loss.py $(BUILD) && \
	   $(call build,neighbour_loss,tb_neighbour_loss,tb_neighbour_loss.sv $(NEIGHBOUR_LOSS_RTL)) && \
	   $(RUN) --name neighbour_loss --log $(BUILD)/neighbour_loss.log -- $(BUILD)/neighbour_loss/tb \
	     +cases=$(BUILD)/neighbour_loss \
	 ) $(VERDICT)

# Receiver and merger of both sides across starts of burst, one run per case
NEIGHBOUR_BURST_CASES = clean link_down_across_burst link_down_3us_across_burst link_down_after_own_burst \
                        link_down_own_burst_late link_down_after_short_burst reset_across_burst \
                        corrupt_across_burst idle_before_first_burst

neighbour_burst: | $(BUILD)
	@( $(call build,neighbour_burst,tb_neighbour_burst,tb_neighbour_burst.sv $(RTL)/cluster/neighbour_rx.v \
	     $(RTL)/cluster/boundary_merger.v $(RTL)/cluster/merger_queue.v $(COMMON)) && \
	   status=0 && for case in $(NEIGHBOUR_BURST_CASES); do \
	     $(RUN) --name neighbour_burst_$$case --log $(BUILD)/neighbour_burst_$$case.log -- \
	       $(BUILD)/neighbour_burst/tb +scenario=$$case || status=1; \
	   done && test $$status = 0 \
	 ) $(VERDICT)

neighbour_train: | $(BUILD)
	@( $(call build,neighbour_train,tb_neighbour_train,tb_neighbour_train.sv $(RTL)/cluster/neighbour_tx.v \
	     $(RTL)/top/neighbour_serializer.v $(RTL)/common/secded_enc.v $(RTL)/common/secded_dec.v $(COMMON)) && \
	   $(RUN) --name neighbour_train --log $(BUILD)/neighbour_train.log -- $(BUILD)/neighbour_train/tb \
	 ) $(VERDICT)

spectra: | $(BUILD)
	@( $(call build,spectra,tb_spectra,tb_spectra.sv $(RTL)/cluster/spectra.v $(RTL)/cluster/spectra_lane.v) && \
	   $(RUN) --name spectra --log $(BUILD)/spectra.log -- $(BUILD)/spectra/tb \
	 ) $(VERDICT)

# DIAGNOSIS (outside the verdict)
# Each run sets one known fault aside to show what else fails: the command
# bits sent most significant first, the clock monitor with the contract's
# tolerance and the most settle windows its counter holds, and the merger
# with its tie rule swapped (a copy under $(BUILD)/diag, the RTL untouched).
diagnose: command_decoder timing_unit clock_monitor boundary_merger
	@mkdir -p $(BUILD)/diag
	-$(RUN) --name command_decoder_msb_first --log $(BUILD)/diag/command_decoder.log -- \
	  $(BUILD)/command_decoder/tb +msb_first
	-$(RUN) --name timing_unit_msb_first --log $(BUILD)/diag/timing_unit.log -- $(BUILD)/timing_unit/tb +msb_first
	sed 's/^clock_monitor dut (/clock_monitor #(.TOLERANCE(10), .SETTLE_WINDOWS(15)) dut (/' tb_clock_monitor.sv \
	  > $(BUILD)/diag/tb_clock_monitor.sv
	-$(call build,diag/clock_monitor,tb_clock_monitor,$(BUILD)/diag/tb_clock_monitor.sv \
	  $(RTL)/timing/clock_monitor.v $(COMMON)) && \
	  $(RUN) --name clock_monitor_contract_parameters --log $(BUILD)/diag/clock_monitor.log -- \
	  $(BUILD)/diag/clock_monitor/tb
	sed -e 's/\[15:0\] >= energy/@@/g' -e 's/\[15:0\] > energy/[15:0] >= energy/g' \
	  -e 's/@@/[15:0] > energy/g' $(RTL)/cluster/boundary_merger.v > $(BUILD)/diag/boundary_merger.v
	@! cmp -s $(RTL)/cluster/boundary_merger.v $(BUILD)/diag/boundary_merger.v || \
	  { echo "diagnose: the tie rule pattern no longer matches boundary_merger.v"; exit 1; }
	-$(call build,diag/boundary_merger,tb_boundary_merger,tb_boundary_merger.sv $(BUILD)/diag/boundary_merger.v \
	  $(RTL)/cluster/merger_queue.v $(RTL)/cluster/neighbour_rx.v $(COMMON)) && \
	  $(RUN) --name boundary_merger_tie_swapped --log $(BUILD)/diag/boundary_merger.log -- \
	  $(BUILD)/diag/boundary_merger/tb +cases=$(BUILD)/merger

# PLANTED FAULTS (outside the verdict): every bench must fail on its plant
plant: secded fit_engine sorter sorter_lane_input sorter_replay spatial_finder boundary_merger neighbour_loss
	sh $(CURDIR)/plant_faults.sh $(BUILD) $(PYTHON)

# PRIMITIVE FRAMER
PRIM_FRAMER_RTL = $(RTL)/eth/prim_framer.v $(RTL)/eth/eth_tx_gen.v $(RTL)/eth/eth_mac_tx.v $(RTL)/eth/eth_crc32.v \
                  $(COMMON) $(SIM)/DP16KD.v

prim_framer: | $(BUILD)
	@( $(call build,prim_framer,tb_prim_framer,tb_prim_framer.sv $(PRIM_FRAMER_RTL)) && \
	   $(RUN) --name prim_framer --log $(BUILD)/prim_framer.log -- $(BUILD)/prim_framer/tb \
	 ) $(VERDICT)

# TIMING UNIT AS BUILT FOR PRODUCTION
TOP_RTL = $(foreach d,common timing link fit cluster sorter eth regs top,$(wildcard $(RTL)/$(d)/*.v)) $(wildcard $(SIM)/*.v)

timing_production: | $(BUILD)
	@( { $(PYTHON) gen_timing_params.py --out $(BUILD)/timing_params $(TOP_RTL) > $(BUILD)/timing_params.log 2>&1 || \
	     { echo "FAIL timing_production: no parameters of the production build"; cat $(BUILD)/timing_params.log; false; }; } && \
	   cat $(BUILD)/timing_params.log && \
	   $(call build,timing_production,tb_timing_production,-I$(BUILD)/timing_params tb_timing_production.sv \
	     $(wildcard $(RTL)/timing/*.v) $(COMMON)) && \
	   $(RUN) --name timing_production --log $(BUILD)/timing_production.log -- $(BUILD)/timing_production/tb \
	 ) $(VERDICT)

# TRIGGER FIFO THROUGH ITS REGISTERS
trigger_fifo: | $(BUILD)
	@( $(call build,trigger_fifo,tb_trigger_fifo,tb_trigger_fifo.sv $(wildcard $(RTL)/timing/*.v) \
	     $(RTL)/regs/regs_tick.v $(COMMON)) && \
	   $(RUN) --name trigger_fifo --log $(BUILD)/trigger_fifo.log -- $(BUILD)/trigger_fifo/tb \
	 ) $(VERDICT)

# FINDER RESET IN MID-STREAM
finder_reset: | $(BUILD)
	@( $(call build,finder_reset,tb_finder_reset,tb_finder_reset.sv $(RTL)/cluster/spatial_finder.v) && \
	   $(RUN) --name finder_reset --log $(BUILD)/finder_reset.log -- $(BUILD)/finder_reset/tb \
	 ) $(VERDICT)
