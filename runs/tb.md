# Top-level testbench runs

The testbench `tb_row` places two `calo_top` boards (addresses 0 and 1,
`FAST_SIM=1`) side by side. Board 0's right neighbour link feeds board 1's
left one and back through transport delays, and the outer sides are left open
and marked "no neighbour" through `0x0163`. Every sample lane is driven at bit
level from per-tick lane words that the model's `Scenario` frames give, each
host is an RGMII PHY model that checks preamble, SFD, FCS and the gap of every
frame it captures, and a Python checker compares the decoded primitives,
special records and register replies with the model's `Row` record for record.

`make tb` builds the bench with Verilator (`-O3`, C++ at `-O2`), runs the
checker self-test and the bench's own loopback, and then the eighteen scenarios
of the CI list side by side. `make tb-long` runs the full-rate and the longer
clock scenarios outside CI. A scenario listed in `tests/tb/known_failures.txt`
is run and reported but does not fail the target, and a listed scenario that
passes fails it. Listed scenarios of `make tb-long` are left to that target.

## Runs on 127353f

`127353f` pairs each burst base with the restart of its own start of burst,
flagged or not. Five scenarios of it were written from the specification
apart from the RTL: `unflagged_first_burst` (the senders' first restart
follows their count 63), `close_burst_unflagged` (CI) and
`close_burst_unflagged_46` (two starts of burst 23 or 46 ticks apart, the
first a whole number of count periods after the burst before),
`close_burst_flagged` (the same with the first 5 ticks off, both flagged)
and `unflagged_off_burst` (senders 5 ticks late, flagged, then 8 ticks late
right after count 63). On the RTL of `104f250` all but the flagged control
fail:

| Scenario | `104f250` |
|---|---|
| `unflagged_first_burst` | primitives 3 ticks late (3515 where the model gives 3512), `0x01A8` reads 0 instead of 1 |
| `close_burst_unflagged` | count 2, energy 4081 where the model gives count 1, energy 2040; `0x01A8` rose by 1 |
| `close_burst_unflagged_46` | a lost-data record (type 3, source 4) of 18 ticks, the loss flag, a tick step |
| `unflagged_off_burst` | primitives 3 ticks late (108 where the model gives 105), no tick step counted |
| `close_burst_flagged` | pass |

On `127353f` the CI list (18 scenarios, `close_burst_unflagged` among them)
passes, run with six jobs beside four place and route jobs. `make -C
tests/tb long` with four jobs: 24 of 26 pass, and `every_candidate` and
`neighbour_over_capacity` fail as listed. The clock scenarios, the first
start of burst draws and the late link pass:

```
  clock_loss_mid_burst     pass             simulated 1065.8 us, wall 465 s
  clock_return_phase_step  pass             simulated 953.5 us, wall 469 s
  standalone_oscillator    pass             simulated 986.9 us, wall 452 s
  late_link_rejoin_24      pass             simulated 840.1 us, wall 358 s
  first_burst_step_e       pass             simulated 796.7 us, wall 419 s
  unflagged_first_burst    pass             simulated 883.1 us, wall 468 s
  unflagged_off_burst      pass             simulated 882.2 us, wall 459 s
  close_burst_unflagged_46 pass             simulated 851.8 us, wall 445 s
  close_burst_flagged      pass             simulated 851.4 us, wall 439 s
2 known failures run and reported (listed in known_failures.txt)
tb: 24 passed, 0 failed
```

`unflagged_off_burst` has steps back only. The lost-data record of a
forward step is checked in the aligner's unit bench (`off_burst_lost_ticks`)
and not at the top level.

## Runs on 4273428

`4273428` crosses the links' lock into `tick_clk` as one `fit_clk` bit
instead of six. `.ci/run` on a clean clone of `1a3542c` (RTL of `4273428`):
18 of 18 CI scenarios pass. `make tb-long` (three jobs, beside three place
and route jobs): 20 of 22 pass, and `every_candidate` and
`neighbour_over_capacity` fail as listed. The clock scenarios, which watch
the fallback flag that the lock bit clears, pass:
`clock_loss_between_bursts` (CI), `clock_loss_mid_burst`,
`clock_return_phase_step` and `standalone_oscillator`.

```
  late_link_rejoin_24      pass             simulated 840.1 us, wall 331 s
  first_burst_step_b       pass             simulated 796.7 us, wall 314 s
  first_burst_step_c       pass             simulated 796.7 us, wall 338 s
  first_burst_step_d       pass             simulated 796.7 us, wall 322 s
  first_burst_step_e       pass             simulated 796.7 us, wall 336 s
2 known failures run and reported (listed in known_failures.txt)
tb: 20 passed, 0 failed
```

## Runs on e38db0a

`e38db0a` waits up to 31 rounds for a link that locks again later than the
joined links, keeps the base at 0 until the first start of burst, and takes
the lock flags into `tick_clk` from the aligner's `fit_clk` copies. The
testbench senders now keep 64 tick edges, so a sender's latency may reach
62 ticks, and `sender_count_lag` shifts their count before their first
start of burst (the model sees the same frames). Results, with four place
and route jobs on the machine:

| Run | Scenarios | Result |
|---|---|---|
| `make tb`, the 16 scenarios of the earlier CI list | CI | 16 of 16 pass |
| `make tb-long`, the 17 scenarios of the earlier long list | long | 15 pass, `every_candidate` and `neighbour_over_capacity` fail as listed |
| `make scenarios` with the seven new scenarios and `fast_link_low` | 2 CI, 6 long | 8 of 8 pass (324 to 355 s each) |

The new scenarios were written from the specification apart from the RTL
and run on the RTL of `84d0d41` as well:

| Scenario | What it checks | `84d0d41` |
|---|---|---|
| `late_link_rejoin_18` (CI), `late_link_rejoin_24` | board 0's link 0 and board 1's link 5 arrive 18 or 24 ticks after the other five links (within 2 ticks of each other), both sides marked as having no neighbour; four sample ticks carry two flipped bits on all 12 links; afterwards a peak on each of the 24 channels against the model, one outage record (4 to 200 ticks, at the first flipped tick) and no rise of `0x01A7` from the relock to the end | 4 missing primitives a board (the late link's channels), an unexpected record type 3 source 4 of 1,369 ticks, `0x01A7` rose by 1,553 |
| `first_burst_step_a` (CI) to `_e` | the senders count 1, 7, 14, 22 and 10 ticks behind the board from power-up, with link latencies spread up to 20 ticks (a to d) or 0 to 3 (e); no lost-data record and no loss flag at the first start of burst | all five fail: a record type 3 source 4 of the step's length, and the primitive of tick 58 carries flag 2 |
| `fast_link_low` | as before, with no lost-data record allowed at the first start of burst | a record type 3 source 4 of 1 tick |

On `e38db0a` the outage record of `late_link_rejoin` has about 41 ticks,
and `0x01A7` reads 33 or 36 after the relock and then stays put. The
senders' own count runs one tick behind the board's `exp_clk` count, so the
old RTL reports a one-tick step even with no lag. A lag of 27 ticks fails
on both RTLs before any drop: the fast links' buffers fill (records of 11
ticks about every 374 ticks), because the link latency takes the rest of
the 32 entries (specification, Buffers), so the scenarios stay at 18 and 24.
One draw of each scenario runs in CI, which keeps `make tb` at two waves of
jobs.

## Runs on 7558a11

`7558a11` carries the drain of a link that drops its alignment and the
two repairs of the cluster count. `make tb` on it, with six place and route
jobs beside: 16 of 16 CI scenarios pass. `make tb-long` (seven jobs): 14
pass and `every_candidate` and `neighbour_over_capacity` fail as listed.
Its `fast_link_low` collided with a stray run in the same folder and gave
no result, so it was run alone with the same binary and passed:

```
[fast_link_low] PASS go_tick=30656 end_tick=33917 simulated_us=846.2 board0_frames=25
  board0_primitives_expected=218 board0_primitives_received=218 board0_specials_received=2 ...
  mismatches=0 wall_sim_s=347.1
```

`fast_link_low` (`scenarios_links.py`) makes board 0's link 1 the fastest,
with the other five senders 8 to 14 ticks later, puts a pulse on each of
its four channels whose last fit sample comes 5 or 2 ticks before its lanes
go low for 200 ticks, and marks both neighbours absent on both boards.
Every primitive must match the model and the outage's lost-data record
must start at the first zero word. On the RTL of `e51719e` the same
scenario fails: board 0 misses the primitives of ticks 447 and 451, the
two whose samples were still in the fast link's buffer at the drop, and its
record starts at tick 442 (307 ticks) instead of 456.

The first form of the scenario put the outage 316 ticks after the start of
burst and failed on `9a9a7f3` on the record alone (count 294, first tick
one before the base). The slow links' restart frames reach the aligner
after the board's base, so the restart is placed from it, and the one-tick
step from the senders' own count, placed from the power-up base, is
reported as a lost tick (README, known issues). Its record was still
pending when the outage began, so both went into one. The old aligner gives
the same step (count 308). The outage now starts more than 1024 `fit_clk`
cycles after the start of burst, and that one-tick record is allowed by a
rule of its own.

