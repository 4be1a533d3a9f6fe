#!/bin/sh
set -u
BUILD=${1:?build folder}
PYTHON=${2:-python3}
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
RTL=$ROOT/rtl
PLANT=$BUILD/plant
VERILATOR="verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-INITIALDLY -Wno-PINMISSING -Wno-ZERODLY"
COMMON="$RTL/common/reset_sync.v $RTL/common/sync_bit.v $RTL/common/sync_pulse.v $RTL/common/gray_sync.v $RTL/common/async_fifo.v $RTL/common/async_fifo_block.v"
mkdir -p "$PLANT"
missed=0

# plant NAME TOP "SOURCES" PATTERN RUN-ARGS: build $PLANT/NAME from SOURCES, run, and expect a
# failing exit and a FAIL line matching PATTERN, so a bench that fails already must fail anew
plant() {
    name=$1; top=$2; sources=$3; pattern=$4; shift 4
    if ! $VERILATOR --top-module "$top" -Mdir "$PLANT/$name" -o tb $sources > "$PLANT/$name.build.log" 2>&1; then
        echo "PLANT $name: build failed, see $PLANT/$name.build.log"
        missed=$((missed + 1))
        return
    fi
    "$PLANT/$name/tb" "$@" > "$PLANT/$name.log" 2>&1
    code=$?
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$PLANT/$name.log" | tail -n 1)
    if [ $code -ne 0 ] && grep -E "^ *FAIL.*($pattern)" "$PLANT/$name.log" > /dev/null; then
        echo "PLANT $name: caught ($summary, exit $code)"
    else
        echo "PLANT $name: NOT CAUGHT ($summary)"
        missed=$((missed + 1))
    fi
}

# SECDED: decoded data compared against a wrong expected value
sed 's/(got_data === expected)/(got_data === (expected ^ 70'"'"'h8))/' "$HERE/tb_secded.sv" > "$PLANT/tb_secded.sv"
plant secded tb_secded "$PLANT/tb_secded.sv $RTL/common/secded_enc.v $RTL/common/secded_dec.v" "n=" \
    +vectors="$BUILD/secded.vec"

# CROSSING FIFO: each side reset alone, the fault of the review
sed -e 's/^wire wr_reset_any = .*/wire wr_reset_any = wr_rst;/' -e 's/^wire rd_reset_any = .*/wire rd_reset_any = rd_rst;/' \
    "$RTL/common/async_fifo.v" > "$PLANT/async_fifo.v"
plant async_fifo tb_async_fifo "$HERE/tb_async_fifo.sv $PLANT/async_fifo.v $RTL/common/reset_sync.v" "stale|read data|saw"

# BLOCK RAM FIFO: head read at the current pointer instead of the next one
# (a sed that no longer matches plants nothing, so the line is checked first)
grep -q '^        head <= mem\[read_address\];' "$RTL/common/async_fifo_block.v" || { echo "PLANT async_fifo_block: line not found"; missed=$((missed + 1)); }
sed 's/^        head <= mem\[read_address\];/        head <= mem[rd_bin[ADDR-1:0]];/' "$RTL/common/async_fifo_block.v" > "$PLANT/async_fifo_block.v"
sed 's/^async_fifo #(/async_fifo_block #(/' "$HERE/tb_async_fifo.sv" > "$PLANT/tb_async_fifo_block.sv"
plant async_fifo_block tb_async_fifo "$PLANT/tb_async_fifo_block.sv $PLANT/async_fifo_block.v $RTL/common/reset_sync.v" "read data"

# PREFETCHING FIFO: the word after the head read also while the FIFO is empty
grep -q '^    wire \[ADDR-1:0\] ahead_address = empty_q ? ' "$RTL/common/async_fifo_block.v" || { echo "PLANT async_fifo_prefetch: line not found"; missed=$((missed + 1)); }
sed 's/^    wire \[ADDR-1:0\] ahead_address = empty_q ? .*/    wire [ADDR-1:0] ahead_address = rd_bin_next[ADDR-1:0];/' "$RTL/common/async_fifo_block.v" > "$PLANT/async_fifo_prefetch.v"
sed 's/^async_fifo #(/async_fifo_block #(.PREFETCH(1), /' "$HERE/tb_async_fifo.sv" > "$PLANT/tb_async_fifo_prefetch.sv"
plant async_fifo_prefetch tb_async_fifo "-DPREFETCH $PLANT/tb_async_fifo_prefetch.sv $PLANT/async_fifo_prefetch.v $RTL/common/reset_sync.v" "read data"

