# Unit testbenches

Verilator 5.046 (`--binary --timing`), Python 3.13 (`/usr/bin/python3`) for the
vector generators and the bit-exact model. From the repository root:

    make unit PYTHON=/usr/bin/python3                                  # all benches
    make -C tests/unit BUILD=$(pwd)/build/unit PYTHON=/usr/bin/python3 diagnose
    make -C tests/unit BUILD=$(pwd)/build/unit PYTHON=/usr/bin/python3 plant

Every bench prints `N passed, M failed` as its last line and exits non-zero on
any failure. `run_bench.py` judges a bench by that line and its exit code
together, so a bench that does not build, crashes, times out or prints no
summary fails. The vectors are generated into `build/unit` at every run from
the model, with fixed seeds, so `tests/cases/unit` holds nothing. Most of the
time is Verilator compilation (5 to 27 s per bench). Most simulations take
under 1.5 s each, and the aligner's runs of senders restarting off the
board's about 27 s each alone. `diagnose` reruns the failing benches with one known fault
set aside, and `plant` builds every bench with a planted fault.

## Base pairing

The pairing of each burst base with the restart of its own start of burst
has unit checks of its own in `sample_aligner`, written from the
specification apart from the RTL. They were run on the RTL of `104f250`
(the test files copied into a scratch checkout), on `0bc3da4`, the first
form of the repair, and on `127353f`.

| Run | What it checks | `104f250` | `0bc3da4` | `127353f` |
|---|---|---|---|---|
| `unflagged_first_burst`, nine runs (base 0 to 120 cycles after its tick, steps of +7 and -6, three latency sets) | the senders' first restart follows their count 63: one tick step counted, every set on the board's axis from the decision point on, no lost-data record | all fail: `0 tick steps counted at the first start of burst, expected 1`, 10,248 live samples not those of the set's tick | pass | pass |
| `close_burst_unflagged` at latencies 4,4,4,4,4,4, 1,2,3,4,5,6 and 4,1,20,10,13,21 | starts of burst 23 and 46 ticks apart, the first unflagged; a first round with both flagged and the first 5 ticks after a plain wrap; no step, sets on the axis, no tick twice, no record | the unflagged rounds fail once the second base arrives after its restart frame (41 cycles and more); the widest latency set fails its control round too | the control round fails (a step of 23 while the first base arrives before its restart frame) | pass |
| `unflagged_off_burst`, three latency sets | senders restart 5 ticks off (flagged), then 3 ticks off right after count 63: one step counted each time, axis equal to base plus count | every round fails: `0 tick steps counted for a restart after a count of 63` | pass | pass |
| `off_burst_lost_ticks`, two latency sets | the same, and a forward step reports exactly the skipped ticks as lost | fails | `0 ticks reported lost for a step of 8` | pass |
| `wrap_before_burst`, three latency sets | a plain wrap 2, 5 or 10 ticks before a flagged start of burst is no restart: no step, sets on the axis, no record | pass | pass | pass |

With the control round's fault of `0bc3da4`, a restart held because a plain
wrap came just before its open base was corrected by the next start of
burst's base, which arrived first. `127353f` corrects it by whichever of the
two bases moves the axis less. The forward step without a lost-data record
was there before `0bc3da4` too, for a flagged restart corrected by a base
that arrives after it. All 36 aligner runs pass on `127353f`, 37 with the
wide close-burst run. The planted faults `unflagged_decision`, `wrap_hold`,
`nearer_base` and `correction_loss` each undo one line of the pairing, and
each is caught.

## Late link and first base

Two rules of `e38db0a` have unit checks of their own, written from the
specification apart from the RTL and run on `e38db0a` and on the RTL of
`84d0d41` (the test files copied into a scratch checkout).

