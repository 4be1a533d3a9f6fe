# Cluster units out of context

We synthesized every cluster unit alone with yosys `synth_ecp5` and placed
and routed the spatial finder, the neighbour transmitter and the boundary
merger with nextpnr-ecp5 `--out-of-context --freq 160`, a third above the
120.24 MHz fit clock, on seeds 1 and 2. The receiver and the spectra were
synthesized only. The board as a whole did not fit (93,997 TRELLIS_COMB of
83,640), so this round went to area first and timing second.

## Where the area went

Synthesis with `-noflatten` split each unit into its own logic and its
submodules. Before the changes:

- Receiver. The 1,584-bit history vector (12 rows of four 33-bit peaks),
  its 204-bit floor and the four unknown ranges lived in registers, aged one
  row per cycle through a 12-to-1 multiplexer of 132 bits: 1,884 LUT4, 611
  PFUMX, 305 L6MUX21 and 2,114 FF.
- Merger. Each lane kept a 132-bit copy of its row, four 16-bit window
  subtractions per peak and per range, a 48-bit subtraction and a 48-bit
  addition for the cluster tick: 2,610 LUT4 and 1,072 CCU2C outside its queues.
- Spectra. The 24 peak counters were written through one array from eight
  lanes, which yosys built as a memory with eight write ports in registers:
  2,918 LUT4 outside the lanes, against 260 LUT4 per lane.
- Finder. The onsets (136 bits) were carried along the 13-position result
  line in registers: 1,768 of its 5,063 FF.
- Transmitter. The queue of 32 entries of 71 bits sits in distributed RAM
  (72 DPR16X4), the async FIFO in 13 more. The rest is admission and output
  logic, 1,284 LUT4.

## Changes

- Receiver and merger. The receiver now passes each remote peak and each
  closed unknown range to the merger as a one-cycle event on the low bits of
  the existing `history` and `unknown` buses. Each merger lane keeps the
  peaks of its own three rows in distributed RAM (two banks, so a row is read
  in two cycles) with valid bits, floors and ageing in registers, and the
  ranges go into a ring of sixteen that every lane walks with its own read
  pointer. Ranges are never merged any more. A lane that falls sixteen
  ranges behind flags its candidates until it has passed the lost ones.
- Merger comparisons. The window bounds `t - Ws` and `t + Ws` are computed
  once per candidate, so every test is the sign of one 16-bit difference.
  The timeout deadline is stored with the candidate, and the cluster tick is
  rebuilt from bit 16 of the tick and the delayed upper bits of `now_tick`.
- Merger queue. The head is a fabric register fed by the block RAM output
  register, which is read every cycle without an enable.
- Spectra. Each lane shares one incrementer among its three counters, and a
  counter read waits for a cycle without a peak on that lane and uses the
  same selection. Spectrum reads wait while their bin is being written, and
  a count behind a clear of its bin starts from zero, which removes the
  32-bit forwarding.
- Finder. The onset line is a 16-deep distributed RAM. The window of the
  compare stage and the per-lane operand selects are registers, and the tick
  gap is found on the input a cycle ahead.
- Transmitter. The head entry, the idle watermark, the empty FIFO and the
  word written to the FIFO are registers, and the free space is saturated
  at four on three bits.
- Scalers. The merger counters (timeouts, flagged, clusters), the dropped
  peaks of the transmitter and the frames below the watermark in the
  receiver were cleared by `fit_rst`. They now keep their values.

## Results

Synthesis (yosys `stat`, one side for the transmitter, receiver and merger):

| Unit | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after | DPR16X4 before | DPR16X4 after | DP16KD |
|---|---|---|---|---|---|---|---|---|---|
| `spatial_finder` | 2,433 | 2,129 | 793 | 793 | 5,063 | 3,175 | 0 | 34 | 0 |
| `neighbour_tx` | 1,280 | 1,065 | 104 | 101 | 513 | 656 | 85 | 85 | 0 |
| `neighbour_rx` | 1,884 | 155 | 146 | 80 | 2,114 | 242 | 0 | 0 | 0 |
| `boundary_merger` | 2,645 | 1,038 | 1,132 | 736 | 1,731 | 2,545 | 0 | 128 | 8 |
| `spectra` | 5,059 | 3,525 | 342 | 340 | 3,092 | 2,220 | 0 | 0 | 48 |

Place and route at 160 MHz (TRELLIS_COMB and TRELLIS_FF from nextpnr):

| Unit | COMB before | COMB after | FF after | Fmax before (seeds 1, 2) | Fmax after, seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| `spatial_finder` | 4,397 | 4,297 | 3,175 | 156.01, 156.99 MHz | 168.72 MHz | 181.69 MHz | not run |
| `neighbour_tx` (fit_clk) | 1,966 | 1,835 | 656 | 132.49, 121.54 MHz | 172.83 MHz | 169.72 MHz | not run |
| `boundary_merger` | 5,623 | 3,704 | 2,545 | 149.88 MHz (seed 1 only) | 152.63 MHz | 162.36 MHz | 165.56 MHz |