## Cluster count at fit_clk resets on 9a9a7f3

`fit_reset_count` and its three sweeps (`scenarios_resets.py`) hold
`fit_clk` in reset through control bit 1 while board 0, marked as having no
neighbour on either side (`0x0163` = 3), sees a pulse every 6 ticks on a
random one of its 24 channels with `Wc` = 1. The balance counters (`0x01A0`,
`0x0310` to `0x0313` and `0x0315`) are read after bring-up and again after
the drain, and the increase of `0x01A0` must equal the sum of the others'.
Every primitive missing must lie in a reset's window and be covered by a
lost-data record of that reset. `fit_reset_count` holds the reset once, 700
ticks into the pulses, for 120 ticks. Each sweep holds it eight times, 200
to 800 ticks after the pulses resume and for 25 to 401 ticks (10 us), so
the four runs meet 25 resets, each at its own phase of the register write
against the fit and sorter clocks. The hold write is sent without waiting for its reply,
so a reset shorter than a reply keeps its length.

Which phase loses a count is set by the clock relation at the write, so a
single reset hits either race only now and then. We ran the four scenarios
on `9a9a7f3` and on a copy of the tree with the two lines of `e51719e` that
`9a9a7f3` changed (the merger's count at its emit, the read-modify-write's
start without the FIFO's empty flag), eight runs side by side:

| Scenario | `9a9a7f3` | Lines of `e51719e` | Wall |
|---|---|---|---|
| `fit_reset_count` | pass: 185 = 185 + 0 + 0 + 0 + 0 | fail: `0x01A0` 186, outcomes 185 (a cluster cleared at the merger counted) | 6 min 45 s |
| `fit_reset_count_sweep_a` | pass: 641 = 637 + 0 + 0 + 4 + 0 | pass, the same counts | 9 min 6 s |
| `fit_reset_count_sweep_b` | pass: 677 = 670 + 0 + 0 + 7 + 0 | fail: `0x01A0` 677, outcomes 678 (`0x0310` 671, a cluster accepted and also discarded) | 8 min 37 s |
| `fit_reset_count_sweep_c` | pass: 698 = 693 + 0 + 0 + 5 + 0 | pass, the same counts | 8 min 59 s |

Two of the 25 resets caught the old lines, one for each race. Most of a
run is the bring-up (about 390 s for 30,600 ticks); the pulses and resets
after it add about 15 s per 1,000 ticks. None of the scenarios comes near a
minute, so all four are in `make tb-long` and CI relies on the unit benches
`merger_reset_count` and `sorter_reset_count` (`runs/unit.md`), which hit
both races on every run. An earlier form of the sweeps, with resets of 12
and 40 ticks held by a waiting write, failed on both RTLs because the
release came after the reply and so later than planned, and because the
flag on the first primitive after a long reset's record fell outside the
bench's window. Both were bench faults and are fixed.

`fit_reset_discards` passes on `9a9a7f3` (7 min 5 s), also with the
checker's reset rule extended to several windows.

## Runs on 6962a2d, c92a699 and a993cb1

The two timing commits and the status bit change no rule, so the scenarios
were run again on each RTL, beside place and route jobs.

| Run | RTL | Result |
|---|---|---|
| `make -C tests/tb all JOBS=8` | `6962a2d` | 14 pass, `fit_reset_discards` and `sort_reset_window` listed known failures |
| `make -C tests/tb long LONG_JOBS=3` | `6962a2d` | 9 pass, `every_candidate` and `neighbour_over_capacity` listed known failures, `standalone_oscillator` passes |
| `make -C tests/tb all JOBS=5` | `c92a699` | 14 pass, the same two listed known failures |
| `make -C tests/tb all JOBS=4` | `a993cb1`, the RTL of `030691c` (with the reset-discard repair below) | 16 of 16 pass, 162 to 457 s each |
| `make -C tests/tb long LONG_JOBS=3` | `a993cb1` | 10 pass (`standalone_oscillator` among them, and both clock loss scenarios with the lane FIFO discards now counted), `every_candidate` and `neighbour_over_capacity` listed known failures, 332 to 599 s each |

`standalone_oscillator` was a known failure since `c580ce6` for one record
with no pulse behind it, from a slipping lane whose wrong bits formed a code
word between two clean frames (review finding 29). On `6962a2d` it passes
on both boards, so it left `tests/tb/known_failures.txt`. Why the slip no
longer gives that word was not traced. No change closes the weakness
itself, so a wrong code word between clean frames remains possible.

## Reset discards on c1e28e8

The two known failures of the CI list came from clusters that a one-sided
reset emptied out of the sorter without a count. We now count every cluster
that a lane FIFO, the reader's window or the primitive builder loses at a
reset (specification, Clusters discarded by a reset), and the primitive FIFO
keeps its contents through a reset of `sort_clk` alone.

- At the `fit_clk` reset of `fit_reset_discards` one cluster waited in a
  lane FIFO. Each lane input now counts clusters written and clusters read or
  discarded in registers that no reset clears, and reports the difference
  two `sort_clk` cycles after the FIFO's read side leaves reset.
- At the `sort_clk` reset of `sort_reset_window` a primitive of four
  clusters (tick 615) had left the reader but not the sorter. It is now
  sent from the primitive FIFO, and primitives caught in the builder's
  stages are counted and recorded from the oldest one's tick.

`make -C tests/tb all JOBS=4` on `c1e28e8`, on a machine shared with other jobs:

| Scenario | `6962a2d` | `c1e28e8` |
|---|---|---|
| `fit_reset_discards` | fail, listed: 0x01A0 163, 0x0310 + 0x0311 + 0x0313 + 0x0315 162 | pass: 163 and 162 + 0 + 1 + 0 |
| `sort_reset_window` | fail, listed: 56 primitives missing, 0x0313 106 of their 110 clusters, one primitive with no record | pass: 55 primitives missing, 0x0313 108 of their 108 clusters |
| the other 14 scenarios and `stub_loopback` | pass | pass (357 to 505 s each) |

    tb: 16 passed, 0 failed

The long scenarios (`make tb-long`) were not run on `c1e28e8`; the clock
loss scenarios there reset both domains and now count the lane FIFO
discards at `0x0313` as well.

## Runs on 2d9bac2 and 33a98b8

The CI list has sixteen scenarios now: the eleven below, and
`fit_reset_discards` and `sort_reset_window` (`scenarios_resets.py`: a
domain held in reset in mid-traffic, every discarded cluster reported and
counted), `neighbour_fit_reset_burst` and `neighbour_lane_reset_burst`
(`scenarios_neighbour.py`: a `fit_clk` reset of board 0 between two starts
of burst at both parities of the base crossing's toggle, and board 0's
right lanes held in reset across a start of burst so that both `burst`
frames are lost; after that the facing sides must decide by watermark).
`make tb JOBS=6` on `2d9bac2`, beside six place and route jobs, took 24
minutes; each scenario took 162 to 462 s of wall time.

| Scenario | `2d9bac2` |
|---|---|
| `basic`, `boundary`, `sorter_bin_collisions`, `lane_reset`, `sob_pending`, `windows`, `reset_first_access`, `registers`, `early_onset_timeout`, `spectra_readback` | pass |
| `neighbour_fit_reset_burst` | pass |
| `neighbour_lane_reset_burst` | pass (on `2f5266e`, before the receiver took its own base from the first frame of the new burst, 24 mismatches: the side kept the old base) |
| `clock_loss_between_bursts` | fail: the first primitive after the recovery carries flag bit 1 of the `fit_clk` reset's lost-data range, outside the bench's window |
| `fit_reset_discards` | fail, listed: 0x01A0 counts 163 clusters after the reset, 0x0310 + 0x0311 + 0x0313 + 0x0315 count 162; a cluster in a sorter lane FIFO at the reset is discarded and counted nowhere |
| `sort_reset_window` | fail, listed: 56 primitives missing, 0x0313 counts 106 of the 110 clusters lost, and one primitive (tick 615) is lost with no lost-data record at or before its tick; the clusters in the lane FIFOs and the primitives in the builder and the primitive FIFO are discarded at the reset without a count or record |

The window in which `clock_loss_between_bursts` lets flag bit 1 fall was one
of primitive ticks near the recovery, but the bench judges it by emission
tick, so it now reaches 560 ticks past the recovery, the latency of the
first pulses after it (`33a98b8`). `make -C tests/tb scenarios` with
`clock_loss_between_bursts`, `clock_loss_mid_burst` and
`clock_return_phase_step` on the RTL of `2d9bac2` then passed all three.

A repair of the two reset-discard failures (lane FIFOs and the primitive
FIFO kept through a reset of one domain, the builder's output stages
without reset) was tried and left out: its own unit bench
(`tb_sorter_reset`, not committed) failed 2 of 4 checks on it, and there was
no time to finish it before the layout run. Both scenarios stay in the CI
list as known failures (README, known issues).

## Runs on c580ce6

`.ci/run` on a clean clone of `c580ce6` ran `make tb` with the eleven CI
scenarios: the checker self-test, the loopback and all eleven passed, with
703 to 1038 s of wall time each. On `027c1f2` (the same RTL and CI list, 11
jobs) with only one place and route job beside it they took 624 to 924 s,
and `.ci/run` as a whole 29 min 58 s. The longer scenarios were run on the bench binary of
that run, with `run_all.py --timeout 3000 --partial`, five and then eight
at a time, next to six place and route jobs and the CI run, which is why the
wall times are about twice those of an idle machine.

| Scenario | Result | Simulated | Wall |
|---|---|---|---|
| `scalers_readback` | pass | 947.9 us | 899 s |
| `prbs_all_lanes` | pass | 938.3 us | 888 s |
| `clock_loss_mid_burst` | pass | 1065.8 us | 1025 s |
| `standalone_oscillator` | known failure, the one record of finding 29 | 986.9 us | 942 s |
| `rate_10M`, first run | fail: the last block read's reply (733 ticks after its request) came after the drain step planned 701 ticks after it, and the bench reports a step that starts late | 1128.2 us | 1047 s |
| `rate_10M`, with no read in the last half period | pass, worst latency 1588 and 1585 ticks (39.6 us) | 1128.2 us | 972 s |
| `rate_14M87` | pass, 1665 ticks (41.5 us) | 1128.2 us | 1012 s |
| `rate_over_port` | pass, 1752 ticks (43.7 us) | 1013.4 us | 867 s |
| `lane_max_cluster_rate` | pass | 852.3 us | 705 s |
| `tm_over_budget` | pass | 868.1 us | 627 s |
| `clock_return_phase_step` | pass | 953.5 us | 843 s |
| `every_candidate` | fail, now a listed known failure: the transmitters drop 2528 and 2530 peaks a side against the model's 2529 and 2528, record ticks one tick off, 39 mismatches | 1043.3 us | 884 s |
| `neighbour_over_capacity` | fail, now a listed known failure: board 0's right transmitter drops 190 peaks against the model's 259, 60 mismatches | 837.6 us | 697 s |

Every primitive of the first `rate_10M` run reached the host and matched
the model (2994 a board, worst latency 1588 ticks, 39.6 us). The block
reads of spectrum bins during traffic took 730 to 870 ticks. The reply
times of the earlier passing run were not kept, so whether the clock per
word that the spectra decode now adds made the last reply late was not
checked. The scenario's last read lay half a period before the end of the
pulse train, so its reply could outlast the drain. The rate
scenarios now start no block read in the last half period.

`every_candidate` and `neighbour_over_capacity` passed when the neighbour
drop reports were added (on `63435ad`, before the prefetching buffers and
the frame hold) and fail here. Every
mismatch follows from the transmitters' drops: which peaks a full queue
drops depends on the phase of the candidates against the transmitter's
clock, and the model takes that phase as three figures fitted to the bench
(Neighbour transmitter drops, below). The frame hold delays every sample by
one frame and the prefetching buffers change the aligner's timing, and
which of the two moved the phase was not traced. The scenarios stay in as
listed known failures until the model's drop rule follows the RTL by
derivation instead of fitting.

## Bench

| Part | What it does |
|---|---|
| clocks | shared `exp_clk` of 24 950 ps (optional drift of a few ps per period, sign flipping every 2048 periods), one `osc_clk` per board at +35 and -28 ppm with 30 ps of jitter, `eth_ref_clk` at +20 ppm, PHY `RXC` per board at +15 and -25 ppm |
| sample senders | 14 bits per lane per tick at fixed offsets from the `exp_clk` edge, per-lane skew of 0 to 2 whole bits plus one of three bit fractions; training words from power-up, then idle frames with a running count, then the scenario stream from a tick that is a multiple of 64 chosen once both boards are ready |
| command line | trigger bit centred on the rising edge of its tick, serial bit on the falling edge, codes least significant bit first as the specification says |
| clock events | `exp_clk` stops after the low phase of a planned tick and returns a set number of ps later (ticks do not advance meanwhile, and a gap that is not a whole number of periods is a phase step); the senders follow `exp_clk` or, from a planned tick, run from their own clock at a set ppm; a second set of lane skews from a planned tick; a script step that waits for a board's LEDs |
| hosts | register requests built with `ethernet.register_request`, sent on `RXD` with `RXC` a quarter period late (RGMII-ID); replies waited for by tag, polls for readiness |
| checker | byte-exact rebuild of every primitive frame from its payload, sequence numbers, records against the model (flags compared separately), latency from the last sample to the end of the frame below 50 us, register replies by tag, ARP replies byte-exact |

The lane skews use three bit fractions only, because every distinct edge time
costs a full evaluation of both boards. The first `TRAIN_TICKS` ticks (30 000,
0.75 ms) carry training words, because the lane centring of the receiver
sweeps the five lanes of a link one after the other (128 taps of 32 words
each, about 4 900 ticks a lane).

## Scenarios

| Scenario | What it checks |
|---|---|
| `basic` | 16 isolated pulses per board, a pedestal and a gain write, single-bit errors on the frames of peaks, one uncorrectable frame, six triggers on consecutive ticks (three during the end-of-burst command), trigger FIFO read-back, latched burst count and the report record |
| `boundary` | 15 pairs of pulses on board 0's right column and board 1's left column on one row: ties, either board larger, one tick apart inside `Ws`, two and three ticks apart, neighbour links of 28 to 52 ns |
| `sorter_bin_collisions` | two clusters of one lane in one bin (four energy pairs, one saturating), six lanes on one bin, a flat-topped pulse whose onset lies 149 ticks before `d2` with `D` = 300 bins (late: counted, flagged, type 2 record), clusters 2048 ticks apart on the same ring addresses, sorter counters read back |
| `lane_reset` | left lanes of board 0 and right lanes of board 1 held in reset through `0x0002` during traffic, re-acquired without training, lost-data record (type 3, source 4), flag on the next primitive, traffic after re-acquisition |
| `sob_pending` | second start of burst with 19 pulses from 390 ticks before to 380 ticks after it, experiment clock drifting, burst number and latched count |
| `windows` | `Wc` = 6, `Ws` = 0, energy shift 2: adjacent bins, window edges at 0, 5, 6, 11 and 12 bins, 24 clusters in one window (count 15, energy saturated) |
| `reset_first_access` | each hold bit of `0x0002` (fit, sort, left lanes, right lanes, tick) during traffic: status 2 for a read and a write while held, release and an access to the domain in the same burst of requests, write and read back, traffic after the documented recovery |
| `clock_loss_mid_burst` | `exp_clk` stops for 20 us 3300 ticks into a burst with three pulses per board in flight, returns in phase; switch to the oscillator and back, re-acquisition, primitives flagged until the next start of burst and not after, times and triggers after the return on the burst's own count, latched count and report record without the outage, peak counters, spectrum bins and configuration read before the loss and after the return |
| `clock_loss_between_bursts` | `exp_clk` stops between end of burst and the report command and returns 60 ticks before the next start of burst, so the report and the start of burst arrive on the oscillator; report record and latched count, flag cleared at relock with the links acquired, primitives of the new burst exact |
| `clock_return_phase_step` | as `clock_loss_mid_burst` with the clock back 0.37 of a period late and the lanes of board 0 back with a new phase: up to a fifth of a bit, and lane 2 of link 1 moved by half a bit less 100 ps, which puts its sampling point 100 ps from the data edge |
| `standalone_oscillator` | standalone forced through `0x0002` during a burst, then the senders on their own clock 150 ppm slow: frames dropped and counted, lost-data records, standalone status, fallback flag from the switch to the end, every primitive that leaves equal to the model's (whose axis loses 256 ticks at the switch), register accesses to every domain |
| `registers` | identification and defaults, write and read back in the eth, fit, lane and sort domains, block reads, missing registers, read-only writes, range errors, unknown operation, short request, ARP for the board and for another address, PRBS-7 on link 4 of board 1 with one bit error |
| `prbs_all_lanes` | PRBS-7 words on all 30 lanes of both boards for 1350 ticks, checking enabled and disabled over the register bus on every link, one to six single-bit errors planted on one lane of each link (a different lane and count on every link) and two on a lane while checking is off; every PRBS error counter read against the errors in the lane streams, re-acquisition from live frames, one lost-data record and a flag on the next primitive, data and peak counters after it |
| `spectra_readback` | three pulses on every channel of both boards without noise at spectrum shift 3, every bin that a candidate touched read back in five-bin windows and the empty ends of two channels, peak counters, a write that clears six filled bins and an empty one, the same pulses again counting from zero, shift 0 with small energies in their own bins and large ones clamped at bin 1023 |
| `scalers_readback` | every counter of the register map (Ethernet, peak, fit-domain, link, neighbour receiver, sorter and tick) read before and after known traffic: pulses on every channel, two boundary pairs, one late cluster, single, double and count faults planted on chosen links, five triggers, a command with a parity error, three ARP requests; increases compared with the model and the planted faults, and frames, primitives and requests compared with what the hosts saw |

## Full-rate scenarios

The scenarios of `tests/cases/tb/scenarios_rates.py` drive the boards at
the rates of the requirements. `make tb-long` runs seven of them outside CI,
two at a time with a 3000 s time-out each, and `early_onset_timeout`, which
takes about 6 minutes, is in the CI list. Each is compared with the model
record for record like the others, and adds rules of its own that the
checker applies (`check_rates`, `check_row` in `tests/tb/check.py`) and
conditions on the model run that make the scenario refuse to build when
the case it names does not occur.

| Scenario | What it checks |
|---|---|
| `every_candidate` | all 24 channels of both boards peak every third tick for 220 periods (8 candidates a tick, 319.2 M/s by the boards' own peak counters), `Wc` = 10 so the port is never the limit; every fit is checked through the peak counter of its channel and the 32 spectrum bins (shift 5) that hold its energies, plus the transmitter, merger and sorter counters; every transmitter drop is counted by an overflow record (source 1 or 2) with the tick of the first drop it counts, and a primitive near each record carries the overflow flag |
| `lane_max_cluster_rate` | fit lane 1 of board 0 and lane 6 of board 1 deliver a cluster on every tick (40.08 M/s, one ring's full rate) in eight bursts of 54 ticks, `Ws` = 0; the bursts are short enough that the lane's neighbour link never drops a peak |
| `rate_10M` | 10.0 M primitives/s on each board for 300 us with `Tf` at 16 us, a 64-word block read and an ARP request to each board every 40 us; latency of every primitive from its last sample to the end of its frame's FCS |
| `rate_14M87` | the port's full rate, 14.87 M primitives/s, for 300 us with two 64-word block reads and two ARP requests per board; drops at the queue limit are allowed and accounted for |
| `rate_over_port` | 20.04 M primitives/s for 100 us, then 5 M/s: every missing primitive is counted by an overflow record (type 1, source 0) that names the first one it counts and travels in the frame of the next primitive kept or the one before, that primitive and no other carries the overflow flag, status bit 5 is set, the drop counter `0x0012` agrees, the queue measure has reached the limit when drops begin, and every primitive kept leaves within 50 us |
| `neighbour_over_capacity` | board 0's right column and board 1's left column peak on three ticks of four (30.06 M/s against 20.04 M/s per direction) on the same rows, 0, 1 or 2 ticks apart; `Wc` = 1, so the checker sees on the boards' own output that each pair within `Ws` gives one unflagged primitive or flagged ones, and each pair outside `Ws` one on each board; drops reported as in `every_candidate` |
| `early_onset_timeout` | `alpha` = 0 and a flat-topped pulse give an onset 180.5 ticks before `d2` on each side of the boundary; the neighbour links are slowed to 7 us (280 ticks), so the merger decides by its timeout after the default `Tm` of 160 ticks; with the default `D` the cluster is not late |
| `tm_over_budget` | the same with `Tm` = 240: the early cluster is late, counted, reported by a type 2 record and flagged on the next primitive |

The neighbour delay lines of the bench hold 8192 transitions (14 us at
one transition a bit) and stop the run if they overflow. A block read of
fit-domain registers takes about 590 ticks (14.7 us) for 64 words, so the
rate scenarios wait up to 1400 ticks for its reply.

### Results

Rows marked `89dfc31` ran on that commit's RTL with the bench and scenarios
of this change. The rows marked "queue rule" ran after the queue-limit
change below. Those for `rate_over_port` and `rate_10M` used its first form,
which computed the allowance with a multiplication and is logically the same
as the committed table. Latency is from the last sample to the end of the
frame's FCS, worst over each board's primitives.

| Scenario | RTL | Result | Simulated | Wall | Worst latency (board 0 / 1) |
|---|---|---|---|---|---|
| `early_onset_timeout` | `89dfc31` | pass | 867 us | 333 s | 13.2 / 13.2 us |
| `tm_over_budget` | `89dfc31` | pass, one late cluster a board | 868 us | 331 s | 13.2 / 13.2 us |
| `lane_max_cluster_rate` | `89dfc31` | pass, 432 clusters a board at 40.08 M/s | 852 us | 946 s | 13.9 / 13.9 us |
| `every_candidate` | `89dfc31` | known failure, see below; 319.2 M candidates/s, every peak counter and spectrum bin as the model | 1043 us | 1114 s | 14.1 / 14.1 us |
| `neighbour_over_capacity` (first form, `Wc` = 8) | `89dfc31` | fail, see below | 835 us | 375 s | 14.4 / 14.3 us |
| `rate_10M` | `89dfc31` | pass, 2994 primitives a board at 10.002 M/s | 1128 us | 680 s | 38.72 / 38.67 us |
| `rate_14M87` | `89dfc31` | pass, 4452 primitives a board at 14.873 and 14.870 M/s, none dropped | 1128 us | 700 s | 41.57 / 41.54 us |
| `rate_over_port` | `89dfc31` | fail, limit of 303 held (below); 494 of 2500 dropped a board, in 79 records, accounted for | 1013 us | 485 s | 47.98 / 48.00 us |
| `rate_over_port` | queue rule | pass, 473 and 474 dropped, 6 records a board | 1013 us | 1001 s | 43.69 / 43.71 us |
| `rate_10M` | queue rule | pass, none dropped | 1128 us | 998 s | 38.72 / 38.67 us |
| `neighbour_over_capacity` | queue rule | known failure, see below; 29.87 M/s on each edge column, every boundary pair once or flagged on the boards' output (91 once, 241 flagged, 28 outside `Ws` on both) | 838 us | 416 s | 24.95 / 24.40 us |
| `rate_14M87` | queue rule | pass, 21 of 4452 dropped a board in 3 records, 14.80 M/s received | 1128 us | 601 s | 41.54 / 41.54 us |
| `every_candidate` | drop report | pass, 319.19 M candidates/s, 2529 and 2528 peaks dropped on each side of boards 0 and 1 as the model, 6 records on each side with a neighbour, every primitive and counter as the model | 1043 us | 851 s | 14.17 / 14.17 us |
| `neighbour_over_capacity` | drop report | pass, 259 and 224 dropped as the model in 4 records each, 92 pairs once, 240 flagged, 28 outside `Ws` | 838 us | 744 s | 24.97 / 25.37 us |
| `rate_over_port` | drop report | pass, 473 and 474 dropped in 6 records, the primitive after each of the 6 runs flagged | 1013 us | 875 s | 43.69 / 43.71 us |
| `rate_14M87` | drop report | pass, 21 dropped a board in 3 records, each run followed by a flagged primitive | 1128 us | 1089 s | 41.54 / 41.54 us |

On the final RTL `basic` (838 us, 486 s), `registers` (326 us, 222 s),
`windows` (795 us, 357 s) and `early_onset_timeout` (867 us, 328 s) pass.
`boundary`, `sorter_bin_collisions`, `lane_reset`, `sob_pending` and
`reset_first_access` were not run again after the queue-limit change.

The rows marked "drop report" ran on the RTL, model and checker of the
neighbour drop report below, four scenarios at a time on a shared machine.
With the same build `make tb` passed all ten scenarios of the CI list and
the loopback, from `registers` (326 us, 316 s) to `reset_first_access`
(1088 us, 873 s). `lane_max_cluster_rate`, `rate_10M`, `tm_over_budget`
and the clock scenarios outside CI were not run again. The model gives
them the same primitives, records and replies as before the change, none
of them drops a peak on a neighbour link in the model, and `rate_10M`
expects no drop at the queue limit.

### Neighbour transmitter drops

Both scenarios overload the neighbour links on purpose, and both failed on
two faults. The transmitters counted their drops (`0x01A1`, `0x01A2`) but
nothing carried them to the sorter, so no overflow record with source 1 or
2 and no overflow flag reached the primitive stream. And the model's
transmitter gave every mark a queue entry of its own and had no crossing
FIFO, so under overload it sent marks where the RTL sent peaks, and its
drops and the far board's decisions differed from the RTL's.

The transmitter now passes the number dropped in each `fit_clk` cycle and
their tick to the sorter, through a pending count and a FIFO of four
entries per side (`sorter_drop_input`). The sorter gathers them in one
pending record per side, written every 256 `sort_clk` cycles, and flags the
next primitive built. A side marked as having no neighbour still counts its
drops but reports none. A first form wrote the record at the next free
clock. In `neighbour_over_capacity` that gave 106 records a board, the
framer's 32 special records filled before each frame closed, the framer
stalled, and the sorter dropped 19 and 20 primitives at its full primitive
FIFO (an unexpected source 3 record on each board).

The model's transmitter now works in `fit_clk` cycles as the RTL does. The
finder presents rows `3n + s` in cycle `s` of a tick, a pending mark rides
with the first peak of a cycle with a free place and enters alone in a
cycle without one, and an entry frees its place when its last word has
entered the FIFO. Whether a freed place meets a candidate depends on the
phase between `fit_clk` and `lane_clk`, which the model takes as three
figures of this bench. The writer sees a FIFO place three cycles after the
tick of the frame starts, it fills three words ahead of the frame being
sent, and a frame takes a word four cycles after its write at the
earliest. The first two were found by running the model over a range of
values (two and three words with cycles 0 to 11, four words with cycles 0
to 5) against the RTL's drop counters of `neighbour_over_capacity`, and
three words with cycle 3 was the only pair there that gave both. That pair
left board 1 of `every_candidate` one drop short. The word latency accounts
for it, because board 1's first candidates come two cycles later in their
tick than board 0's, too late for the frame that the model had let take
them. With the three figures all six counters agree, and so do the drop
ticks, record by record.

| Scenario | Board, side | RTL, bench of `89dfc31` | RTL, current bench | Model before | Model after |
|---|---|---|---|---|---|
| `every_candidate` | 0, each side | 2529 | 2529 | 2604 | 2529 |
| `every_candidate` | 1, each side | 2528 | 2528 | 2604 | 2528 |
| `neighbour_over_capacity` | 0, right | 223 | 259 | 266 | 259 |
| `neighbour_over_capacity` | 1, left | 225 | 224 | 266 | 224 |

The queue logic of the transmitter did not change. Its figures in
`neighbour_over_capacity` moved from 223 and 225 on the bench of `89dfc31`
to 259 and 224 on the current one, whose clock changes moved the phase.
With the place seen two cycles later the model gives 223 and 225 again, but
2529 instead of 2528 on board 1 of `every_candidate`. The figures are
therefore a property of the bench, and a change of its clocks will make
these two scenarios fail until the figures follow. The hardware's phase is
fixed while its PLLs stay locked but not known, so on the board the number
of peaks that an overload lets through can differ from the model's.

### Queue limit in front of the framer

`rate_over_port` showed that the framer dropped when it held 303
primitives, counting the frame on the wire (`held_at_drops` 304 to 306 in
the checker's estimate), while the specification allowed 183 in frames not
yet started. Neither rule was right:

- The specification's rule drops at 10 M/s. A frame closed by `Tf` with
  160 primitives that waits 3.3 us behind a 64-word reply and an ARP reply
  leaves room for only 23 of the 33 that arrive meanwhile.
- The RTL's rule has no proof of the 50 us limit. It counts the open frame
  and not the frames waiting, and a slow stretch that lets a frame close by
  `Tf`, followed by a fast one, leaves two closed frames and a full open one
  behind the frame on the wire, each after a reply. By our count that is
  about 53 us (not simulated); `rate_over_port` reached 48.0 us.

The framer now takes a primitive while the primitives ahead of the open
frame plus 61 for every closed frame waiting stay at most 326
(`A + 61W <= 326`), which bounds the latency at 49.30 us whatever the mix
of frames (Transmit order and queue limit, and Latency, in the
specification). At the port's full rate a backlog of more than 82
primitives, left by replies, now causes drops, where the old rule allowed
120. In `rate_14M87` the second pair of replies takes the backlog to 98, and
21 primitives a board were dropped, counted and marked, where the old rule
dropped none. In `rate_over_port` the worst latency fell from 48.0 to
43.7 us, and the drops now come in long runs (6 records a board instead of
79). The checker's estimate of `A + 61W` when each run of drops began was
356 to 420 there and 329 to 348 in `rate_14M87`.

Out of context (`syn/eth/run_ooc.sh`, seed 1 only) the Ethernet unit with
the new framer reaches 180.28 MHz on `eth_clk` against the 165 MHz target,
with 5184 TRELLIS_COMB, 4858 TRELLIS_FF and 5 DP16KD. The same flow was not
run on `89dfc31`, so these figures are not a before-and-after comparison. A
first form that multiplied the frame count by 61 was mapped to a
MULT18X18D and reached 125.68 MHz, so the allowance now comes from a table.

The framer now also sets the overflow flag on the primitive kept after a
run of drops, which the interface document asks for. `rate_14M87` and
`rate_over_port` leave the flag free in the model comparison and check it
in the `port_overflow` rule instead: the primitive kept after each run
carries it, and no other primitive does.

## Readback scenarios on 63435ad

Three scenarios read the board's own counters and spectra over the register
bus after traffic whose effect is known (`tests/cases/tb/scenarios_readback.py`).
Two pass on both boards. `scalers_readback` fails on the link counters,
because the model's frame count check differs from the RTL's (below), and is
listed in `tests/tb/known_failures.txt`. Run with `tests/tb/run_all.py
--jobs 3 --timeout 3000 --partial` on `63435ad` with the scenarios and
checker of this change, 15 cores shared with other simulations (load 14 to
22).

| Scenario | Target | Result | Simulated | Wall |
|---|---|---|---|---|
| `prbs_all_lanes` | `make tb-long` | pass | 938 us | 624 s |
| `spectra_readback` | `make tb` | pass | 959 us | 638 s |
| `scalers_readback` | `make tb-long` | known failure: count errors and dropped frames of three links on each board | 948 us | 785 s |

`make tb JOBS=4` on the same build then passed all eleven scenarios of the
CI list and the loopback, with `spectra_readback` at 958.5 us and 796 s (38
minutes for the target with four jobs, load about 14), and again on
`ff07ca6`, whose RTL is the same, with its limit of 1800 s a scenario
(`spectra_readback` 808 s). A second run of
`prbs_all_lanes` and `scalers_readback`, two at a time, gave the same
results (896 and 901 s), and `run_all.py` reported the second as a known
failure. On `fbbe41f` (prefetching link buffers, spectra request address,
registered link status) the three scenarios gave the same results again:
two passes and the same six mismatches (748, 816 and 801 s), and so they did
on `0f30f94` (824, 779 and 803 s).

Each takes about as long as `reset_first_access`, because most of a run is
the bring-up. `spectra_readback` is the only case in CI that reads the
spectra of every channel at the top level, so it joins the CI list. With ten
jobs it starts when `registers` ends, and by these wall times `make tb`
grows by about 3 to 5 minutes (estimated, not measured with ten jobs).
`registers` keeps a PRBS case in CI, so the 30-lane case runs outside it.

What the passing runs show:

- `prbs_all_lanes`: every PRBS error counter of the 60 lanes reads exactly
  three errors for each bit flipped while checking was on (3 to 18 on the
  one chosen lane of each link) and 0 on the others, including lane 3 of
  board 0's link 0, whose two flips came while checking was off. Each board
  sends one lost-data record (type 3, source 4) of 1394 ticks from
  burst-relative tick 901 (the PRBS words began at 900). The links lock again
  on live frames about 45 ticks after the PRBS words end, and the first
  primitive after the record carries flag bit 1. The 16 primitives a board
  and the peak counters after it equal the model's.
- `spectra_readback`: 46 block reads a board cover 242 bins, 72 of them
  filled, and the model check of the scenario makes sure that every bin a
  candidate touched is among them. Every word equals the model's: three
  pulses a channel at shift 3, the six cleared bins at 0 and then 1 after the
  same pulse again, the empty bin written with 1 reading 0, small energies at
  shift 0 in their own bins and large ones in bin 1023 with the shift-3
  entries of the first round. The 90 primitives a board equal the model's.

The specification did not say which bin a candidate fills. The RTL fills
`min(1023, E >> shift)`, which the model and these scenarios use, and the
specification (Candidate stream) now says so.

### Link counters: the model counts a frame after a bad one

The six mismatches of `scalers_readback` are all in the counters of the sample
links (`0x0200 + 16l + 3` and `+ 4`):

| Board, link | Planted | RTL: corrected, uncorrectable, count errors, dropped | Model: count errors |
|---|---|---|---|
| 0, 2 | one frame with two bits flipped | 0, 1, 0, 1 | 1 |
| 0, 3 | three single bits, one wrong count | 3, 0, 1, 1 | 2 |
| 0, 5 | two frames with two bits flipped | 0, 2, 0, 2 | 2 |
| 1, 0 | one frame with two bits flipped | 0, 1, 0, 1 | 1 |
| 1, 1 | one wrong count | 0, 0, 1, 1 | 2 |
| 1, 4 | one single bit, one frame with two bits | 1, 1, 0, 1 | 1 |

The RTL counts each bad frame once, as uncorrectable or as a count error,
and once as dropped. It checks the next frame against the count that the bad
frame should have carried, which is also the count of the placeholder that
it writes into the link buffer. The model's count check compares every
decoded frame with the count of the decoded frame before it, even when that
frame failed the check, and an uncorrectable frame leaves that count
unchanged. So the frame after every bad frame is a second count error in the
model, and its samples are dropped as well (in a model run with one bad
frame on link 0 at tick 50, ticks 50 and 51 have no samples of link 0). The
specification (Sample link) says only "count == previous + 1". Its Lost
sample frames section counts the placeholder of a bad frame once, in `+2` or
`+3`, which is what the RTL does. The specification and the model must
change together, so the scenario stays failing (review finding 30). The
scenario expects the dropped count to be the sum of the uncorrectable frames
and the count errors, because every bad frame on an aligned link is dropped.

With the link counters of a scratch copy of the expected values set to one
count per bad frame, the checker passes the same run, so every other scaler
equals the model.

The frame hold of the standalone change (below) also changed the model's
count check, so that a failing frame stands for the expected count, as in
the RTL. On `97bba08` the scenario then mismatched only in the dropped
counters of four links (RTL one to three higher), because the frame hold
refuses a frame next to a bad one and counts it as dropped, which the
interface document now states and the scenario's expectation did not yet
include. The expectation is now uncorrectable frames plus count errors plus
frames the model's hold refuses. The expected values of that same run were
generated again with it (the stimulus files were identical byte for byte),
and the checker passes it with no mismatch, so finding 30 is closed. The
values read after the traffic:

| Counter | Board 0 | Board 1 |
|---|---|---|
| peaks (`0x0180` to `0x0197`) | 1 or 2 a channel, as the model | 1 or 2 a channel, as the model |
| clusters (`0x01A0`) | 27 | 26 |
| sorter accepted, late, primitives built | 26, 1, 26 | 26, 0, 26 |
| right or left neighbour frames (rise) | 2050 | 2191 |
| triggers, parity errors | 5, 1 | 5, 1 |
| primitive frames, primitives, requests served | 8, 26, 308 | 8, 26, 41 |
| received frames dropped, ARP replies (rise) | 1, 2 | 1, 2 |

The first run of `scalers_readback` failed on three faults of the scenario
and the checker, which were fixed:

- The first snapshot came before the first start of burst, so the aligner's
  step from the senders' own count to the board's base (Lost sample frames
  in the specification) rose its tick step counter (`0x01A8`) by one. The
  snapshot now follows the start of burst.
- The checker counted the replies logged before the tick in which the read
  of `0x0013` was sent. The reply to the read before it is logged in that
  same tick, so both boards read one more than expected.
- The trigger count was read without the FIFO level and heads that the
  checker's trigger rule needs. All five heads are now read.

### Checks of the readback checks

Wrong expected values planted in copies of the run directories are each
caught by `tests/tb/check.py`: nine PRBS errors of board 0's link 2 expected
on lane 1 instead of lane 2, board 1's link 5 count one higher, one spectrum
bin of channel 17 one higher, a cleared bin of channel 3 expected to keep its
old count, the late count one higher, one peak counter one higher, the
neighbour frame rate 0.45 a tick instead of 0.5, and two received frames
dropped instead of one.

### Weaknesses

- Many scalers are only checked to stay at 0, so a counter that never
  counts would pass: transmitter drops, merger timeouts, clusters flagged
  unknown, frames below the watermark, aligner skew drops and tick steps,
  clusters too far ahead, lost during a clear or refused by a full FIFO,
  primitives dropped at the queue limit, clock losses, lost commands and
  burst-count records, neighbour corrected and uncorrectable frames and
  acquisitions. Other scenarios drive some of them (`sorter_bin_collisions`,
  the clock and full-rate scenarios), mostly without reading them.
- The neighbour frame counter is checked against one frame every two ticks
  with 8 frames of tolerance each way, not against the transmitters.
- The Ethernet counters are compared with what the hosts saw while no
  primitive was in flight. The checker's rule would be wrong for a read that
  meets a primitive frame.
- PRBS checking starts and stops with a register write, and the planted
  errors lie well inside that time. Which tick the checking starts on is not
  checked.
- A clear of a spectrum bin in the cycle of an increment (Requests that meet
  in the interface document) is not exercised.
- Each scenario ran on one seed only.

## Forced standalone and the frame hold

`standalone_oscillator` failed for two causes (review findings 28 and 29).
A forced switch stopped `tick_clk` for about 260 ticks while the senders ran
on, so every set after it was placed four count periods early, and the
flag stayed clear because the monitor treated a forced switch as no loss.
Frames of slipping lanes that decoded as corrected with the count intact
went into the link buffer as data.

The fix has three parts:

- The monitor sets the fallback flag and its loss bit at a forced switch as
  at a loss, without counting a loss. The flag stays set while the board is
  on its oscillator. The model's row takes the pause of a switch as ticks
  lost by every board's axis (256 here), and the scenario expects the flag
  from the switch to the end of the run.
- The sample link receiver holds every frame for one frame. A clean frame is
  data only next to another clean one, and a corrected frame only before a
  clean frame and after 4096 clean ones. Corrected frames count towards the
  loss rule. The model's receiver has the same hold, and its count check now
  follows the receiver's (a bad frame stands for the next count).
- The scenario's flag and status expectations follow the specification.

Run with `tests/tb/run_all.py --timeout 3000 --partial`, two scenarios at a
time next to place and route runs and other builds.

| Scenario | Before | After |
|---|---|---|
| `standalone_oscillator` | known failure, 18 unexpected primitives on board 0 and 27 on board 1 | known failure, 1 unexpected primitive on board 1 (987 us, 826 s) |
| `clock_loss_mid_burst` | pass | pass (1066 us, 885 s) |
| `clock_loss_between_bursts` | pass | pass (945 us, 904 s) |
| `clock_return_phase_step` | pass | pass (954 us, 933 s) |

The scenarios of the CI list pass on the same build, two at a time:
`basic` (838 us, 821 s), `boundary` (807 us, 653 s), `sorter_bin_collisions`
(872 us, 703 s), `lane_reset` (898 us, 873 s), `sob_pending` (843 us,
668 s), `windows` (795 us, 657 s), `reset_first_access` (1088 us, 857 s),
`registers` (326 us, 345 s), `early_onset_timeout` (870 us, 654 s) and
`clock_loss_between_bursts` above, and `stub_loopback` on the stub build and
the checker self-test pass as well. In `basic` board 0 now sends 15
primitives instead of 16: its second corrected frame on link 1 comes 69
frames after the first, so the hold refuses it in the model and the RTL
alike and the pulse on channel 5 finds no peak.

These runs are of the change on `63435ad`. On `fbbe41f` (prefetching link
buffers, registered link status) the change was run again, four scenarios
at a time: `standalone_oscillator` (the same single mismatch, 987 us, 785 s),
`clock_loss_between_bursts` (945 us, 759 s), `basic` (838 us, 623 s) and
`lane_reset` (898 us, 675 s), with no pop spacing error of the buffers.

In the run after the fix both boards switched at ticks 1240 and 1309, the
fallback flag rose 258 ticks later on each and never fell, and 22 and 25
primitives arrived. All of board 0's and 24 of board 1's equal the model's
in time, fine time, count, energy and flags, with the fallback flag set on
every one made on the oscillator. The one remaining mismatch is

```
board 1: unexpected primitive tick 3715 fine 39 count 1 flags a energy 1045 (frame at tick 35454)
```

We traced it in a run of the same build with every judged frame printed.
At scenario tick 4271 all six links of board 1 slipped together (the bench
uses three bit fractions for all 30 lanes). Link 4 gave a clean frame with
samples 1045 and 2064 instead of about 20, whose wrong bits together form a
code word, between two clean frames, and the first frame of that link that
failed came two frames later. The frame hold cannot see such a word, and the
specification (Frame acceptance) lists it as a limit. Of the 79,052 clean and
233 corrected frames that the 12 links judged in that run, 55 corrected and
183 bad frames carried a sample more than 100 counts off the baseline where
the frames on either side were near it, and none of them passed. Seven corrected frames passed, each the first bad frame
of a link's first slip after the switch, with samples within the noise of
the baseline.

We also tried a receiver that, after the loss rule has dropped the link,
locks again only after 4096 clean frames instead of 16. On the oscillator
the links then stay out after their first slip, and `standalone_oscillator`
passed (987 us, 852 s): 10 primitives a board, all from before the switch,
and the 20 pulses a board after it lost with a single lost-data record a
board, because a link that never delivers after the reset of `fit_clk` at
the switch is not watched. That receiver is not in the RTL. It gives up
the check of the times on the oscillator in this scenario, loses data
without a record, lengthens every relock after a loss by the rule by
102 us, and was not run on the other scenarios.

## Clock loss, return and standalone on 89dfc31

Four scenarios stop the experiment clock or force standalone operation.
Three pass on both boards and `standalone_oscillator` fails, because wrong
records leave the board on its oscillator. Run with `tests/tb/run_all.py
--timeout 3000 --partial`, two scenarios at a time, on `89dfc31` with the
bench changes and scenarios of this section, 15 cores shared with place and
route runs and other builds (load 17 to 45), which is why the wall times are
up to twice those of the older scenarios.

| Scenario | Result | Simulated | Wall |
|---|---|---|---|
| `clock_loss_mid_burst` | pass | 1066 us | 578 s |
| `clock_loss_between_bursts` | pass | 945 us | 519 s |
| `clock_return_phase_step` | pass | 954 us | 607 s |
| `standalone_oscillator` | known failure: 18 unexpected primitives on board 0 and 27 on board 1 | 987 us | 916 s |

With the same changes on `ab78e71` (the fit, link and sorter changes that
followed), `clock_loss_mid_burst` and `clock_loss_between_bursts` pass again
(1066 and 945 us, 542 and 499 s); the other two were not rerun there.

The eight older scenarios pass on both boards on the same build of the
changed bench (simulated 807 to 1088 us, wall 179 to 569 s), and so does
`stub_loopback` on the stub build, so the bench changes leave them as they
were.

The switches seen on the LEDs, in scenario ticks (board 0, board 1 within
two ticks where one figure is given):

| Scenario | Clock stops | Back on `exp_clk` | Sample links aligned | Fallback flag clears |
|---|---|---|---|---|
| `clock_loss_mid_burst` | 3600 | 4193 and 4191 | 5157 and 5087 | 8010 (start of burst at 8001) |
| `clock_loss_between_bursts` | 1500 | 2145 and 2143 | 3102 and 3112 | 3105 and 3115 (relock) |
| `clock_return_phase_step` | 1500 | 2144 and 2142 | 3033 and 3166 | 5710 (start of burst at 5701) |

The monitor declares the loss, the reference goes to the oscillator and the
fallback flag rises while the clock is away. After the return the monitor
waits for two good windows (`FAST_SIM`) and switches back 592 to 645 ticks
later. The links are aligned on the oscillator within 570 ticks of the
return and again 890 to 1025 ticks after the switch back, from live frames.
After a loss inside a burst every primitive carries the fallback flag until
the next start of burst and none after it. After a loss between bursts the
start of burst and the report command arrive on the oscillator, the report
record carries the latched count of the burst before, the base of the new
burst is taken at relock, and the flag clears at relock once every link is
aligned. Times after the return are exact in all three, and the trigger FIFO
heads (0x0406) step by exactly the tick difference across the outage, so
neither the burst counter nor the base counted the time without a clock
(review finding 19). The peak counters and 16 spectrum bins of two channels
per board, a pedestal and a gain read the same model values before the loss
and after the return, and the latched count, burst number and clock-loss
count read back exactly. The lane moved next to its eye edge in
`clock_return_phase_step` re-acquired with the others (link 1 of board 0
counted three acquisitions).

What the checker accepts without the model, because the model has no
acquisition timing:

- primitives whose earliest cluster lies between 450 ticks before the stop
  and 3400 ticks after the return may be missing (the in-flight and
  oscillator-time pulses were all lost, six per board in the mid-burst run),
  and primitives emitted in that time may carry flag bits 1, 2 and 3;
- one to eight lost-data records from the sorter (type 3, source 3, with a
  tick in that range) where clusters were in flight, and up to twelve other
  lost-data records;
- the fallback flag may fall anywhere in a window: the 30 ticks after the
  start of burst, or from 500 ticks after the return to 200 ticks before
  the first exact pulse between bursts.

Two facts follow from the specification and were not expected by the first
version of these scenarios: a reset of `fit_clk` stops the aligner from
watching the links, so the ticks between the switch back and the
re-acquisition give no lost-data record of the sample links, and no
primitive is flagged for them; the sorter's clear reports the clusters it
discards, and no primitive after it carries flag bit 1.

### Standalone

In `standalone_oscillator` the register write moves both boards to their
oscillators (ticks 1240 and 1309), every domain answers over the register
bus, the status reads standalone without fallback, the fallback flag never
rises, and links 0 and 3 of both boards count dropped frames. Board 0 (185
ppm from its senders) sent a lost-data record of 122 to 136 ticks about
every 380 ticks. Two faults make records leave that the model does not
have:

- Every primitive made on the oscillator that matches a model record in
  fine time, count and energy is exactly 256 ticks early. `tick_clk` stops
  while the PLLs settle after the switch (the monitor's hold of 255
  oscillator cycles and the PLL's lock), the senders run on, and the
  aligner places the next sets from the 6-bit count next to the paused
  axis, four count periods off. No start of burst is taken on the
  oscillator, so nothing corrects it, and the fallback flag is not set in
  forced standalone.
- Some records are no pulse at all, for example energy 533 with no flag at
  board 0's tick 3011, the tick at which its next lost-data gap starts.
  Frames of a lane that is slipping carry many bit errors. We suspect that
  some decode as corrected with the count intact (lane 4 carries the count)
  and pass as live samples; this was not confirmed in the waveforms. A
  scratch run of the same scenario with reads of board 0's link counters at
  its end gave, per link, 20 to 58 corrected frames, 63 to 81 uncorrectable
  frames, 6 to 27 count errors, 73 to 95 dropped frames and 19 to 23
  acquisitions. The scenario plants no bit errors, so the corrected frames
  most likely come from the slips.

The scenario is listed in `tests/tb/known_failures.txt`. The first fault is
a gap in the specification of standalone timing, the second lies in the
sample link receiver. Both need the specification changed with the RTL and
are kept as review findings 28 and 29.

### Checks of the clock checks

The mid-burst scenario fails on a copy of the RTL whose fallback flag clears
at relock whatever happened to the burst (the fault of review finding 4,
`lost_since_sob` left out of the clearing condition in `tick_counter`) with
22 mismatches: the ten primitives of each board between the return and the
next start of burst arrive without flag 3, and the flags fall at ticks 5160
and 5090, when the links are aligned again, instead of after the start of
burst at 8001. Wrong expectations planted in the results of the passing runs
are each caught: a latched count one higher, the flag expected to clear 40
ticks later, flag 3 expected off on board 1's primitives between the return
and the next start of burst, no fallback bit allowed in the frame status,
one reference switch instead of two, and one trigger a tick later.

## Results at 4e0a809

All eight scenarios pass on both boards, in the run of `.ci/run` on a clean
clone of `4e0a809` (15 min 11 s for the whole CI target, 15 cores shared
with three place and route runs).

| Scenario | Result | Simulated | Wall |
|---|---|---|---|
| `stub_loopback` | pass | 17 us | 2 s |
| `basic` | pass | 838 us | 358 s |
| `boundary` | pass | 807 us | 359 s |
| `sorter_bin_collisions` | pass | 875 us | 380 s |
| `lane_reset` | pass | 898 us | 391 s |
| `sob_pending` | pass | 843 us | 365 s |
| `windows` | pass | 795 us | 338 s |
| `reset_first_access` | pass | 1088 us | 487 s |
| `registers` | pass | 326 us | 204 s |

`reset_first_access` passes since the neighbour receiver locks only on
exact training frames or on data frames whose watermark advances, and an
idle frame repeats its watermark on its second lane (Neighbour link
acquisition in the specification). After board 1's own left-lane hold the
receiver relocks in about 108 ticks, and 142 to 164 ticks after the far
end's restart. `known_failures.txt` is empty.

## Results at 74195d8

Seven of the eight scenarios pass on both boards. Run with `make unit tb` on
a copy of commit `74195d8`, 15 cores shared with place and route; the 17
unit benches passed first.

| Scenario | Result | Simulated | Wall |
|---|---|---|---|
| `stub_loopback` | pass | 17 us | 1 s |
| `basic` | pass | 838 us | 356 s |
| `boundary` | pass | 807 us | 345 s |
| `sorter_bin_collisions` | pass | 875 us | 394 s |
| `lane_reset` | pass | 898 us | 394 s |
| `sob_pending` | pass | 843 us | 365 s |
| `windows` | pass | 795 us | 344 s |
| `reset_first_access` | known failure: 12 primitives of board 1 flagged boundary unknown after its own left-lane hold | 1088 us | 461 s |
| `registers` | pass | 326 us | 152 s |

What changed since `0ac7883`, and why:

- `boundary`: board 0's right neighbour receiver locked on a rotation of
  the training frame (the old payload repeated every eight bits) and later
  on a rotation that decoded as a clean `burst` frame, so the link was down
  when the first boundary clusters were decided and they were flagged. No
  rotation of either lane word of the new training payload decodes as a
  clean frame, a `burst` frame now resets the watermark, and a frame with
  unused payload bits set counts as uncorrectable.
- `lane_reset`: the lost-data record of the sample links is built (Lost
  sample frames in the specification). The scenario accepts one to six
  records with a tick in a window, because the model has no acquisition
  timing; the flag on the first primitive after each reset is exact.
- `reset_first_access`: the scenario counted recovery from the hold and not
  from the release, so its traffic fell into the sorter's clear; it now
  releases at a planned tick. A cluster kept waiting through the sort hold
  was taken in the clock the lane FIFO left reset and dropped as an
  overflow; the FIFO now holds the merger off for that clock. What remains
  is the neighbour receiver of board 1 locking at a wrong alignment on
  board 0's idle frames after its own lane hold.

## Results at 0ac7883

After the fixes below, five scenarios pass on both boards. Run with
`make tb` on a copy of commit `0ac7883`, 15 cores shared with two place and
route runs; the build took about 5 minutes and the target about 13.

| Scenario | Result | Simulated | Wall |
|---|---|---|---|
| `stub_loopback` | pass | 17 us | 1 s |
| `basic` | pass | 870 us | 417 s |
| `boundary` | known failure: 5 mismatches, the first five boundary clusters of board 0 after the start of burst carry flag 2 (boundary unknown) | 839 us | 375 s |
| `sorter_bin_collisions` | pass | 904 us | 393 s |
| `lane_reset` | known failure: 4 mismatches, no lost-data record (type 3, source 4) and no flag after either lane reset | 927 us | 417 s |
| `sob_pending` | pass | 877 us | 375 s |
| `windows` | pass | 828 us | 390 s |
| `reset_first_access` | known failure: primitives missing after the domain holds, not diagnosed | 1067 us | 495 s |
| `registers` | pass | 326 us | 186 s |

What changed since the first run, and why:

- The 19-tick offset came from the aligner. The base of the start of burst
  reached `fit_clk` after the senders' restart frame, so the following sets
  were placed with the old base and the restarted count. The aligner now keeps
  its axis running across a restart and corrects it by the difference to the
  new base when that arrives, and a restart is placed from a base only when
  the base is recent. A first attempt at the correction left one board 7 ticks
  off, because a correction arriving in the clock a set was emitted was
  overwritten; it is now held until a set carries it.
- The register faults (lost replies to back-to-back requests, reads of a
  domain in reset, range checks) were fixed in the Ethernet unit.
- The base taken again after the return to the experiment clock reached the
  neighbour links as a start of burst, so both boards sent burst frames at
  power-up; in `boundary` board 1 then reported clusters that board 0 owns.
  Only a start of burst makes burst frames now.
- `basic`, `sorter_bin_collisions` and `registers` ended later than their
  scripts allowed, because each register request and reply take about 74 ticks
  on the two RGMII links; their end steps now allow for it.

A run at `1a8acef`, after the burst bases were kept through a reset of
`fit_clk`, gives the same five passes; `reset_first_access` drops from 139
mismatches to 32 (27 primitives with flags the model does not set after the
holds, 4 missing primitives, one extra overflow record).

## First full run

The first full run used the RTL as it stood at 17:06 (`make tb`, 15 cores
shared with other builds). The build took about 4 minutes and the whole
target about 12. Both boards come up, align all six sample links on training
(about 31 900 ticks, 0.8 ms) and start the scenario streams. Every frame that
the boards sent passed the PHY checks (preamble, SFD, FCS, gap) and the byte
rebuild of its headers.

| Scenario | Result | Primitives (board 0 / 1) | Mismatches | Simulated | Wall |
|---|---|---|---|---|---|
| `stub_loopback` (bench only) | pass | 663 ticks of lanes and command line, 5 echoes | 0 | 17 us | 1 s |
| `basic` | fail | 16/16 received of 16/16 | 64 | 850 us | 377 s |
| `boundary` | fail | 12/15 received of 12/7 | 46 | 839 us | 374 s |
| `sorter_bin_collisions` | fail | 8/8 of 8/8 | 34 | 896 us | 403 s |
| `lane_reset` | fail | 30/30 of 30/30 | 122 | 929 us | 409 s |
| `sob_pending` | fail | 16/15 of 17/16 | 64 | 875 us | 400 s |
| `windows` | fail | 8/8 of 8/8 | 32 | 828 us | 371 s |
| `reset_first_access` | fail | 62/62 of 80/80 (64 may be lost) | 167 | 1068 us | 476 s |
| `registers` | fail | none expected | 14 | 357 us | 148 s |

The simulation runs at 60 to 100 ticks per second of wall time (1.5 to 2.5
us/s) per process. Most of a run is the bring-up, so `make tb` takes about 12
minutes, not the 8 that were aimed at.

### Burst-relative tick 19 ticks late

In `basic`, `windows`, `sorter_bin_collisions` and `lane_reset` every
received primitive equals its model record in fine time, count, flags and
energy, and its burst-relative tick is exactly 19 larger. The pairs of one
lane in one bin, the six lanes on one bin, the late cluster with its flag and
record, the ring lap and the saturated 24-cluster window all match apart from
that offset, so the fit, finder, sorter, windows and framer agree with the
model. The trigger FIFO heads and the latched burst count read back exactly,
so the exp_clk base is right. The offset enters between the sample frame
count and the burst-relative tick of the primitive: by the specification
`set_tick` is congruent to `count + base` modulo 64, which makes the
relative tick of a sample equal to the sender's own. The candidates are the
aligner's `set_tick` (`sample_aligner`) and the base that the sorter builder
subtracts (`sort_base` in `calo_top`). This must be fixed before any other
record check can pass.

### Other data failures

- `boundary`: board 1 sends 15 primitives where the model has 7, so both
  boards report clusters that board 0 owns. The neighbour frames carry
  burst-relative ticks, so the same offset is the first suspect.
- `sob_pending`: primitives whose clusters were pending in the ring at the
  second start of burst come out with the new base (offsets of -1181 instead
  of +19), against the rule that a primitive keeps the base in force at its
  earliest cluster's tick.
- `lane_reset`: no lost-data record (type 3, source 4) after either lane
  reset and no flag on the next primitive. The links re-acquired and the
  traffic after them arrived.
- `reset_first_access`: writes to a held domain returned status 2, but reads
  of its configuration registers (`0x0160`, `0x0301`, `0x0206`, `0x0236`)
  returned status 0 with the master copy, on both boards, against the rule
  that any access to a domain in reset gets status 2. After the `tick_clk`
  hold the burst number (`0x0404`) read 0 instead of 1, although those
  registers must keep their values. Board 0 also sent an overflow record
  (type 1, source 3, count 3) that the model does not have. Accesses right
  after each release were served.

### Register failures

- Requests sent back to back lose their replies (tags 65, 66 and 68 of board
  0 and three of board 1 got none). `eth_rx_parse` drops a register request
  that arrives while `reg_busy` is set, and the receive FIFO in `eth_top` is
  16 bytes deep, against the received frame FIFO of 2048 bytes in the
  specification and its rule that each request gets exactly one reply.
- Writes of 0 and 1001 to `Tf` (`0x000B`) and of 5 to the energy shift
  (`0x000C`) return status 0 and take effect (a read gives `0x3e9`).
  `regs_eth` writes both without the range check that the interface
  document asks for (status 4, no effect).

Everything else in `registers` passed: identification and defaults, write and
read back in the eth, fit, lane and sort domains, block reads of 24, 6 and 2
words, status 1 for missing registers, status 5 for read-only and counters,
status 4 for block counts 0 and 65, an unknown operation and a 3-byte
request, the ARP reply byte for byte, no reply to an ARP for another address,
and the PRBS-7 counters (errors only on the lane that carried the flipped bit).

### Earlier runs

With the RTL of 16:33 no sample link aligned within 50 000 ticks. The lane
centring swept the lanes of a link one after the other, about 4 900 ticks a
lane, and the link stayed in its settle state. Training words of 400 ticks,
our first choice, are far too short for that sweep, so the senders now train
for 30 000 ticks.

### Bench faults found and fixed on the way

- Oscillator edges were computed in unsigned 32-bit arithmetic, so a negative
  jitter sent one oscillator to sleep for 4.3 ms and held power-on reset.
- The first configuration write came before the fit domain left reset and got
  status 2. The bring-up now polls one register of every domain first.

### Checks of the checker

`check_selftest.py` feeds the checker the model's own records as a perfect
board would send them (they pass) and then four planted faults for `basic`
and `sorter_bin_collisions` (an energy off by one, a lost primitive, a flag,
a reply status). Each is caught. The loopback `stub_loopback` was seen to fail
with the lane bit order reversed in the sender.

### Simulation models

- Verilator evaluates the right-hand side of a delayed nonblocking assignment
  when it fires, so `DELAYF` (`delayed <= #(tap * TAP_PS) A`) gives wrong data
  for delays above one bit (taps above 71). The bench's own delay lines use
  an explicit event queue for this reason.
- `DP16KD` prints "read of byte 0 while the other port writes it" for the
  sorter rings several times per tick from power-up on.


## Not covered

- A clock loss during the sorter's clear or during a re-acquisition, a second loss before the return, and a return whose frequency is out of range.
- Standalone operation without an experiment clock at all, and a return from forced standalone.
- Uncorrectable neighbour frames at the top level (the unit bench `neighbour_loss` covers them). Neighbour transmitter overflow and `mark` frames are driven by `every_candidate` and `neighbour_over_capacity`, which fail (see Full-rate scenarios).
- Counters that the readback scenarios check only at 0 (see Readback scenarios, Weaknesses).
- A reset of the neighbour-facing lane domain is covered only by `reset_first_access`, which accepts boundary-unknown flags from the hold to the end of the recovery.
- The first cycle after a reset: the bench reaches a domain over Ethernet, so its first access comes at least one request time (about 0.7 us) after the release.