# CROSSING FIFO WITH WRITE_HOLD: the write side's reset clears the pointers as before
sed -e 's/^wire wr_clear = .*/wire wr_clear = wr_reset_any;/' -e 's/^wire rd_clear = .*/wire rd_clear = rd_reset_any;/' \
    "$RTL/common/async_fifo.v" > "$PLANT/async_fifo_hold.v"
sed 's/^async_fifo #(/async_fifo #(.WRITE_HOLD(1), /' "$HERE/tb_async_fifo.sv" > "$PLANT/tb_async_fifo_hold.sv"
plant async_fifo_hold tb_async_fifo "-DWRITE_HOLD $PLANT/tb_async_fifo_hold.sv $PLANT/async_fifo_hold.v $RTL/common/reset_sync.v" \
    "read data|every word"

# COUNTER BANK: a narrow source carries into bit 8 one step early
sed "s/(wrap \&\& old\[7:4\] == 4'hF)/(wrap \&\& old[7:4] == 4'hE)/" "$RTL/common/counter_bank.v" > "$PLANT/counter_bank.v"
plant counter_bank tb_counter_bank "$HERE/tb_counter_bank.sv $PLANT/counter_bank.v $ROOT/sim/ecp5/DP16KD.v" "recent count|exact|wrapped|carried"

# LANE REGISTERS: the PRBS counters of a link shifted by one source
sed "s/((item >= 4'd7) ? 6'd2 : 6'd1)/((item >= 4'd8) ? 6'd2 : 6'd1)/" "$RTL/regs/regs_lane.v" > "$PLANT/regs_lane.v"
plant regs_lane tb_regs_lane "$HERE/tb_regs_lane.sv $PLANT/regs_lane.v $RTL/common/counter_bank.v $ROOT/sim/ecp5/DP16KD.v" "counter"

# CLOCK MONITOR: change detector forced quiet for 20 cycles during the healthy run
sed 's|^    healthy_run(-50.0, 110000, "-50 ppm");|    fork healthy_run(-50.0, 110000, "-50 ppm"); begin cycles(5000); force dut.change = 1'"'"'b0; cycles(20); release dut.change; end join|' \
    "$HERE/tb_clock_monitor.sv" > "$PLANT/tb_clock_monitor.sv"
plant clock_monitor tb_clock_monitor "$PLANT/tb_clock_monitor.sv $RTL/timing/clock_monitor.v $COMMON" "no loss declared"

# COMMAND DECODER: expected burst tick of a trigger off by one (bit order as the RTL, so the rest passes)
sed 's/exp_trigger_e.push_back(tick - (sob_parity + 1));/exp_trigger_e.push_back(tick - sob_parity);/' \
    "$HERE/tb_command_decoder.sv" > "$PLANT/tb_command_decoder.sv"
plant command_decoder tb_command_decoder "$PLANT/tb_command_decoder.sv $RTL/timing/command_decoder.v" "trigger burst tick" +msb_first

# TIMING UNIT: expected latched count off by one; the four known failures stay, more must appear
sed 's/expected_latched = tick - sob_parity;/expected_latched = tick - sob_parity + 1;/' \
    "$HERE/tb_timing_unit.sv" > "$PLANT/tb_timing_unit.sv"
plant timing_unit tb_timing_unit "$PLANT/tb_timing_unit.sv $RTL/timing/*.v $COMMON" "latched count after end of burst" +msb_first