| Bench, run | What it checks | `e38db0a` | `84d0d41` |
|---|---|---|---|
| `sample_aligner`, `late_after_drop` at four latency sets (one link 16, 18, 23 and 25 ticks later than the others) | every link drops at once, the late link locks again after the others; all six join within 200 ticks of the last lock, the late link's live samples reach every set, sets on the axis, `0x01A7` stops rising, no buffer fills, one lost-data record; a second round with the bad frames on the same samples | 4 pass | lag 16: `links 011111 joined within 200 ticks`, 2,372 ticks without link 5's samples, 2,452 frames dropped for skew, 2 records; lags 23 and 25 fail before the drop (500 ticks without live samples) |
| `timing_unit` | no base change and base 0 through the switch after power-up and through a return before the first start of burst; a return after a start of burst takes the base again with the offset unchanged | pass | `power-up: no base change before the first start of burst` (1 change, base -536) and the return (2 changes) fail; the return after a burst passes |
| `timing_production` | the same two checks with the production parameters | pass | both fail |

A skew of 26 ticks or more fills the fast links' buffers already at
power-up, on both RTLs, because the link latency takes the rest of the 32
entries (specification, Buffers), so the bench checks lags up to 25. A lag
of exactly 15 still joined on `84d0d41`. The old lines are planted faults
`late_link_wait` and `first_base`.

## Cluster count at resets

Two benches check the rule that every cluster counted at `0x01A0` ends in
exactly one outcome counter (specification, Clusters discarded by a reset)
where a `fit_clk` reset meets a cluster in flight. Both were run on
`9a9a7f3` and then built by hand against the two lines that `9a9a7f3`
changed, taken back from `e51719e` (`boundary_merger.v` and `sorter_rmw.v`
in a scratch folder, every other file as committed). The same two lines are
now planted faults.

| Bench | What it checks | `9a9a7f3` | Lines of `e51719e` |
|---|---|---|---|
| `merger_reset_count` | a merger without a neighbour on all four lanes: `clusters` equals the lane handshakes under random back pressure (1,203 clusters); clusters held at the output by a refusing lane input and cleared by `fit_rst` are not counted; a candidate in the first clock after the reset is counted; a reset started 0 to 23 clocks after the candidates with the lane input refusing, taking or taking at random (72 resets, 19 with a cluster waiting at the output) | 83 pass | 20 fail: every reset that met a waiting cluster counted it, 4 a reset, with no handshake |
| `sorter_reset_count` | the whole sorter with `Wc = 1` and one bin per cluster, so each accepted cluster is a primitive of its own: 192 clusters without a reset, then 24 `fit_rst` pulses, each started 0.04 to 1.96 `sort_clk` cycles after the edge that registers the lane heads, with six clusters a lane in flight; accepted, late, far, lost and refused add up to the clusters taken, accepted equals the clusters found in primitives, and no cluster is in two | 13 pass (12 of 24 resets fell between a head register and its slot, 96 lane slots) | 2 fail: 1,344 taken, 648 accepted and 792 lost, the 96 clusters of those slots counted twice |

A `sort_clk` reset is left out of the sorter bench. It clears the registered
heads at once, so it cannot open the window, and its clear counts the
clusters already in the rings a second time, which the specification allows.

## Drain of a link that drops its alignment

`9a9a7f3` keeps a link that drops its alignment joined until it has
delivered the entries its buffer held at the drop (specification, Aligned
sample set), and `7558a11` only moves the reference choice off the buffers'
empty flags. The benches below were written or brought to the new rule
from the specification, then run on `9a9a7f3` and against the aligner of
`e51719e` (the old bench wiring without the level port):