The transmitter's `lane_clk` reached 201.37 and 212.77 MHz.

```
spatial_finder s1:  Info: Max frequency for clock 'fit_clk': 168.72 MHz (PASS at 160.00 MHz)
neighbour_tx s1:    Info: Max frequency for clock  'fit_clk': 172.83 MHz (PASS at 160.00 MHz)
boundary_merger s1: ERROR: Max frequency for clock 'fit_clk': 152.63 MHz (FAIL at 160.00 MHz)
boundary_merger s2: Info: Max frequency for clock 'fit_clk': 162.36 MHz (PASS at 160.00 MHz)
boundary_merger s3: Info: Max frequency for clock 'fit_clk': 165.56 MHz (PASS at 160.00 MHz)
```

For both sides together the receivers and mergers fall from 14,170 LUT4
and CCU2C cells (a CCU2C counted as two) to 5,650 plus 256 DPR16X4, and
their registers from 7,690 to 5,574. The spectra fall by about 1,500 LUT4 and 870 FF.

The merger decides one candidate per lane every three cycles, as before
(checked with 60 queued candidates and no neighbour), which equals the
highest rate at which a lane can deliver candidates.

## Neighbour receiver (`6962a2d`)

The neighbour receiver had not been timed alone. On `6962a2d` it forms the
entry ticks with each of the four bases that the pairing can choose and
selects among the sums. `make -C syn/cluster synth-neighbour_rx
pnr-neighbour_rx` (160 MHz, out of context, the frame FIFO outside the unit)
gives 449 LUT4, 150 CCU2C and 424 FF (823 TRELLIS_COMB):

| Seed | `fit_clk` placed | `fit_clk` routed |
|---|---|---|
| 1 | 179.12 MHz | 163.16 MHz |
| 2 | 163.00 MHz | 160.82 MHz |

Both seeds meet 160 MHz, with little to spare. The worst path of seed 2
runs from the registered frame type through the frame tick select and a
16-bit adder into `e_first` (6.22 ns, 2.15 ns of it logic).

## Unit testbenches

`make -C tests/unit spatial_finder neighbour_tx boundary_merger spectra`:

| Bench | Before | After |
|---|---|---|
| `spatial_finder` | 2803 passed | 2803 passed |
| `neighbour_tx` | 10 passed | 10 passed |
| `boundary_merger` | 13 passed, 1 failed | 14 passed |
| `spectra` | 32 passed | 32 passed |

The one failure before was four clusters of the drops-and-marks segment
flagged unknown by the RTL alone. The receiver kept four ranges and merged
every further range into the newest one, which under a mark every few
frames flagged the candidates in the gaps between marks. The ring of ranges
removes it.

## Not done or not met

- The merger meets 160 MHz on seeds 2 and 3 but not on seed 1 (152.63 MHz).
  That path runs from the held energy through the energy comparison and the
  OR of the scan into `s_lost`, 6.55 ns with 4.3 ns of routing.
- An uncorrectable frame that carried a peak at tick `T`, followed by an
  idle frame with `w = T - 1` (which the lane side repeats after a peak),
  closes the unknown range at `T - 1`. The lost peak is then covered by no
  range, and a later watermark claims it. The end-to-end run of the
  transmitter, link, receiver and merger found unflagged wrong clusters this
  way at 3 % and 10 % destroyed frames, with the old RTL as with the new.
  Closing a range opened by an uncorrectable frame at `w + 1` when an idle
  frame closes it removes them all, but the model does not do it and the
  bench then reports two extra flags, so it is not in the RTL.
- The crossing paths of the transmitter FIFO are reported by nextpnr but
  not constrained or bounded here.
- The receiver and the spectra were not placed and routed.

# Spectra out of context, block RAM output register

The spectra missed 160 MHz out of context because every lane read its words
from the block RAM output latch (4.26 ns clock to output) and added one in
the same cycle, and the eight blocks of a lane are placed up to 60 columns
apart. The runs below use `make -C syn/cluster synth-spectra pnr-spectra
SEED=<n>`, which now reads the RTL with `-DSYNTHESIS` and synthesizes with
`-nowidelut` like the top-level flow, and `nextpnr-ecp5 --out-of-context
--freq 160`. "Before" is `89dfc31`, "after" is this change on top of it.

## Cause

Lines from the log of seed 1 before the change:

```
clk-to-q  0.40  0.40 Source g_lane[3].u_lane.old_q_TRELLIS_FF_Q_1.Q
routing   1.31  1.70 Net g_lane[3].u_lane.old_q[2] (61,13) -> (46,13)
...
routing   3.35  7.37 Net g_lane[3].u_lane.write_data[11] (51,13) -> (109,22)
setup     0.18  7.55 Source g_lane[3].u_lane.memory.0.2.DIA3
```

On seed 2 the path from the block output into `old_q` and the request
decode against the words in flight came close behind.

## Fix

