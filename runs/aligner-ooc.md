# Aligner out of context

We place and route the aligner with the frame buffers of six sample links
(`syn/aligner/aligner_buffers.v`: six `async_fifo_block` of 32 entries of 64
bits written on one `lane_clk`, `sample_aligner` and `sample_loss` on
`fit_clk`) with `syn/aligner/run_ooc.sh <seed> <build folder>`. It runs
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context` with the clocks of `syn/aligner/clocks.py`: `fit_clk` at
160 MHz and `lane_clk` at 187 MHz, each a third above its clock. No
allow-fail option is used. The RTL is that of `89dfc31`, unchanged.

## Results

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| `fit_clk` | 160.00 MHz | 167.31 MHz | 169.61 MHz |
| `lane_clk` | 187.02 MHz | 214.09 MHz | 225.38 MHz |

| Resource | Count |
|---|---|
| TRELLIS_COMB | 2,800 |
| TRELLIS_FF | 2,600 |
| DP16KD | 12 |

Both seeds meet the target. The worst `fit_clk` path of seed 1 is the one
named in the status, the buffer's block RAM output straight into the
aligner's head register:

```
clk-to-q  4.26  4.26 Source g_link[4].u_buffer.mem.0.1.DOB4
routing   1.71  5.98 Net link_data[314] (69,22) -> (58,9)
```

Seed 2 is limited by the head compare and the pop decision of the buffers
(5.90 ns, five LUT levels and a short carry chain). `sample_loss` is on
neither path.

## Prefetching buffers in the harness, and the pre-compare

`syn/aligner/aligner_buffers.v` built its six buffers without `PREFETCH`,
so after the receivers moved to the prefetching form the harness timed a
block RAM output into the heads that the board does not have. It now uses
`PREFETCH(1)`, as `sample_link_rx` does (`33a98b8`). On the corrected
harness, `syn/aligner/run_ooc.sh`:

| RTL | Seed | `fit_clk` (160 MHz) | `lane_clk` (187 MHz) |
|---|---|---|---|
| aligner of `df6ef67` | 1 | 168.35 MHz | 213.45 MHz |
| aligner of `90eb3c7` | 1 | 174.06 MHz | 222.57 MHz |
| aligner of `90eb3c7` | 2 | 166.06 MHz | 224.62 MHz |

The aligner of `df6ef67` on the old harness reached 144.32 MHz, limited by a
head register through the 6-bit count difference, four LUT levels and the
drop register (6.06 ns). `90eb3c7` makes the count comparisons (the 36
pairwise differences and equalities, the low five bits for the order, the
count that follows and the reference count) from the buffer heads in the
load cycle and registers them with the heads. A buffer head is a register
that changes only with a pop (decide cycle) or while the buffer is empty,
and the comparisons of a head that is registered as empty are not used, so
the registered results equal those of the registered heads; the nine
`sample_aligner` unit runs and the three `sample_loss` runs gave the same
results before and after it. On the old harness the same change
fell to 118.20 MHz, because it put the block RAM output in front of the
subtraction; on the corrected harness the difference between the two RTLs
is within the spread of seeds.

## Pop registers and load-cycle flags

`6962a2d` lets the pop registers also load the drop count and `c92a699`
registers the flag terms of the compare cycle in the load cycle (runs/pnr.md,
seventh round). `syn/aligner/run_ooc.sh` on each:

| RTL | Seed | `fit_clk` (160 MHz) | `lane_clk` (187 MHz) |
|---|---|---|---|
| `6962a2d` | 1 | 177.30 MHz | 234.47 MHz |
| `6962a2d` | 2 | 171.56 MHz | 233.21 MHz |
| `c92a699` | 1 | 166.69 MHz | 268.89 MHz |
| `c92a699` | 2 | 167.84 MHz | 233.64 MHz |

`c92a699` packs to 2,965 TRELLIS_COMB, 3,077 TRELLIS_FF and 12 DP16KD. Its
worst path on seed 1 is the reference count of the lowest joined link in the
load cycle (5.78 ns), not the compare cycle. Out of context the aligner
and its buffers sit together, so this run does not show the placement
that the whole design gives them.

## Drain of a dropped link

`9a9a7f3` keeps a link that drops its alignment joined while it delivers
its buffered entries, counted from the buffer level that each receiver now
registers for the aligner. Its first form chose the reference link from a
mask that ran through the count of entries left and a fallback, ahead of
the lowest-one carry chain, and fell well short:

```
ERROR: Max frequency for clock  'fit_clk': 127.13 MHz (FAIL at 160.00 MHz)
Info:      logic  0.18  7.75 Source u_aligner.reference_sum_LUT4_Z_1.F
Info:      setup  0.00  7.87 Source u_aligner.reference_pre_TRELLIS_FF_Q_4.DI
```

`7558a11` keeps the flag of entries left in a register and drops the
fallback, so the reference is chosen from registers only. The harness now
registers the buffer level as the receiver does.

| RTL | Seed | `fit_clk` (160 MHz) | `lane_clk` (187 MHz) |
|---|---|---|---|
| `9a9a7f3` | 1 | 127.13 MHz | 230.79 MHz |
| `9a9a7f3` | 2 | 126.29 MHz | 230.68 MHz |
| `7558a11` | 1 | 169.06 MHz | 238.78 MHz |
| `7558a11` | 2 | 169.12 MHz | 227.12 MHz |

`7558a11` packs to 3,327 TRELLIS_COMB, 3,263 TRELLIS_FF and 12 DP16KD. Its
worst `fit_clk` path on seed 1 is the block RAM read into a buffer's head
register (5.91 ns, 4.10 ns of it the RAM's clock-to-output), as before.

## Late-link wait and lock flag

`e38db0a` widens the late-link round count to five bits and brings the
receivers' lock flags out in `fit_clk` for the tick domain, and `4273428`
brings them out as one registered AND instead. Each was resynthesized and
placed again on both seeds:

| RTL | Seed | `fit_clk` (160 MHz) | `lane_clk` (187 MHz) |
|---|---|---|---|
| `e38db0a` | 1 | 169.15 MHz | 221.43 MHz |
| `e38db0a` | 2 | 166.56 MHz | 231.96 MHz |
| `4273428` | 1 | 173.31 MHz | 230.73 MHz |
| `4273428` | 2 | 175.65 MHz | 218.01 MHz |

`e38db0a` packs to 3,332 TRELLIS_COMB, 3,264 TRELLIS_FF and 12 DP16KD. Its
worst `fit_clk` path on seed 1 is still the block RAM read into a head register:

```
Info:   clk-to-q  4.26  4.26 Source g_link[5].u_buffer.mem.0.0.DOB12
Info:    routing  1.65  5.91 Net g_link[5].u_buffer.g_prefetch.ahead[30] (17,22) -> (17,8)
```

## Base pairing

`0bc3da4` pairs each burst base with the restart of its own start of burst,
flagged or not: the base stays open until the reference tick passes it by 32
ticks, the distance is registered twice behind the 48-bit subtraction, and
the correction is formed from the run's offset. It was resynthesized and
placed again on both seeds (`RESYNTH=1 sh syn/aligner/run_ooc.sh 1`, then
seed 2):

| RTL | Seed | `fit_clk` (160 MHz) | `lane_clk` (187 MHz) |
|---|---|---|---|
| `0bc3da4` | 1 | 162.21 MHz | 240.73 MHz |
| `0bc3da4` | 2 | 163.37 MHz | 237.19 MHz |
| `127353f` | 1 | 161.11 MHz | 234.91 MHz |
| `127353f` | 2 | 171.76 MHz | 229.31 MHz |

`127353f` adds the pairing with the nearer of two bases and the loss of a
forward correction, and was placed again the same way. `0bc3da4` packs to
3,378 TRELLIS_COMB, 3,282 TRELLIS_FF and 12 DP16KD, `127353f` to 3,429 and
3,298. Both meet the target on both seeds, with less room than `4273428`
on seed 1. On `0bc3da4` neither worst path is in the new logic. Seed 1
ends in the membership update from a registered count comparison (6.12 ns,
a carry chain and three LUTs), seed 2 in the block RAM read into a head
register (6.16 ns). The worst path of `127353f` on seed 1 starts in the
membership logic again. The head read of `0bc3da4`, seed 2:

```
Info:   clk-to-q  4.26  4.26 Source g_link[0].u_buffer.mem.0.0.DOB16
Info:    routing  1.90  6.16 Net g_link[0].u_buffer.g_prefetch.ahead[34]
```

## Not done

- The head path keeps only 0.27 ns of slack out of context, because the
  block is read without its output register. That register is in the
  buffer (`async_fifo_block`), which is shared with other units and
  was not changed here. Taking the word a clock later in the aligner would
  still be timed as a one-cycle path, because nextpnr has no multicycle
  constraint.
- The lane side of the receivers (`sample_link_rx`) is not part of this
  run, and the crossing paths between the two clocks are reported by
  nextpnr but not bounded here.