| Bench, run | What it checks | `9a9a7f3` | Aligner of `e51719e` |
|---|---|---|---|
| `sample_loss` (3 runs) | the stop of a link keeps its buffered entries, which reach their sets; a placeholder delivered after the drop is a lost tick; a link aligns again no sooner than 20 ticks after its drop; new cases of a link 8 ticks ahead (live entries, then three placeholders, buffered) and of a link 26 ticks ahead that locks again before it has drained | 214, 224 and 224 pass | 67, 69 and 69 fail: entries not delivered, records 1, 9 and 27 ticks early |
| `sample_aligner` `zero_fast_link` (2 runs) | the fastest link, 8 to 15 ticks ahead of the others (16 and 18 of its 32 entries buffered), held low for 200 ticks: every live sample before its first zero word in its set, the others whole, no step, one record starting exactly at the first zero word | 29 pass each, records of 293 ticks | 3 fail each: 13 and 15 live ticks lost, the record that many ticks early |
| `sample_aligner` `drop_far_ahead` (2 runs) | a link 24 to 25 ticks ahead drops on four bad frames and locks again 20 ticks later with 28 to 29 entries still buffered: it rejoins with no step, nothing misplaced, repeated or backwards | 43 pass each | 12 fail each, with tick steps |

The three runs of lanes held low that were listed as known failures
(`zero_one_link`, `zero_every_link`, `zero_then_burst`) pass and left the
list. A third `drop_far_ahead` run with leads of 24 to 28 ticks failed on
both RTLs already in the steady burst: from a lead of 26 the fast link's
frames wait longer than its 32-entry buffer holds, so the receiver refuses
a frame about every 34 ticks. That is outside the buffer range of the
specification (Buffers), and the run was not kept. On `7558a11` the 13
`sample_aligner` runs and the three `sample_loss` runs pass
(`make -C tests/unit sample_aligner sample_loss`), as do
`merger_reset_count` and `sorter_reset_count`. A planted fault holds the
drain off (`sample_loss_discard`, a dropped link leaves at once and its
buffer is discarded), and `tb_sample_loss` catches it; `make -C tests/unit
plant` on the tree after `706474b` catches all 34 plants.

## Timing commits

`6962a2d` and `c92a699` change the aligner, the neighbour receiver and the
crossing FIFOs' full flag without changing a rule. The affected benches
(`async_fifo`, `async_fifo_block`, `async_fifo_prefetch`, `sample_aligner`,
`neighbour_burst`, `neighbour_loss`, `neighbour_train`, `boundary_merger`,
`sample_link_rx`) gave the same results on `6962a2d` as before, and the whole
set on `c92a699` passes but the three listed `sample_aligner` runs. On
`a993cb1` (with the reset-discard repair) all 31 benches pass but the same
three. Two new simulation checks came with the timing commits, each seen to
fire on a mutated input:

| Check | Mutation | Seen |
|---|---|---|
| `neighbour_rx`: entry ticks equal the base register plus the frame ticks | the catch left out of the select of `e_first` | 7 of 9 `neighbour_burst` runs stop at the check |
| `sample_aligner`: the load-cycle flags equal their terms formed from the head registers in the compare cycle | `steady_member_pre` without the restart term | every `sample_aligner` run stops at the check |

## Reset discards

`make -C tests/unit -j4` on `f268796` (with `PYTHON=/usr/bin/python3` for
`pins`): 31 benches, every one passes except the three listed runs of
`sample_aligner`. `make -C tests/unit plant` catches every plant, the two new
ones included.

| Bench | What it checks | Broken input | Result |
|---|---|---|---|
| `sorter_lane_input` (new phase) | eight resets of either side with clusters in a FIFO that never fills: every cluster taken is read or reported as discarded, each report within ten `sort_clk` cycles of the reset's end | a pop of an empty FIFO counted as read (planted, `sorter_lane_discard`): 719 discarded for 55; the report delayed by 16 cycles: reported outside the ten cycles | 22 pass (55 of 327 clusters discarded) |
| `async_fifo_hold` (new) | the crossing FIFO bench on the `WRITE_HOLD` form: a reset of the write side alone keeps every word in order, a reset of the read side empties the FIFO | the FIFO without `WRITE_HOLD`: 3,745 of 16,429 fail (words lost at a write reset) | 16,694 pass |

The old lane input has no discard output, so the extended bench does not
build against it.

## Repairs of resets, restarts, neighbour bursts, framer and status