# SAMPLE LOSS: placeholders of bad frames taken as losses, a dropped link's buffer discarded, records sent after 512 cycles, after 2047
# cycles while a link stays out, while the FIFO is full, a count that wraps, and no previous base
SAMPLE="$HERE/tb_sample_loss.sv $RTL/common/sync_bit.v"
sed 's/^    \.set_links    (set_links),/    .set_links    (set_live),/' "$RTL/link/sample_aligner.v" > "$PLANT/sample_aligner.v"
plant sample_loss_placeholder tb_sample_loss "$SAMPLE $PLANT/sample_aligner.v $RTL/link/sample_loss.v" "placeholders of bad frames"
grep -q "^        assign in_service\[d\] = !counted\[d\] || holding\[d\];" "$RTL/link/sample_aligner.v" || { echo "PLANT sample_loss_discard: line not found"; missed=$((missed + 1)); }
sed 's/^        assign in_service\[d\] = !counted\[d\] || holding\[d\];/        assign in_service[d] = 1'"'"'b0;/' "$RTL/link/sample_aligner.v" > "$PLANT/sample_aligner_discard.v"
plant sample_loss_discard tb_sample_loss "$SAMPLE $PLANT/sample_aligner_discard.v $RTL/link/sample_loss.v" "entries delivered as sent"
grep -q "aged    <= aged || (age\[9:0\] == 10'h3FF);" "$RTL/link/sample_loss.v" || { echo "PLANT sample_loss_512: line not found"; missed=$((missed + 1)); }
sed "s/aged    <= aged || (age\[9:0\] == 10'h3FF);/aged    <= aged || (age[8:0] == 9'h1FF);/" "$RTL/link/sample_loss.v" > "$PLANT/sample_loss_512.v"
plant sample_loss_512 tb_sample_loss "$SAMPLE $RTL/link/sample_aligner.v $PLANT/sample_loss_512.v" "record sent [0-9]+ cycles after it opened"
grep -q "expired <= (age == 12'hFFE);" "$RTL/link/sample_loss.v" || { echo "PLANT sample_loss_2047: line not found"; missed=$((missed + 1)); }
sed "s/expired <= (age == 12'hFFE);/expired <= (age == 12'h7FE);/" "$RTL/link/sample_loss.v" > "$PLANT/sample_loss_2047.v"
plant sample_loss_2047 tb_sample_loss "$SAMPLE $RTL/link/sample_aligner.v $PLANT/sample_loss_2047.v" "while a watched link is still out"
grep -q "^wire due = pending && !record_full && " "$RTL/link/sample_loss.v" || { echo "PLANT sample_loss_full: line not found"; missed=$((missed + 1)); }
sed "s/^wire due = pending \&\& !record_full \&\& /wire due = pending \&\& /" "$RTL/link/sample_loss.v" > "$PLANT/sample_loss_full.v"
plant sample_loss_full tb_sample_loss "$SAMPLE $RTL/link/sample_aligner.v $PLANT/sample_loss_full.v" "while its FIFO is full"
grep -q "^wire \[15:0\] kept      = sum_kept\[17\]  ? 16'hFFFF : sum_kept\[16:1\];" "$RTL/link/sample_loss.v" || { echo "PLANT sample_loss_wrap: line not found"; missed=$((missed + 1)); }
sed -e "s/^wire \[15:0\] kept      = sum_kept\[17\]  ? 16'hFFFF : sum_kept\[16:1\];/wire [15:0] kept      = sum_kept[16:1];/" \
    -e "s/^wire \[15:0\] fresh     = sum_fresh\[17\] ? 16'hFFFF : sum_fresh\[16:1\];/wire [15:0] fresh     = sum_fresh[16:1];/" \
    "$RTL/link/sample_loss.v" > "$PLANT/sample_loss_wrap.v"
plant sample_loss_wrap tb_sample_loss "$SAMPLE $RTL/link/sample_aligner.v $PLANT/sample_loss_wrap.v" "gap of 65530 ticks"
sed 's/^    relative <= since_current\[47\] ? since_previous : since_current\[31:0\];/    relative <= since_current[31:0];/' \
    "$RTL/link/sample_loss.v" > "$PLANT/sample_loss_base.v"
plant sample_loss_base tb_sample_loss "$SAMPLE $RTL/link/sample_aligner.v $PLANT/sample_loss_base.v" "just before and after a start of burst: record tick"

# FIT ENGINE: one expected result wrong (energy one high, or a peak where there is none)
awk 'NR == 40 && $3 == 1 { $4 = $4 + 1 } NR == 40 && $3 == 0 { $3 = 1 } { print }' "$BUILD/fit.expected" > "$PLANT/fit.expected"
plant fit_engine tb_fit_engine "$HERE/tb_fit_engine.sv $RTL/fit/*.v" "result differs" \
    +stimulus="$BUILD/fit.stim" +expected="$PLANT/fit.expected"

# SORTER: one expected primitive with its energy off by one
cp "$BUILD/sorter.stim" "$BUILD/sorter.specials" "$PLANT/"
"$PYTHON" -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); lines[100] = "%016x" % (int(lines[100], 16) + 1); print("\n".join(lines))' \
    "$BUILD/sorter.prims" > "$PLANT/sorter.prims"
plant sorter tb_sorter "$HERE/tb_sorter.sv $RTL/sorter/*.v $COMMON $ROOT/sim/ecp5/DP16KD.v" "primitive differs" +cases="$PLANT/sorter"

