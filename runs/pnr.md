# Full place and route of the whole board

The whole board has been placed and routed once: the netlist of commit
`23f66f9` (`make synth`, yosys 0.69, `synth_ecp5 -nowidelut`) on the
LFE5U-85F-8BG381 with nextpnr-ecp5 0.11.1, `constraints/board.lpf` and
`constraints/clocks.lpf`. Timing is not met: `fit_clk` and both lane clocks
fail, and every other clock passes. The earlier netlists at 93 % and 87 % of
the logic cells did not route, which is why the area came down first.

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
| `23f66f9`, 81 % | heap, seed 3, placed alone | router1 | **routed**: 310,455 arcs in 2,836 s |

Every placement used the heap placer with the threaded refinement (about
8 minutes of analytic placement and 8 of refinement at 81 %). router2
diverged at every density we tried, while router1 finished once the
device was at 81 %.

## Routed result

The routed run placed with `--no-route` and wrote the placed netlist, which
a second nextpnr run routed. The placement saw every clock constraint. The
routing did not: read back from the placed netlist, the LPF frequencies sit
on the nets before the global buffers, so every promoted clock net
(`$glbnet$fit_clk` and the others) was routed against nextpnr's default of
12 MHz, and only `tick_clk` kept its 40.08 MHz. The router therefore did not
work on the critical paths of these clocks, and the figures below are the
delays of a routing that was not timing-driven for them. `tools/run_pnr.py`
now restores the constraints on the promoted nets before routing
(`tools/pnr_clocks.py`) and fails a run in which a clock is left at 12 MHz,
so `make pnr SEED=3` repeats this placement with a timing-driven route.

| Clock | Target MHz | Placer estimate | Routed MHz | Met |
|---|---|---|---|---|
| `fit_clk` | 120.24 | 68.96 | 78.90 | no |
| `lane_clk_left` | 140.28 | 82.15 | 104.92 | no |
| `lane_clk_right` | 140.28 | 78.17 | 104.67 | no |
| `eth_clk` | 125.00 | 108.32 | 133.96 | yes |
| `sort_clk` | 80.16 | 94.28 | 97.10 | yes |
| `tick_clk` | 40.08 | 92.26 | 88.43 | yes |
| `rgmii_rxc` | 125.00 | 173.64 | 214.36 | yes |
| `exp_clk` | 40.08 | 144.78 | 200.48 | yes |
| `osc_clk` | 40.08 | 255.69 | 265.11 | yes |

The placement is drawn in `runs/pnr/placement.png`, coloured by RTL unit
(cells that synthesis left without a source, most LUTs, are grey).

## Worst paths and planned fixes

nextpnr reports the worst path of each clock. In all three failing clocks it
is a register-access or reset path, not the data path:

```
fit_clk         12.68 ns, 19 logic levels
  u_regs_fit.spectrum_address[11] -> u_spectra request decode (spectra.v:14, 39-40)
  -> u_spectra.g_lane[4].u_lane.issue_op
lane_clk_left    9.53 ns, 12 logic levels
  u_eth.u_bridge_lane_left.tgt_addr[9] -> regs_lane decode (regs_lane.v:49)
  -> u_regs_left.status enable
lane_clk_right   9.55 ns, 9 logic levels, 7.71 ns of it routing
  lane_rst_right (bridge reset synchronizer, fan-out across the device, 4.11 ns)
  -> link[3].u_rx.u_buffer push and level (async_fifo_block.v:73-74)
```

- `fit_clk`: the spectra unit decodes a register request (spectrum range
  compares, the base subtraction and the channel divided by three) in the
  cycle it arrives. Register the decoded lane, slot, bin and operation one
  cycle after the request.
- `lane_clk_left`: `regs_lane` decodes the bridge address straight into the
  enables of its status register and the counter bank read. Register the
  decode.
- `lane_clk_right`: the lane reset reaches the write logic of the block-RAM
  link buffers as data through the fabric. Give `async_fifo_block` a
  registered copy of its reset term, as `async_fifo` has, and let nextpnr
  take the lane resets onto free global lines (10 of 16 used).
- Then route again with the constraints restored, on three or four seeds,
  and take the next paths. Out of context every unit met or came close to
  a third above its clock, so the data paths are expected to follow once the
  control paths are registered; floorplanning the fit engines next to the
  DSP row and the link receivers next to their banks comes after that.

## Not done

- No timing-driven route has completed yet (see above).
- One seed routed; no bitstream was written; the routed delays of the clock
  crossings were not checked against the bounds of the specification.