`make unit` on `33a98b8`: 30 benches, every one passes except three runs of
`sample_aligner`, which are listed in `tests/unit/known_failures.txt` and
reported as known failures (below). `run_bench.py` reads that list: a listed
run that fails is reported as `KNOWN FAILURE` and does not fail the target,
and a listed run that passes fails it; with `secded` listed while it passed,
`make unit` failed. Eight benches are new. Each was also run against the RTL
of `4b7a2fc`, before the repairs, with the same bench files (a copy of the
tree with that commit's `rtl/` and `sim/`):

| Bench | What it checks | On `4b7a2fc` | On `33a98b8` |
|---|---|---|---|
| `sync_pulse` | the pulse crossing through resets of either side alone, at both toggle states, in both speed directions | 135 of 300 fail (phantom and doubled pulses after a reset at toggle 1) | 300 pass |
| `neighbour_burst` (9 runs) | both receivers and mergers across starts of burst: lost `burst` frame while the link is down, 3 us down, down after the own start of burst, own start of burst late, after a short burst (600 ticks), `fit_clk` reset, corruption, idle before the first burst | 8 of 9 runs fail (decisions by timeout after the next start of burst, 3 to 7 checks each) | 9 pass |
| `neighbour_train` | transmitter and serializer after resets of the lane domain alone: 64 training frames, then idle | 3 of 15 fail (2 training frames) | 15 pass |
| `sample_aligner` (9 runs) | six receivers and the aligner from lane bits: a restart right after a count 0, one link or every link held low, every link dropping together at different latencies, close starts of burst, the status word | 9 of 9 runs fail | 6 pass, 3 known failures |
| `finder_reset` | the spatial finder reset in mid-stream: nothing presented before the reset leaves after it | 48 of 576 fail | 576 pass |
| `prim_framer` | the framer: `Tf` changed in an open frame, one record per `eth_clk` cycle at 80 M/s | 3 of 16 fail | 16 pass |
| `timing_production` | the timing unit with the production parameters (`gen_timing_params.py`): flagged at power-up, 16 good windows before the return | 3 of 9 fail | 9 pass |
| `trigger_fifo` | the trigger FIFO through the `tick_clk` register file: an empty FIFO reads 0 | 4 of 12 fail | 12 pass |

The three known failures have one cause. When a link drops its alignment,
the aligner drops the heads still in its buffer, so the good frames received
before the drop (up to the link latency) are lost. With every link held low
from a given count, the tick before the first all-zero word has no live
samples on four of six links (`zero_every_link`, `zero_then_burst`), and with
one link held low its lost-data record starts one tick early
(`zero_one_link`, burst tick 3579 against 3580 to 3589). Before the all-zero
word was made an uncorrectable frame (`2d9bac2`) these runs failed
differently: the first all-zero word passed as a live restart of zero
samples (2 to 6 such samples a case), and the lost-data record of an outage
of every link started up to 63 ticks before it. The three-tick outage of
`zero_then_burst` now expects no record, because three uncorrectable frames
are placeholders on an aligned link, which the specification counts at the
link and not as lost ticks (Lost sample frames).

## Frame hold and forced standalone

All 22 benches pass (`make unit` on `fbbe41f` with this change, 6 min next
to place and route runs, and all 21 of them on `63435ad` with it). Two
benches changed:

- `sample_link_rx` is new. `gen_sample_link_rx.py` builds 22,557 frames of
  one link: a lead-in of clean frames, then isolated and paired single-bit
  errors, double errors, wrong counts and words of a slipping lane (lanes 0
  to 3 random with the count intact) that decode as corrected, clean or
  uncorrectable, some on a trusted link and some within 4096 frames of a bad
  one. The model's receiver with its frame hold gives the expected buffer
  entries. The bench serializes the frames onto the five lanes, pops the
  prefetching buffer three clocks apart as the aligner does, and compares
  the 21,891 buffer entries that the first 21,950 frames give after the
  lock (live flag, count and samples) and the corrected and dropped
  counters. It then sends seven corrected frames in a row, which must drop
  the link and let it lock again. 9 checks pass.
- `clock_monitor` now expects the fallback flag and the loss bit at a forced
  switch, no loss counted, and the flag cleared at the return (48 checks).

Each was seen to fail on the previous RTL: `sample_link_rx` on the earlier
receiver with 10 entry mismatches (wrong corrected frames taken as data), a
dropped count of 11 against 21 and no loss on the corrected run (5 passed,
4 failed); `clock_monitor` on the earlier monitor with 2 failed checks. Two
planted faults in the new receiver were caught by `sample_link_rx`: the
trust of 4096 clean frames left out (2 failed) and a clean frame taken only
before a clean one (1 failed).

## Results at d400ba7

All 18 benches pass (`make unit` on a copy of commit `d400ba7`; the
benches of the crossing FIFOs, `timing_unit`, `regs_lane` and
`counter_bank` were run again on `ee59686` after the reset changes, with the
same counts). The checks per bench, from the last line of each log:

| Bench | Checks | Bench | Checks |
|---|---|---|---|
| `pins` | 15 | `sample_loss` (three runs) | 181, 191, 191 |
| `secded` | 16,192 | `fit_engine` | 33,602 |
| `async_fifo` | 16,464 | `sorter` | 599 |
| `async_fifo_block` | 16,464 | `sorter_replay` | 14 |
| `gray_sync` | 3,564 | `spatial_finder` | 2,803 |
| `counter_bank` | 104,275 | `neighbour_tx` | 11 |
| `regs_lane` | 4,620 | `boundary_merger` | 54 |
| `clock_monitor` | 46 | `spectra` | 33 |
| `command_decoder` | 2,611 | `timing_unit` | 26 |

`async_fifo_prefetch` (added on `fbbe41f`, 13,222 checks) runs the same
bench on the prefetching form of the block RAM FIFO that the sample link
buffers use, with the reader popping as the aligner does: three clocks
after the last pop and two clocks after the FIFO fills. The simulation check
of that spacing in the FIFO stopped the first version of the bench, whose
spacing was a clock short. With the head register loaded only on a pop, or
with the word after the head read also while the FIFO is empty, the bench
fails on its read data (1,972 and 2,208 checks failed).

`gray_sync` is new: the tick count crosses at the fit, sort and a slower
destination clock, across the counter wrap, and the value seen must never
run ahead, step back or jump by more than the source can count in one
destination clock. With the block step of the two-clock conversion removed
it fails (47 passed, 3,517 failed).

New since the first runs: `async_fifo_block` (the block-RAM crossing FIFO
under the `async_fifo` bench), `counter_bank` and `regs_lane` (the lane
counters and their register reads against the register map),
`sample_loss` (the lost sample frame record, 17 cases from the
specification, driven through the aligner), and in `boundary_merger` the
receiver's start of burst, unused payload bits, rows 12 to 15, training
after data and the watermark reset by a burst frame. The generator notes one
case where the model is behind the specification (a stale idle below the
watermark, which the model accepts); the bench follows the specification.

## Results of the first runs

The results are for the RTL as it stood at the last run; several units were
still changing.

| Bench | Unit | What it checks | Vectors | Result |
|---|---|---|---|---|
| `pins` | pin plan | the existing pytest of the pin plan | 15 tests | pass |
| `secded` | `secded_enc`, `secded_dec` (70,62) and (56,49) | against `calomodel.secded`: 64 data words each with every single-bit error, 3000 double errors, 1000 errors of 3 to 5 bits | 16,192 | pass |
| `async_fifo` | `async_fifo` | finding 5: writer at 300 and reader at 290 (depth 1024), then write side alone and read side alone in reset with traffic on; empty and full while either side is in reset; no stale entry; the first word after release; 2 x 60 random one-side and overlapping resets on depth 16 with jittered unrelated clocks | 16,547 checks | **fail (1)** |
| `clock_monitor` | `clock_monitor` | finding 1: +50 and -50 ppm with 0.6 ns and 3 ns peak-to-peak jitter, 5, 5 and 4 slips, no loss; three stops; return after 16 good windows; 2 % fast never returns, 0.8 % fast does; forced standalone | 46 checks | **fail (6)** |
| `command_decoder` | `command_decoder` | finding 8: triggers on every tick and at random during commands, start and end of burst, report, parity errors, unknown codes, back-to-back commands | 54 commands, 1269 triggers | **fail** |
| `timing_unit` | `timing_unit`, `tick_counter` | burst base after start of burst; trigger FIFO order; latched count across a clock loss before the report (finding 4); fallback flag until the next start of burst; triggers while `tick_clk` stops; start of burst on the oscillator | 26 checks | **fail (14)** |
| `fit_engine` | `fit_engine` | all 400 vectors of the fit cases plus 9600 sets of pulse trains with live drops and two resets, sets every three cycles and with bubbles, all result fields, fixed latency | 11,200 sets, 3123 peaks | pass |
| `sorter` | `sorter` | finding 2 and 7, against `calomodel.sorter`: back-to-back hits on one bin, hits on the bin being read, 2600 ticks of traffic (over a lap), windows on edges, 20 in one window, late and too-far-ahead, start of burst with clusters pending, write of `D`, energy shift, `Wc` 1 and 15 | 942 clusters, 583 primitives | pass |
| `sorter_replay` | `sorter` lane 0 | the five sorter scenarios of the model checking replayed clock-exact at the lane FIFO; every cluster in a primitive or reported; port B never writes a bin port A cleared in the last 16 clocks; counters kept through a reset | 5 scenarios, 29 clusters | **fail (4)** |
| `spatial_finder` | `spatial_finder` | against `calomodel.finder`: maxima per lane in order with tick, channel, energy and onset; ties; `Ws` 0 to 3; every edge-column candidate passed on in tick order | 5792 candidates, 2797 maxima | pass |
| `neighbour_tx` | `neighbour_tx` | six candidates per tick against one frame per two ticks, start of burst with the queue full: every peak sent is a presented candidate, every candidate not sent lies inside a mark and is counted, every drop passed on once to the sorter with its tick, peaks in tick order, nothing at or below a sent mark or watermark, marks after the peaks queued before them (the mark-order scenario of the model checking) | 455 candidates, 181 frames | pass |
| `boundary_merger` | `neighbour_rx`, `boundary_merger`, both sides | against `calomodel.merger` and `calomodel.neighbour` fed with the model transmitter's frames: ties on both sides, drops and marks, destroyed frames; the down-then-up, uncorrectable-peak and short-timeout scenarios of the model checking with the outcome their files state | 1,593 clusters, 3 scenarios | **fail (5)** |
| `spectra` | `spectra`, `spectra_lane` | increments at shifts 0, 4 and 6 for 7000 sets, saturation at 2^32 - 1, clear and increment of one bin at offsets -10 to +10 cycles, spectra and peak counters across a `fit_clk` reset | 32 checks over 3 x 1024 bins | pass |

The fit engine gives its slot 0 result 34 clocks after the clock edge that
takes the set, for every one of the 11,200 sets.

## Failures

**Crossing FIFO: no transfer in the first cycle after a reset.** Everything
finding 5 asks for holds: the reader sees empty and the writer full while
either side is in reset, no entry written before a reset is read after it
(none in 2 directed and 120 random resets), and the first word after the release is read
correctly. One check fails. Resets in the specification let the first cycle
after a reset carry a transfer, but `wr_hold` is a register set by the
combined reset, so after the write side's own reset the FIFO stays full for
one more clock and the first push is taken one cycle late. A writer that
waits on `wr_full` loses nothing; one that cannot wait would lose that word.

**Command bit order.** The specification (Command line and bursts) sends the
code least significant bit first. `command_decoder` shifts the code in most
significant bit first, so start of burst (0x01) decodes as 0x80 and is
ignored, and no burst is ever started. The benches send the contract's order.
With the order reversed (`make diagnose`, option `+msb_first`) the decoder
passes all 2611 checks, so the bit order is its only fault.

**Clock monitor settling and tolerance.** `SETTLE_WINDOWS` is 4 and
`TOLERANCE` 4, against 16 good windows and 1014 to 1034 changes in Clock loss
and fallback. The monitor returns after 4.0 to 4.75 windows (0.4 ms instead of
1.6 ms), and a clock 0.8 % fast, good by the contract, never returns. The
`good_windows` counter is 4 bits and saturates at 15, so 16 cannot be set by
the parameter alone. With `TOLERANCE` 10 and `SETTLE_WINDOWS` 15 only the
one-window shortfall and the next fault remain. The healthy-clock and stop
checks pass: no false loss in 310,000 oscillator cycles over 14 slips, and a
stop is declared 19.4 to 19.6 cycles after the last change of the divided
clock (bound 21: 16 cycles, the two-flop synchronizer, the change detector
and the output register).

**Clock monitor switching lags the selection.** `switching` is registered
from the old value of `hold`, so in the cycle where `select_osc` changes,
`switching` is still low. 7 of 9 reference switches in the bench show it. The
`tick_clk` gate opens on `!switching`, so it closes one oscillator cycle after
the reference multiplexer has moved.

**Timing unit.** With the bit order set aside (`+msb_first`), 22 of 26 checks
pass and these fail:

```
FAIL one parity error counted, unknown codes ignored
parity errors counted: 3
FAIL triggers during the switch counted
triggers counted 16 of 39
FAIL start of burst on the oscillator: base from the command-line count
burst 3 offset 28168 (burst-relative tick 40337, command-line burst tick 12169)
```

* The parity error count takes `parity_error | unknown_code`, while the
  contract ignores unknown codes and counts only parity errors.
* Events cross to `tick_clk` through a 16-entry FIFO and triggers are counted
  in `tick_clk`. While `tick_clk` is stopped for a switch, the 17th and later
  triggers are neither counted nor stored. The contract has the 1024-entry
  trigger FIFO between `exp_clk` and `tick_clk` and the count in `exp_clk`.
* `tick_counter` takes the base of a pending start of burst only while the
  crossed burst tick is below 64. A start of burst that arrives while the
  board still runs on its oscillator (accepted change 7) is therefore never
  applied, and the burst-relative tick stays off by the whole old burst.

The base, the trigger FIFO order, the latched count across a loss, the report
and the fallback flag pass. Not testable in simulation, but visible in the
code: the burst counter restarts at 0 at start of burst and crosses through
`gray_sync`, which is then not a one-step change (the specification keeps a
free-running `X` and takes `E = X - X_sob`).

**Boundary merger tie rule swapped.** `boundary_merger` lets the local
candidate win a tie on the left side (`RIGHT = 0`, `remote_wins = entry >
energy`) and lose it on the right side (`entry >= energy`). Spatial cluster
finder in the specification gives the opposite: against the lower global
column (the left neighbour) a candidate needs strictly greater energy, and
against the higher one greater or equal. With the two comparisons exchanged
in a copy (`make diagnose`) the four random segments match the model on 1,589
of 1,593 clusters, and all three scenarios give their stated outcome,
including the short-timeout one, whose cluster the RTL as it stands drops on
the tie.

The four clusters left are flagged boundary unknown by the RTL and not by the
model. All four lie in the segment with many marks, where more than four
unknown ranges are open and `neighbour_rx` merges new ranges into the newest
(seen throughout that segment), which flags more than the contract asks. We
did not confirm the link cluster by cluster. The receiver also treats the time
before its first frame after a reset as unknown, so the random segments start
their local maxima 8 ticks in. The down-then-up scenario passes on the RTL,
which flags decisions after a link drop as the model-checking notes propose;
the model as written gives that cluster unflagged, so this one expected flag
comes from the scenario file and not from the model.

**Sorter counters cleared by a reset.** `sort_rst` clears `count_accepted`
to `count_primitives`, while Resets in the specification never clear
counters. The model agrees with the RTL here (`Sorter.reset` zeroes its
counts), so model and contract differ too. The replayed scenarios themselves
pass: every cluster is in a primitive or reported, and port B never wrote a
bin that port A had just cleared. An earlier version of `spectra` cleared its
peak counters the same way; the current one keeps them and passes.

## Readings of the contract

* A command takes effect on the tick after its parity bit: that tick is burst
  tick 0 after a start of burst, and end of burst latches the burst tick of
  that tick (`q - p` for parity bits on ticks `p` and `q`).
* The spectrum bin of a peak is `min(1023, E >> shift)`. The specification
  names the shift but not the bin.
* Special records of one type and source with no primitive between them are
  one run. The sorter flushes pending records every 256 clocks, so the four
  clusters lost during one clear, 400 ticks apart, leave four records where
  the model gives one. The bench merges such runs before comparing (9 records
  merged to 6).
* The ring is empty at the bench's write of `D`, because the model drops the
  clusters already in the ring silently while the RTL reports them as lost
  (the change proposed in the model-checking notes).
* Scenario arrivals keep their distance to the guard or to the far limit and
  their slot phase, as the model-checking notes ask. Arrivals in the model's
  initial clear fall into the RTL's clear and are counted as lost.

## Planted faults

Each bench was built once more with one fault and had to fail with a matching
FAIL line (`plant_faults.sh`, copies under `build/unit/plant`, sources
untouched). All twelve were caught, and the later plant of the drop report
in `neighbour_tx` was caught too:

| Bench | Plant | Outcome |
|---|---|---|
| `secded` | expected data XOR 8 | 16,192 failed |
| `async_fifo` | each side reset alone (the fault of finding 5) | 5831 failed, stale entries read |
| `clock_monitor` | change detector forced quiet for 20 cycles at -50 ppm | false loss, 10 failed |
| `command_decoder` | expected trigger burst tick one high (`+msb_first`) | 1269 failed |
| `timing_unit` | expected latched count one high (`+msb_first`) | 7 failed instead of 4 |
| `fit_engine` | one expected result turned into a peak | 1 failed |
| `sorter` | one expected primitive one high | 1 failed |
| `sorter_replay` | port B writes suppressed for 64 clocks | lost cluster, 5 failed instead of 4 |
| `spatial_finder` | finder run with `Ws` 0 | 2796 failed |
| `neighbour_tx` | mark ranges read one tick short | 1 failed |
| `neighbour_tx` | drops passed on one tick late | 1 failed |
| `boundary_merger` | destroyed-frame scenario expected unflagged | 6 failed instead of 5 |
| `spectra` | reference bin one shift too coarse | 5 failed |

The four `sample_loss` plants of the script (512, 2047, full, wrap) had
stopped planting anything: their `sed` patterns no longer matched
`rtl/link/sample_loss.v` after its decisions were registered, so the copies
equalled the source and passed, and `make -C tests/unit plant` failed on
them. Each now follows the current RTL and first checks that its line
exists. In the run of `d03f096` every plant of the script was caught,
`async_fifo_prefetch` (the word after the head read also while the FIFO is
empty: 2,208 checks failed) among them.

## Not run

* The neighbour-link scenarios run on one receiver and merger, with the
  frames given at the receiver; the two boards, their transmitters and the
  physical link are not in the loop. The mark-order scenario is covered on
  the transmitter alone.
* Bins exactly at the guard (`rp + 8`) through the fit-side crossing: the
  crossing delay is not clock-exact, so the system bench keeps late clusters
  at or behind the reader. The clock-exact replay covers the guard distance.
* Metastability is not modelled; the Gray-code jump above is from reading
  the code.