# SORTER REPLAY: port B forced to write nothing for 64 clocks after the clear of the first scenario
sed 's|^            if (name == "run" \&\& stage == "clear") begin|            if (name == "run" \&\& stage == "clear") fork begin while (clearing) @(posedge sort_clk); force dut.g_lane[0].b_write = 1'"'"'b0; repeat (64) @(posedge sort_clk); release dut.g_lane[0].b_write; end join_none\n            if (name == "run" \&\& stage == "clear") begin|' \
    "$HERE/tb_sorter_replay.sv" > "$PLANT/tb_sorter_replay.sv"
plant sorter_replay tb_sorter_replay "$PLANT/tb_sorter_replay.sv $RTL/sorter/*.v $COMMON $ROOT/sim/ecp5/DP16KD.v" "every cluster in a primitive" \
    +stimulus="$BUILD/sorter_replay.stim"

# SPATIAL FINDER: the finder runs with Ws = 0 while the model used each segment's own Ws
sed 's/            ws      <= value;/            ws      <= 2'"'"'d0;/' "$HERE/tb_spatial_finder.sv" > "$PLANT/tb_spatial_finder.sv"
plant spatial_finder tb_spatial_finder "$PLANT/tb_spatial_finder.sv $RTL/cluster/spatial_finder.v" "maxim" +cases="$BUILD/finder"

# NEIGHBOUR TRANSMITTER: marks read one tick short at their start
sed 's/            first = frame_base + words\[i\]\[20:5\];/            first = frame_base + words[i][20:5] + 1;/' "$HERE/tb_neighbour_tx.sv" > "$PLANT/tb_neighbour_tx.sv"
plant neighbour_tx tb_neighbour_tx "$PLANT/tb_neighbour_tx.sv $RTL/cluster/neighbour_tx.v $COMMON" "inside a mark"

# NEIGHBOUR TRANSMITTER: drops passed on one tick late
sed 's/^\(    drop_tick     <= {c_tick_high, \)c_tick};/\1c_tick + 16'"'"'d1};/' "$RTL/cluster/neighbour_tx.v" \
    > "$PLANT/neighbour_tx_drop_tick.v"
if cmp -s "$RTL/cluster/neighbour_tx.v" "$PLANT/neighbour_tx_drop_tick.v"; then
    echo "PLANT neighbour_tx_drop_tick: the drop tick pattern no longer matches neighbour_tx.v"
    missed=$((missed + 1))
else
    plant neighbour_tx_drop_tick tb_neighbour_tx "$HERE/tb_neighbour_tx.sv $PLANT/neighbour_tx_drop_tick.v $COMMON" \
        "every drop is reported once"
fi

# BOUNDARY MERGER: the destroyed-frame scenario expected unflagged
"$PYTHON" -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); i = lines.index("S 0 neighbour_uncorrectable_peak") + 1; f = lines[i].split(); f[6] = "0"; lines[i] = " ".join(f); print("\n".join(lines))' \
    "$BUILD/merger.expected" > "$PLANT/merger.expected"
cp "$BUILD/merger.stim" "$PLANT/"
plant boundary_merger tb_boundary_merger "$HERE/tb_boundary_merger.sv $RTL/cluster/boundary_merger.v $RTL/cluster/merger_queue.v $RTL/cluster/neighbour_rx.v $COMMON" \
    "neighbour_uncorrectable_peak: clusters" +cases="$PLANT/merger"

# MERGER QUEUE: the copy of the RAM output taken as valid across a pop, so an entry is delivered twice
sed 's/^        staged_valid <= next_valid \&\& !deliver;/        staged_valid <= next_valid;/' "$RTL/cluster/merger_queue.v" > "$PLANT/merger_queue.v"
plant merger_queue tb_boundary_merger "$HERE/tb_boundary_merger.sv $RTL/cluster/boundary_merger.v $PLANT/merger_queue.v $RTL/cluster/neighbour_rx.v $COMMON" \
    "clusters, flags and order" +cases="$BUILD/merger"

# SORTER LANE INPUT: ready not held off for the marker, so a cluster meets the marker's write
sed 's/^        ready <= !wr_in_reset \&\& !(drop_pending_next \&\& space_next);/        ready <= !wr_in_reset;/' \
    "$RTL/sorter/sorter_lane_input.v" > "$PLANT/sorter_lane_input.v"
plant sorter_lane_input tb_sorter_lane_input "$HERE/tb_sorter_lane_input.sv $PLANT/sorter_lane_input.v $COMMON $ROOT/sim/ecp5/DP16KD.v" \
    "gaps reported by markers"

