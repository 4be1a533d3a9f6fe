# Sorter out of context

We place and route the sorter alone (`sorter`, eight lane crossings, eight rings, reader, builder and the FIFO towards `eth_clk`) with `syn/sorter/run_ooc.sh <seed> <build folder>`: `synth_ecp5`, then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --router router2`, with the clock constraints of `syn/sorter/clocks.py` (`sort_clk` 107 MHz, `fit_clk` 160 MHz, `eth_clk` 167 MHz, each a third above its clock). No allow-fail option is used, so nextpnr exits with an error while a clock misses.

The first version of the unit needed about 12,200 LUT4 against the 6,000 of the plan, and the board as a whole did not fit. The second version removes the block RAM output multiplexers, one of the two wide comparisons per lane and several long nets that spanned the device. The cluster contract, the read-modify-write rules and the clear sequence are unchanged. The development scenarios give byte-identical logs before and after.

## Changes

- **Ring in 4096x4 blocks.** Each ring is nine DP16KD in 4096x4 true-dual-port mode instead of four 1024x18 pairs. Every block holds four bits of every bin, so port A and port B take their data straight from the output registers, with no address decode and no 4:1 multiplexer of 36 bits per port. This removes about 2,400 LUT4 and 1,700 PFUMX and L6MUX21 cells, for eight more DP16KD (72 instead of 64). With 1024x18 or 2048x9 blocks a multiplexer cannot be avoided, because no block then holds all 4096 bins.
- **Port A address registered in each ring.** The reader's 12-bit address used to reach all 72 blocks from one register (10.6 ns of routing). Each ring now registers its own copy and has no register after the block outputs, so the data still arrive three clocks after the reader presents the bin. Port A reads and clears a bin one clock later than before. This only widens the distance to the writes of port B, which the late rule keeps at least 9 bins ahead of the presented bin (7 bins at the write, one physical row of a 4096x4 block being 4 bins). The largest D that cannot alias drops from 4031 to 4030, still above the reader's clamp of 4000.
- **One wide comparison per lane.** The late rule keeps its 49-bit wraparound difference against rp + 9. The far rule reuses it: a bin that is not late and lies less than 8192 bins past rp + 9 is compared with the current bin + 65 on 14 bits, and any bin further on is far. This is exact while the far limit lies less than 8192 bins past the late limit, which holds whenever clusters are accepted (D is at most 4000). The development testbench asserts it in every clock outside the clear.
- **Lane copies of the slot phase and the limits.** The shared slot register and the late and far limits reached all eight lanes across the device. Each lane now holds copies (`sorter_copy`, hierarchy kept so that synthesis does not merge them), loaded with the same next values, so every copy equals the shared register in every clock. The testbench checks this in every clock.
- **Builder.** The next special record is chosen a clock ahead from the ready flags that the records will have, so the take decision is one gate after registers, and each record keeps an empty flag instead of comparing its count with zero. The choice is the same as before in every clock.
- **Lane events.** The lowest lane with an event is encoded a clock ahead and picks its tick with one 8:1 multiplexer. Lane events come at most every second clock and the lane ticks hold for two clocks, so the marker tick is picked a clock after its event by the multiplexer that serves the late events. The testbench asserts that late events never follow markers in the next clock.
- **Lane input.** The hierarchy is kept, so the reset logic of the eight lane FIFOs is no longer merged into one net. The FIFO write enable leaves out the FIFO's own reset flag, which is already in its full flag.

We did not narrow the lane FIFO entries. The late record carries the tick of the first late cluster, so a cluster far outside the window still needs its full tick, for that and for the late and far decision. The sorter has no tick in `fit_clk`, so a coarse range check could only be made after the FIFO.

## Utilisation

Packed by nextpnr, seed 1:

| Resource | Before | After | Device |
|---|---|---|---|
| LUT4 (total) | 12,206 | 9,206 | 83,640 |
| logic LUT4 | 7,648 | 4,972 | |
| carry LUT4 | 2,536 | 2,212 | |
| LUTRAM LUT4 (RAM and RAMW) | 2,022 | 2,022 | |
| TRELLIS_COMB | 12,760 | 9,760 | 83,640 |
| DFF | 6,204 | 6,377 | 83,640 |
| DP16KD | 64 | 72 | 208 |

Per module from `synth_ecp5` with the submodule hierarchy kept, per instance. The totals differ a little from the flat netlist above.

| Module | Instances | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after | DPR16X4 | DP16KD before | DP16KD after |
|---|---|---|---|---|---|---|---|---|---|---|
| `sorter` (own logic and primitive FIFO) | 1 | 1,682 | 1,156 | 201 | 183 | 1,331 | 1,195 | 17 | 0 | 0 |
| `sorter_lane_input` | 8 | 230 | 235 | 23 | 23 | 132 | 132 | 40 | 0 | 0 |
| `sorter_rmw` | 8 | 108 | 119 | 65 | 47 | 237 | 237 | 0 | 0 | 0 |
| `sorter_copy` | 8 | | 1 | | 0 | | 64 | 0 | | 0 |
| `sorter_ring` | 8 | 296 | 1 | 0 | 0 | 44 | 14 | 0 | 8 | 9 |
| `sorter_reader` | 1 | 311 | 360 | 257 | 257 | 909 | 909 | 0 | 0 | 0 |
| `sorter_builder` (with four records) | 1 | 834 | 700 | 107 | 107 | 695 | 704 | 0 | 0 | 0 |
| total | | 7,899 | 5,064 | 1,269 | 1,107 | 6,239 | 6,384 | 337 | 64 | 72 |

The ring also lost 144 PFUMX and 72 L6MUX21 per instance. The largest part left is the eight lane FIFOs (77 bits, 32 deep, 320 DPR16X4, about 2,000 LUT4 of LUT RAM).

## Timing

Maximum frequency after routing (MHz):

| Clock | Target | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 | After, seed 3 | After, seed 4 |
|---|---|---|---|---|---|---|---|
| `sort_clk` | 107.01 | 101.10 | not routed | 105.36 | 109.21 | 111.01 | 111.33 |
| `fit_clk` | 160.00 | 115.93 | not routed | 129.85 | 130.86 | 112.99 | 114.42 |
| `eth_clk` | 167.00 | 146.03 | not routed | 202.39 | 221.53 | 219.93 | 211.60 |

"Before" is the first version with the shared FIFO that registers its full and empty flags. Its seed 2 was stopped after 15 router iterations (about 30 minutes) with 2,494 wires still overused. The placement estimate was 97.8 MHz for `sort_clk`, 108.8 MHz for `fit_clk` and 246.0 MHz for `eth_clk`. The first version's record of seed 1 with the older FIFO was 104.95, 105.75 and 206.70 MHz.

Lines from the log of seed 2 after the change:

```
Info: Max frequency for clock  'eth_clk': 221.53 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock  'fit_clk': 130.86 MHz (FAIL at 160.00 MHz)
Info: Max frequency for clock 'sort_clk': 109.21 MHz (PASS at 107.01 MHz)
```

The worst `sort_clk` path of seed 1 runs from a lane's head register through the 49-bit late comparison and the far test into its accept flag (9.49 ns, 7.4 ns of it routing, 3.8 ns on the first net). The worst `fit_clk` path is inside the shared asynchronous FIFO: the push decision fans out to the write enables of the 40 LUT RAM blocks of one lane FIFO, with 5 to 6 ns of routing. The registered full flag took the pointer arithmetic off this path but not the fanout.

## Verification

- The eight development scenarios (`build/sorter2/tb/run.sh <scenario> <seed>`) pass for seeds 1, 2 and 3. For every scenario and seed the testbench log (decisions, primitives, special records, counters) is byte-identical between the first version and this one (`compare.sh`).
- The unit benches `sorter` (598 checks) and `sorter_replay` (14 checks, the model-checking scenarios) pass.
- `verilator --lint-only -Wall -Wno-PROCASSINIT` is clean for the sorter files. The first version gave one SYNCASYNCNET warning for the dropped-word scaler, whose reset gate was redundant and is gone.
- The scenario check expected the scalers to restart at a `sort_clk` reset. Scalers are kept through the reset, so the check now counts the whole run. It fails when `count_accepted` is cleared by the reset (planted in a copy of the RTL). The new assertions were seen to fail on planted faults: a late limit 8200 bins behind the reader (far limit span 9069), lane copies of the slot phase loaded without inversion, and late events delayed by a clock while every accepted cluster also counts as a marker.
- Port A in read-before-write at 4096x4: one ring placed, routed and packed, and `ecpunpack` gives back `DP16KD.WRITEMODE_A READBEFOREWRITE` and `DATA_WIDTH_A 4`. It has not been tried on hardware.

## Open items

- `fit_clk` misses 160 MHz on every seed. The remaining path is the write enable fanout inside `async_fifo`. Narrower lane FIFO entries or a registered write stage inside the shared FIFO would shorten it. The first needs a tick in `fit_clk`, the second a change of the shared block.
- `sort_clk` passes on seeds 2, 3 and 4 and misses by 0.14 ns on seed 1. The late comparison would need a pipeline stage or a comparison against the FIFO output a clock earlier to gain more margin.
- The 4096x4 ring departs from the contract's description of the ring (1024x18 pairs, 64 DP16KD). The bin format, the port timing and the clear are as before.
- The sorter's share of the plan is still exceeded (about 9,200 LUT4 against 6,000).
- Hold was not reported separately.

# Sorter out of context, third round

`syn/sorter/sorter.ys` no longer read `async_fifo_block.v` after the lane
FIFOs moved into block RAM (`30013b3`), so `run_ooc.sh` stopped in
synthesis. It reads it again, and nextpnr now writes its detailed timing
report (`--detailed-timing-report`), so `tools/failing_endpoints.py` can
group the late endpoints. The flow is otherwise as above. "After" is this
change and "before" is `89dfc31` with the fixed script.

## Cause

On `89dfc31` seed 1 missed `sort_clk` at 96.95 MHz. Its worst path runs from
the reader's target bin through the `+ 9` carry chain and the select of the
next late limit, and then crosses the device to the eight lane copies:

```
clk-to-q  0.40  0.40 Source u_reader.target_bin_TRELLIS_FF_Q_7.Q
...
routing   5.42 10.31 Net late_limit_next[36] (36,6) -> (43,14)
```

With that path removed, the next one on the same seed was the 3-bit lane
select of the special record ticks, which drives the 8:1 multiplexers of
three 48-bit ticks and crossed the device in one net (8.43 ns of routing).

## Changes

- The reader computes the late limit a clock ahead, from the next state,
  the next target and the next pointer, into a register. The lanes load
  their copies from that register, so the copies still equal the shared
  limit in every clock, and the shared limit is that register delayed by
  one clock. The prediction assumes no reset in the next clock, so while
  `sort_rst` is held and during the sweep after it the limit can run ahead
  of rp + 9. No cluster is accepted in that time (every cluster counts as
  lost while clearing), and the start of the run loads the limit from the
  target as before.
- `read_due` is registered from the next target and pointer, which are the
  inputs of their own registers, so it equals the old comparison in every
  clock.
- The lowest lane with a late, far or lost event, and with a marker, is kept
  as a one-hot mask instead of a lane number. The tick is the OR of the
  lane ticks gated by their mask bits, so each mask bit only reaches its own
  lane's ticks. The tick is zero instead of an arbitrary lane's tick when no
  lane has an event, and no record takes it then.

## Results

Maximum frequency after routing (MHz), `run_ooc.sh` with router2:

| Clock | Target | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 | After, seed 3 | After, seed 4 |
|---|---|---|---|---|---|---|---|
| `sort_clk` | 107.01 | 96.95 | 111.97 | 107.42 | 109.37 | 108.74 | 115.83 |
| `fit_clk` | 160.00 | 143.20 | 153.28 | 157.83 | 169.35 | 153.05 | 154.25 |
| `eth_clk` | 167.00 | 233.32 | 234.36 | 278.71 | 220.46 | 232.72 | 224.92 |

Seeds 3 and 4 were not run before the change.

With only the reader change, seeds 1 and 2 gave 99.82 and 107.05 MHz on
`sort_clk` (the lane select path above on seed 1).

```
Info: Max frequency for clock  'eth_clk': 278.71 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock  'fit_clk': 157.83 MHz (FAIL at 160.00 MHz)
Info: Max frequency for clock 'sort_clk': 107.42 MHz (PASS at 107.01 MHz)
```

Area, packed by nextpnr on seed 1, and from `synth_ecp5`:

| Resource | Before | After |
|---|---|---|
| TRELLIS_COMB | 7,066 | 6,950 |
| TRELLIS_FF | 7,271 | 7,287 |
| LUT4 (yosys) | 4,198 | 4,046 |
| CCU2C (yosys) | 1,106 | 1,118 |
| PFUMX (yosys) | 326 | 135 |
| DP16KD | 96 | 96 |

The 16 new registers are the one-hot masks (24 bits instead of three 3-bit
numbers) and `read_due`.

`sort_clk` now passes on all four seeds, with 0.04 ns to spare on seed 1.
The worst paths are routing between units placed far apart: on seeds 1 and
3 from a lane's slot copy through the port B address multiplexer to its ring
(8.56 and 8.45 ns of routing), on seed 2 from the reader's `prim_valid` into
the builder (8.26 ns).

## Checks

- `make -C tests/unit sorter sorter_replay`: 599 and 14 checks pass.
- Top-level scenarios `basic`, `sorter_bin_collisions`, `windows` and
  `registers` pass on the same RTL (`run_all.py --jobs 2 --timeout 3000
  --partial`, 0 mismatches each).
- `make lint` passes, and `make synth pack` on the whole design gives 203 of
  208 DP16KD as before, 68,111 TRELLIS_COMB and 64,425 TRELLIS_FF.

## Not met

- `fit_clk` misses 160 MHz on seeds 1, 3 and 4 (157.83, 153.05 and 154.25
  MHz). The worst `fit_clk` paths lie in `sorter_lane_input` and its
  `async_fifo_block`: the FIFO's synchronized reset from the read side gates
  `clu_ready`, which gates the take and drop logic and the write of the FIFO
  (6.34 ns on seed 1, 5.40 ns of it routing). Neither file is changed here.
- The margin on `sort_clk` is a few tens of picoseconds on seed 1. Taking
  the port B address and write enable of each ring from registers loaded
  with their next values would remove the worst path of seeds 1 and 3. It
  was not tried in this round.

## Reset discards

The count of reset discards adds to each lane input two 7-bit Gray counters
and a `gray_sync`, and to the sorter an adder tree of the eight lane counts,
the builder's capture of its stages and a 48-bit tick multiplexer. The slot
phase, the read-modify-write valids and the lane events lose their
asynchronous reset. Seeds 1 and 2, synthesized from `6962a2d` and from
`c1e28e8` with `syn/sorter/sorter.ys`:

| | `6962a2d` | `c1e28e8` |
|---|---|---|
| TRELLIS_COMB | 7,622 | 8,621 |
| TRELLIS_FF | 8,030 | 8,793 |
| `sort_clk`, seeds 1 and 2 (MHz, target 107) | 105.85, 107.58 | 102.56, 97.09 |
| `fit_clk`, seeds 1 and 2 (MHz, target 160) | 127.06, 116.10 | 120.38, 120.22 |

About 1,000 LUT4 and 760 registers are added. The worst `fit_clk` path is
the same on every run, the enable of a transmitter drop input's pending tick
(7.2 ns of routing), which the change does not touch. On `sort_clk` the
worst path of seed 1 is a lane's slot copy to its port B address, as before,
and of seed 2 the builder's record selection into `select_tick` (9.0 ns of
routing from one side of the device to the other). The builder's discard
capture reads `select_tick`, `word_tick` and `prim_bin`, which may pull these
registers apart. Neither seed meets the third above `sort_clk` now; the
whole design was not placed and routed with this change.


## Start of the read-modify-write (`9a9a7f3`)

`9a9a7f3` lets a lane's read-modify-write start only while the lane FIFO
still shows the head it registered, which adds the FIFO's empty flag to the
start term. `syn/sorter/run_ooc.sh 1` on it:

```
ERROR: Max frequency for clock  'fit_clk': 126.42 MHz (FAIL at 160.00 MHz)
ERROR: Max frequency for clock 'sort_clk': 97.57 MHz (FAIL at 107.01 MHz)
```

Within the spread of the two seeds before it (97.1 and 102.6 MHz on
`sort_clk`); only one seed was run. In the whole design `sort_clk` routed
at 101.20 MHz on `7558a11` seed 2 (runs/pnr.md, ninth round).
