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
checker self-test and the bench's own loopback, and then the eight scenarios
eight at a time. A scenario listed in `tests/tb/known_failures.txt` is run
and reported but does not fail the target, and a listed scenario that passes
fails it.

## Bench

| Part | What it does |
|---|---|
| clocks | shared `exp_clk` of 24 950 ps (optional drift of a few ps per period, sign flipping every 2048 periods), one `osc_clk` per board at +35 and -28 ppm with 30 ps of jitter, `eth_ref_clk` at +20 ppm, PHY `RXC` per board at +15 and -25 ppm |
| sample senders | 14 bits per lane per tick at fixed offsets from the `exp_clk` edge, per-lane skew of 0 to 2 whole bits plus one of three bit fractions; training words from power-up, then idle frames with a running count, then the scenario stream from a tick that is a multiple of 64 chosen once both boards are ready |
| command line | trigger bit centred on the rising edge of its tick, serial bit on the falling edge, codes least significant bit first as the specification says |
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
| `registers` | identification and defaults, write and read back in the eth, fit, lane and sort domains, block reads, missing registers, read-only writes, range errors, unknown operation, short request, ARP for the board and for another address, PRBS-7 on link 4 of board 1 with one bit error |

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

- Clock loss and fallback (findings 1 and 4) and plesiochronous senders: no scenario stops `exp_clk`.
- Latency at 10 M and 14.87 M primitives/s (finding 9) and the primitive queue limit.
- Neighbour transmitter overflow and `mark` frames, uncorrectable neighbour frames.
- Spectra contents and most counters beyond the ones named above.
- A reset of the neighbour-facing lane domain is covered only by `reset_first_access`, which accepts boundary-unknown flags from the hold to the end of the recovery.
- The first cycle after a reset: the bench reaches a domain over Ethernet, so its first access comes at least one request time (about 0.7 us) after the release.