# SORTER LANE INPUT: a pop of an empty FIFO counted as a cluster read
sed 's/^    else if (pop \&\& !empty \&\& !entry\[76\])/    else if (pop \&\& !entry[76])/' \
    "$RTL/sorter/sorter_lane_input.v" > "$PLANT/sorter_lane_discard.v"
plant sorter_lane_discard tb_sorter_lane_input "$HERE/tb_sorter_lane_input.sv $PLANT/sorter_lane_discard.v $COMMON $ROOT/sim/ecp5/DP16KD.v" \
    "read or discarded"

# MERGER COUNT: a cluster counted when it is presented rather than when the lane input takes it
sed 's/^            counted_cluster <= clu_valid\[gl\] \&\& clu_ready\[gl\];/            counted_cluster <= emit;/' \
    "$RTL/cluster/boundary_merger.v" > "$PLANT/boundary_merger_count.v"
if cmp -s "$RTL/cluster/boundary_merger.v" "$PLANT/boundary_merger_count.v"; then
    echo "PLANT merger_reset_count: the count pattern no longer matches boundary_merger.v"
    missed=$((missed + 1))
else
    plant merger_reset_count tb_merger_reset_count "$HERE/tb_merger_reset_count.sv $PLANT/boundary_merger_count.v \
        $RTL/cluster/merger_queue.v $COMMON" "count equals the handshakes"
fi

# SORTER COUNT: the slot starts from the registered head without asking the FIFO again
sed 's/^wire start = slot_here \&\& head_valid \&\& !empty;/wire start = slot_here \&\& head_valid;/' \
    "$RTL/sorter/sorter_rmw.v" > "$PLANT/sorter_rmw.v"
if cmp -s "$RTL/sorter/sorter_rmw.v" "$PLANT/sorter_rmw.v"; then
    echo "PLANT sorter_reset_count: the start pattern no longer matches sorter_rmw.v"
    missed=$((missed + 1))
else
    plant sorter_reset_count tb_sorter_reset_count "$HERE/tb_sorter_reset_count.sv $PLANT/sorter_rmw.v \
        $(ls "$RTL"/sorter/*.v | grep -v '/sorter_rmw\.v$' | tr '\n' ' ') $COMMON $ROOT/sim/ecp5/DP16KD.v" \
        "exactly one counter"
fi

# NEIGHBOUR RECEIVER: the watermark kept through a burst frame, unused payload bits and rows 12 to 15
# accepted, a train frame after data taken as harmless
MERGER="$HERE/tb_boundary_merger.sv $RTL/cluster/boundary_merger.v $RTL/cluster/merger_queue.v $COMMON"
sed "s/^        if (f_burst)\$/        if (1'b0)/" "$RTL/cluster/neighbour_rx.v" > "$PLANT/neighbour_rx_burst.v"
plant neighbour_rx_burst tb_boundary_merger "$MERGER $PLANT/neighbour_rx_burst.v" "neighbour_burst_resets_watermark" \
    +cases="$BUILD/merger"
sed "s/^\(        TYPE_[A-Z]*: *rx_malformed = \).*/\11'b0;/" "$RTL/cluster/neighbour_rx.v" > "$PLANT/neighbour_rx_malformed.v"
plant neighbour_rx_malformed tb_boundary_merger "$MERGER $PLANT/neighbour_rx_malformed.v" "neighbour_(idle|peak|mark|burst)_(bit|row)" \
    +cases="$BUILD/merger"
sed 's/ || f_type == TYPE_TRAIN);/);/' "$RTL/cluster/neighbour_rx.v" > "$PLANT/neighbour_rx_train.v"
plant neighbour_rx_train tb_boundary_merger "$MERGER $PLANT/neighbour_rx_train.v" "neighbour_train_after_data" +cases="$BUILD/merger"

# NEIGHBOUR LINK WITH LOSSES: an idle frame closes the unknown range at its watermark, not one above
sed "s/^\(        unknown <= {99'd0, add_range, new_first, \)f_close};/\1f_last};/" "$RTL/cluster/neighbour_rx.v" \
    > "$PLANT/neighbour_rx_close.v"
if cmp -s "$RTL/cluster/neighbour_rx.v" "$PLANT/neighbour_rx_close.v"; then
    echo "PLANT neighbour_loss: the range event pattern no longer matches neighbour_rx.v"
    missed=$((missed + 1))
