# Register files, spectra and the event FIFO: area

The board packed to 73,576 TRELLIS_COMB of 83,640 (87 %) before this round,
so we went through the register files, the spectra and the event FIFO of the
timing unit. Every figure below is from yosys `synth_ecp5 -nowidelut`.
Per-unit numbers are from a `-noflatten` run of the whole board, with COMB
taken as LUT4 + 2 x CCU2C + 2 x DPR16X4. The board figures are the
TRELLIS_COMB count of `make synth pack`.

## Where the area went

- `regs_fit` read every configuration shadow through 24-way multiplexers
  (44 bits) and the 24 peak counters through a 768-bit bus. Configuration is
  read from the master copies in `eth_clk`, so the shadow multiplexers were
  never used on the board.
- `spectra` kept three 32-bit peak counters per lane in registers, with a
  three-way multiplexer, an incrementer and a 32-bit path into the read data
  of every lane. Its 3,072-word lane memory was built from six 1024x18 block
  RAMs with a three-way multiplexer behind them, and yosys added a bypass for
  a read of the word being written, which the lane never makes.
  The bin was found with a 16-bit shifter and a 16-bit compare.
- The event FIFO of the timing unit (132 bits, 64 words, `exp_clk` to
  `tick_clk`) sat in 132 DPR16X4 with 450 LUT4 of read multiplexer.
- Each register bridge held its read data through a domain reset, which cost
  one LUT4 per bit.

## Changes

- `regs_fit` forwards reads of `0x0180 + c` to the spectra port, which now
  carries a 16-bit address, and has no read path for the shadows.
- `spectra_lane` memory is 4096 words in eight 4096x4 block RAMs, without a
  multiplexer and without the bypass (`no_rw_check`). The peak counters are
  words `{3, 0, slot}` of the quarter that no bin uses. A peak leaves its
  counter increment pending, and the increment takes the memory port in the
  next cycle without a peak, so a counter follows its peaks within 12
  `fit_clk` cycles (written into the specification). A full bin is found
  from the carry out of its increment. The bin of a peak is a three-step
  shifter with a saturation flag taken on the energy.
- The event FIFO is an `async_fifo_block`, which keeps the flags and cycles
  of `async_fifo`.
- `regs_tick` selects with one-hot AND-OR, `regs_sort` has no read path for
  `D` and `Wc` and clamps with 12-bit compares, and `reg_bridge` clears its
  read data in every cycle without an answer.

## Results

| Unit | COMB before | COMB after | FF before | FF after | DP16KD |
|---|---|---|---|---|---|
| `regs_fit` | 2,282 | 476 | 1,148 | 1,149 | 0 |
| `spectra` with 8 lanes | 4,285 | 1,754 | 2,220 | 855 | 48 to 64 |
| event FIFO | 754 | 88 | 211 | 211 | 0 to 4 |
| `regs_tick` | 347 | 296 | 53 | 53 | 0 |
| `regs_sort` | 316 | 248 | 52 | 52 | 0 |
| `reg_bridge` (5) | 620 | 290 | 945 | 945 | 0 |
| board, packed | 73,576 | 67,919 | 63,023 | 61,659 | 159 to 179 |

Out of context (`nextpnr-ecp5 --out-of-context`, seeds 1 and 2, MHz):

| Unit | Target | Before | After |
|---|---|---|---|
| `regs_fit` | 160 | 161.3, 166.6 | 224.8, 239.1 |
| `spectra` | 160 | 115.2, 114.1 | 125.0, 123.8 |
| `timing_unit` (`tick_clk`) | 54 | 93.0, 91.4 | 94.3, 89.8 |
| `regs_tick` | 54 | 377.5, 366.8 | 403.1, 387.8 |
| `reg_bridge` (`eth_clk`, seeds 1 to 4) | 167 | 265, 245, 259, 243 | 229, 264, 240, 267 |

`spectra` still misses 160 MHz. Its worst path is now the block RAM clock
to output (4.26 ns) and the route to the pipeline register, which the
placer puts next to the lane logic and not next to the RAM. An extra
register at the RAM output would cost 32 FF and two address compares per
lane. `regs_sort` has no register-to-register path left.

## Checks

- Unit benches: all 17 pass. The spectra bench gained a wrap of a peak
  counter, and fails when the counter saturates, when one pending increment
  is never issued and when increments wait for register requests.
  `make -C tests/unit plant` catches every plant.
- Top level: `basic`, `registers` and `sorter_bin_collisions` pass.
- The old and new `regs_fit` with `spectra`, and the old and new `regs_sort`,
  `regs_tick` and `reg_bridge`, were run side by side on random accesses and
  peak traffic, with every answer compared except configuration reads of
  the shadows. The new bin computation was proved equal to the old one with
  a yosys miter.

## Not done

- The eight sorter lane FIFOs (77 bits, 32 words) would drop from 230 to
  about 75 COMB each in `async_fifo_block`, about 2,400 TRELLIS_COMB on the
  packed board, for 24 more DP16KD. That leaves 5 of 208 free, below the 20
  we keep, so it is not applied.
- The neighbour transmit queues (8 words per bank), the merger banks and
  the reply buffer of the register server, which is kept in distributed
  RAM for its `eth_clk` timing, stay where they are.
- The six counters of `regs_eth` could share one adder in a LUT RAM;
  not done.
