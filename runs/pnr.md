# Full place and route of the whole board

The whole board has been placed and routed: the netlist of commit `23f66f9`
(`make synth`, yosys 0.69, `synth_ecp5 -nowidelut`) on the LFE5U-85F-8BG381
with nextpnr-ecp5 0.11.1, `constraints/board.lpf` and
`constraints/clocks.lpf`, on two placements. Timing is not met: `fit_clk`
and both lane clocks fail, and every other clock passes. The earlier
netlists at 93 % and 87 % of the logic cells did not route, which is why the
area came down first.

## Utilisation after packing

| Resource | `be8a5d4` | `23f66f9` (routed) | `4e0a809` (CI) | Available |
|---|---|---|---|---|
| TRELLIS_COMB | 78,237 (93 %) | 67,981 (81 %) | 68,301 (81 %) | 83,640 |
| TRELLIS_FF | 63,856 (76 %) | 61,658 (73 %) | 61,812 (73 %) | 83,640 |
| TRELLIS_RAMW | 1,663 | 1,353 | 1,353 | 10,455 |
| DP16KD | 143 | 179 | 179 | 208 |
| MULT18X18D | 24 | 24 | 24 | 156 |
| EHXPLLL | 4 | 4 | 4 | 4 |
| TRELLIS_IO | 67 | 67 | 67 | 365 |

The cut of about 10,000 cells came from the lane counters (a counter bank
in block RAM per side instead of 34 registers of 32 bits with their read
multiplexer), the link buffers in block RAM, and the peak counters, spectra
memories, event FIFO and register read paths (`runs/regs-area.md`).
`4e0a809` adds the neighbour receiver's acquisition rule (about 300 cells)
and was not placed.

## Runs

| Netlist | Placement | Router | Outcome |
|---|---|---|---|
| `be8a5d4`, 93 % | heap, seed 1 | router1 | stopped after 90 min with 258,191 of 348,815 arcs left; the last 3,000 iterations took 1,700 s without progress |
| `93be784`, 87 % | heap, seed 1 | router1 | stopped after 42 min with 268,037 arcs left |
| `93be784`, 87 % | heap, seed 1 | router2 | overused wires 37,181 at iteration 6, rising to 56,109 at iteration 13; stopped |
| `23f66f9`, 81 % | heap, seed 1 | router2 | 21,088 at iteration 7, rising to 32,425 at iteration 15; stopped |
| `23f66f9`, 81 % | heap, seed 2 | router2 | 17,459 at iteration 10, rising to 35,323 at iteration 18; stopped |
| `23f66f9`, 81 % | heap, seed 1 | router1 | **routed**, timing-driven: 310,431 arcs in 7,389 s, 144 min for the whole run |
| `23f66f9`, 81 % | heap, seed 3, placed alone | router1 | **routed** from the placed netlist: 310,455 arcs in 2,836 s, not timing-driven for the promoted clocks (below) |
| `23f66f9`, 81 % | the same seed-3 placement | router1 | **routed** from the placed netlist with the constraints restored: 3,711 s |

Every placement used the heap placer with the threaded refinement (at
81 %, 8 to 9 minutes of analytic placement and 8 to 11 of refinement). router2
diverged at every density we tried. router1 finished both runs at 81 %; the
runs at 87 % and 93 % were stopped while still routing.

## Routed results

Seed 1 is the reference result. It ran as one nextpnr process (the flow of
`tools/run_pnr.py` before it was split into two steps), so placement and
routing both saw every clock constraint.

Seed 3 was placed with `--no-route`, and the placed netlist was routed by a
second nextpnr run. Read back, the netlist keeps the LPF frequencies only on
the nets before the global buffers, so every promoted clock net
(`$glbnet$fit_clk` and the others) was routed against nextpnr's default of
12 MHz, and only `tick_clk` kept its 40.08 MHz. Its routed figures are the
delays of a routing that was not timing-driven for those clocks.
`tools/run_pnr.py` now places and routes in two steps, restores the
constraints on the promoted nets before routing (`tools/pnr_clocks.py`),
and fails a run in which a clock is left at 12 MHz. The same seed-3
placement was then routed again with the constraints restored.