else
    plant neighbour_loss tb_neighbour_loss "$HERE/tb_neighbour_loss.sv $RTL/cluster/neighbour_tx.v $PLANT/neighbour_rx_close.v \
        $RTL/cluster/boundary_merger.v $RTL/cluster/merger_queue.v $RTL/top/neighbour_serializer.v \
        $RTL/common/secded_enc.v $RTL/common/secded_dec.v $COMMON" "no unflagged cluster that the model rejects" \
        +cases="$BUILD/neighbour_loss"
fi

# LATE LINK: the wait for a late link limited to 15 rounds again
RX="$RTL/link/sample_link_rx.v $RTL/link/link_gearbox.v $RTL/link/lane_centre.v $RTL/link/prbs7_check.v $RTL/link/syndrome_word.v $RTL/common/secded_dec.v"
grep -q "stall       <= (late != 6'd0) && (late_rounds != 5'd31);" "$RTL/link/sample_aligner.v" || { echo "PLANT late_link_wait: line not found"; missed=$((missed + 1)); }
sed "s/stall       <= (late != 6'd0) \&\& (late_rounds != 5'd31);/stall       <= (late != 6'd0) \&\& (late_rounds < 5'd15);/" "$RTL/link/sample_aligner.v" > "$PLANT/sample_aligner_wait.v"
plant late_link_wait tb_sample_aligner "$HERE/tb_sample_aligner.sv $RX $COMMON $PLANT/sample_aligner_wait.v $RTL/link/sample_loss.v" \
    "joined within 200 ticks" +case=late_after_drop +latency=4,4,4,4,4,20

# BASE PAIRING: each line of the pairing of a base with its restart undone in turn
pair() {
    name=$1; line=$2; replacement=$3; pattern=$4; shift 4
    grep -qF "$line" "$RTL/link/sample_aligner.v" || { echo "PLANT $name: line not found"; missed=$((missed + 1)); return; }
    mkdir -p "$PLANT/$name"
    LINE="$line" REPLACEMENT="$replacement" $PYTHON -c 'import os, sys; sys.stdout.write(sys.stdin.read().replace(os.environ["LINE"], os.environ["REPLACEMENT"]))' \
        < "$RTL/link/sample_aligner.v" > "$PLANT/$name/sample_aligner.v"
    plant "$name" tb_sample_aligner "$HERE/tb_sample_aligner.sv $RX $COMMON $PLANT/$name/sample_aligner.v $RTL/link/sample_loss.v" \
        "$pattern" "$@"
}
pair unflagged_decision "((restart_waiting && (!base_held || base_passed)) || base_decided);" \
    "(restart_waiting && (!base_held || base_passed));" "tick steps counted at the first start of burst" \
    +case=unflagged_first_burst +latency=4,4,4,4,4,4 +delay=9
pair wrap_hold "restart_continues <= tick_known && !(base_open && !wrap_near);" \
    "restart_continues <= tick_known && !base_open;" "tick steps counted|not those of the set" \
    +case=close_burst_unflagged +latency=4,4,4,4,4,4
pair nearer_base "wire       pair_previous    = previous_held && previous_nearer;" \
    "wire       pair_previous    = 1'b0;" "tick steps counted|not those of the set" \
    +case=close_burst_unflagged +latency=4,4,4,4,4,4
pair correction_loss "shifted     <= continue_run && pending_valid;" "shifted     <= 1'b0;" \
    "ticks reported lost for a step" +case=off_burst_lost_ticks +latency=4,4,4,4,4,4

# FIRST BASE: the switch after power-up takes a base before any start of burst
grep -q "            if (sob_pending || sob_applied) begin" "$RTL/timing/tick_counter.v" || { echo "PLANT first_base: line not found"; missed=$((missed + 1)); }
mkdir -p "$PLANT/first_base"
sed "s/            if (sob_pending || sob_applied) begin/            if (1'b1) begin/" "$RTL/timing/tick_counter.v" > "$PLANT/first_base/tick_counter.v"
plant first_base tb_timing_unit "$HERE/tb_timing_unit.sv $(ls $RTL/timing/*.v | grep -v tick_counter.v) $PLANT/first_base/tick_counter.v $COMMON" \
    "no base change before the first start of burst"

# SPECTRA: reference bins one shift too coarse
sed 's/    b = energy >> shift;/    b = energy >> (shift + 1);/' "$HERE/tb_spectra.sv" > "$PLANT/tb_spectra.sv"
plant spectra tb_spectra "$PLANT/tb_spectra.sv $RTL/cluster/spectra.v $RTL/cluster/spectra_lane.v" "random peaks"

echo "$missed plants not caught"
[ $missed -eq 0 ]