- `spectra_lane` instantiates its eight 4096x4 DP16KD under `SYNTHESIS`,
  because yosys does not map an output register into the block. Port A
  reads with its output register (`REGMODE_A` `OUTREG`, 0.68 ns clock to
  output), port B writes. Simulation keeps one 32-bit array with the same
  two read registers, so the benches can still preset a word.
- Every block pin is driven by a register: port A address and enables in
  stage b, the read word is copied into a fabric register in stage e, and
  the new value is written from a register in stage f. A word issued in
  cycle u is read at the end of u + 1 and written at the end of u + 5.
- A clear is now a read-before-write access of port A (`WRITEMODE_A`
  `READBEFOREWRITE`), so a peak that reads the bin after it counts from
  zero by itself. The forced zero and its comparisons are gone.
- A spectrum request waits while a word of its block row (four words) was
  issued for writing in the four cycles before it. A peak counter request
  is only a read, so it only avoids the cycle in which the counter row is
  written and may return the count before an increment in flight. With the
  full wait, a lane whose three slots all peak every nine cycles held
  counter reads off for good (a directed run timed out after 200 cycles;
  now 16 cycles at most, against 12 before the change). The check is
  registered a cycle ahead, so a request is taken at the earliest one cycle
  after it is posted. The row and not the word is compared because a read
  on one port of a row that the other port writes in the same cycle is
  treated as undefined, as by the DP16KD simulation model and the sorter
  ring.
- The three peak counters share one row, so an increment is held in the
  cycle in which the increment issued four cycles earlier is written. An
  exhaustive search over every peak pattern that the fit can produce (each
  slot at most once in nine cycles), `make -C syn/cluster counter-wait`,
  gives at most six cycles from a peak to the issue of its increment, no
  increment lost, and no increment that reads its counter before the one
  ahead of it is written. The write then lands at the end of the twelfth
  cycle after the result, within the bound of the register map. The search
  fails with the hold removed (a read of the row in the cycle it is
  written) and with a read-to-write distance of six cycles (stale reads and
  a wait of eight cycles).

A register answer now comes about three cycles later than before. The
order of a peak and a request that meet on one word is unchanged: a peak
takes the port first, and a request waits until the peak's word is
written.

## Results

| | Before | After |
|---|---|---|
| `fit_clk`, seed 1 | 132.54 MHz | 165.34 MHz |
| `fit_clk`, seed 2 | 127.18 MHz | 177.68 MHz |
| TRELLIS_COMB (nextpnr) | 1,925 | 1,819 |
| TRELLIS_FF | 873 | 1,497 |
| LUT4 (yosys `stat`) | 1,619 | 1,513 |
| CCU2C | 136 | 136 |
| DP16KD | 64 | 64 |

```
spectra s1: Info: Max frequency for clock 'fit_clk': 165.34 MHz (PASS at 160.00 MHz)
spectra s2: Info: Max frequency for clock 'fit_clk': 177.68 MHz (PASS at 160.00 MHz)
```

Both seeds now end on the request decode in `spectra` and the hazard check
of the lanes (6.04 and 5.63 ns, about 4.2 ns of it routing). No path from
or to a block is among the worst. Two earlier versions of this change gave
170.47 MHz on both seeds (with the hold described under "Not covered") and
167.87 and 179.34 MHz (before the counter read rule above).

## Checks

- `make -C tests/unit spectra`: 33 passed, 0 failed.
- `make -C syn/cluster spectra-equiv` runs `spectra_trace.sv` twice, once
  with the simulation array and once with the DP16KD blocks and their model
  (`-DSYNTHESIS`). 20,000 reads and clears under random peaks, with a
  `fit_clk` reset in the middle, must give the same answers in the same
  cycles, the block model must report no read of a row that the other port
  writes, and a run without clears must end with the same 768 bins and 24
  peak counters. It failed as it should with two data bits swapped at the
  block input (answers differ), with the request check narrowed to the
  word (1,168 collisions reported) and with the hold of the counter row
  removed (156,184 collisions reported).
- The run without clears also ended with the same 792 values on `89dfc31`
  (the trace bench compiled against the previous RTL), so the change does
  not alter what the spectra count.
- Top-level scenarios `basic`, `sorter_bin_collisions`, `windows` and
  `registers` (spectrum read-back) pass, 0 mismatches each. `make lint` and
  all 18 unit benches pass (the spectra bench again on the final RTL). `make synth pack` on the whole design gives 203
  of 208 DP16KD as before, 68,111 TRELLIS_COMB and 64,425 TRELLIS_FF.

## Not covered

- The synthesis branch of `spectra_lane` is checked by `spectra-equiv` only,
  which is outside `make test`. Lint and the top-level testbench see the
  simulation array.
- An earlier version of this change also held an increment while one of
  its own slot was in flight. The search shows that this hold never
  decides, and `spectra-equiv` gives identical traces with and without it,
  so it was removed. The top-level scenarios and the unit bench were run
  again on the final RTL.
- The run in which a lane peaks on every slot every nine cycles and the
  peak counters are read back to back was a scratch bench and is not kept.
  No kept check would notice counter reads being held off again.