| Clock | Target MHz | Seed 1 placer estimate | Seed 1 routed | Seed 3 routed | Seed 3, not timing-driven | Met |
|---|---|---|---|---|---|---|
| `fit_clk` | 120.24 | 64.10 | 78.90 | 77.43 | 78.90 | no |
| `lane_clk_left` | 140.28 | 54.97 | 74.83 | 108.06 | 104.92 | no |
| `lane_clk_right` | 140.28 | 86.98 | 113.02 | 105.51 | 104.67 | no |
| `eth_clk` | 125.00 | 109.19 | 140.55 | 132.86 | 133.96 | yes |
| `sort_clk` | 80.16 | 94.83 | 95.80 | 97.26 | 97.10 | yes |
| `tick_clk` | 40.08 | 92.26 | 90.37 | 89.63 | 88.43 | yes |
| `rgmii_rxc` | 125.00 | 158.30 | 182.72 | 216.22 | 214.36 | yes |
| `exp_clk` | 40.08 | 170.36 | 194.14 | 193.99 | 200.48 | yes |
| `osc_clk` | 40.08 | 206.78 | 234.41 | 265.82 | 265.11 | yes |

The placement of seed 1 is drawn in `runs/pnr/placement.png`, coloured by
RTL unit (cells that synthesis left without a source, most LUTs, are grey).

## Worst paths and planned fixes

nextpnr reports the worst path of each clock. In all three failing clocks it
is a register-access or reset path, not the data path. Seed 1:

```
fit_clk         12.67 ns, 22 logic levels
  u_regs_fit.spectrum_address[10] -> u_spectra request decode (spectra.v:14, 39-40)
  -> u_spectra.g_lane[0].u_lane.issue_op
lane_clk_left   13.36 ns, 8 logic levels
  lane_rst_left from the bridge's reset synchronizer at (80,4) to (10,84), 6.72 ns,
  and on to link[0] at (10,18), 3.38 ns
  -> link[0].u_rx.u_buffer push and level (async_fifo_block.v:73-74)
lane_clk_right   8.85 ns, 6 logic levels
  the same path on the right side, into link[4].u_rx.u_buffer
```

Seed 3 (timing-driven route) has the same `fit_clk` path (12.91 ns), the
same reset path on `lane_clk_right` (9.48 ns) and on `lane_clk_left` a
register decode (9.25 ns, 12 logic levels, `u_eth.u_bridge_lane_left.tgt_addr`
into the status register enable of `regs_lane`).

- `fit_clk`: the spectra unit decodes a register request (spectrum range
  compares, the base subtraction and the channel divided by three) in the
  cycle it arrives. Register the decoded lane, slot, bin and operation one
  cycle after the request; register reads tolerate the extra cycle.
- Both lane clocks: the lane reset reaches the write logic of the block-RAM
  link buffers as data, across the device. Give `async_fifo_block` a
  registered copy of its reset term next to its write logic, as
  `async_fifo` has, and let nextpnr take the two lane resets onto free
  global lines (10 of 16 are used).
- `lane_clk_left` on seed 3: `regs_lane` decodes the bridge address straight
  into the enables of its status register and the counter bank read.
  Register the decode.
- Then route again with the constraints restored, on three or four seeds,
  and take the next paths. Out of context every unit met or came close to
  a third above its clock, so the data paths are expected to follow once the
  control paths are registered; floorplanning the fit engines next to the
  DSP row and the link receivers next to their banks comes after that.

## Not done

- Two placements routed, both timing-driven in the end. No bitstream was written.
- The routed delays of the clock crossings were not checked against the
  bounds of the specification.
