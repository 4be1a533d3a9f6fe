# Bitstream and multiplier settings

`make bitstream SEED=n` checks the routed Trellis text config of a seed
folder with `tools/check_bitstream.py` and then packs it with
`ecppack --compress` into `build/pnr/seedN/calo_top.bit`. The bitstream is
never committed.

The check reads the `enum:` words of every MULT18 block in MULT18X18D mode
and compares them with the settings that `fit_multiply` instantiates under
`SYNTHESIS`: input A and B, pipeline and output registers on `CLK0`, with
`CE0` and `RST0`, the C input unregistered, `CLK0MUX` not inverted,
synchronous reset, GSR off. It also requires exactly 24 such blocks (three
per fit engine), and with the routed JSON it checks that `CLK0` of every
MULT18X18D cell is on `fit_clk`. Each word is looked up in the DSP tile data
of the Trellis database (`tiledata/*DSP*/bits.db`), which holds 130 MULT18
words for the four blocks of a DSP tile group. The database has no word for
the output register's clock enable, and the output register's reset select
exists only for MULT18_0 and MULT18_4, so those two are reported as not
checked where they are missing. In the database the clock selects
`REG_*_CLK` set bits only for `NONE`, so the bitstream tells an enabled
register from a bypassed one but not `CLK0` from `CLK3`, which is why the
routed JSON is read for the clock net.

## Runs

| Config | Netlist | Blocks | Result |
|---|---|---|---|
| routed seed 1 of `7e0e743` | whole design | 24 | fails: every register `NONE`, GSR enabled |
| routed seed 1 of `0cb554c` | whole design | 24 | passes; `ecppack --compress` wrote a 1,856,317-byte bitstream in under 10 s |
| routed seed 2 of `a993cb1`, the closed run (runs/pnr.md, eighth round) | whole design | 24 | passes; `ecppack --compress` wrote a 1,912,303-byte bitstream |
| routed seed 4 of `a993cb1`, the second closed seed | whole design | 24 | passes; `ecppack --compress` wrote a 1,912,821-byte bitstream |
| routed seed 2 of `7558a11`, the closed run (runs/pnr.md, ninth round) | whole design | 24 | passes; `ecppack --compress` wrote a 1,922,948-byte bitstream |
| routed seed 7 of `7558a11`, the second closed seed | whole design | 24 | passes; `ecppack --compress` wrote a 1,924,021-byte bitstream |
| routed seed 2 of `4273428`, the closed run (runs/pnr.md, eleventh round) | whole design | 24 | passes; `ecppack --compress` wrote a 1,906,710-byte bitstream |
| routed seed 2 of `127353f`, the closed run (runs/pnr.md, thirteenth round) | whole design | 24 | passes; `ecppack --compress` wrote a 1,924,433-byte bitstream |
| routed seed 7 of `127353f`, the second closed seed | whole design | 24 | passes; `ecppack --compress` wrote a 1,909,585-byte bitstream |
| `tests/flow/mult_probe.v`, seed 1 | three `fit_multiply` | 3 | passes |
| the same with one `REG_PIPELINE_CLK` set to `NONE` | | 3 | fails on that word |
| the same checked against `fit_clk` | | 3 | fails on the clock net of all three |

The routed config of `7e0e743` fails as it should. That netlist predates
`577a595`, which instantiates the registered MULT18X18D; before it yosys
mapped the products to MULT18X18D without registers:

```
FAIL MIB_R10C17:MIB_DSP4 MULT18_5.REG_INPUTA_CLK = NONE, expected CLK0
     24 REG_INPUTA_CLK = NONE, 24 REG_INPUTB_CLK = NONE,
     24 REG_PIPELINE_CLK = NONE, 24 REG_OUTPUT_CLK = NONE, 24 GSR = ENABLED
check_bitstream: failed
```

The routed config of `0cb554c` (seed 1, the run of the third round in
`runs/pnr.md`, which still misses `fit_clk`) passes, so every multiplier of
the whole design is registered on `fit_clk` as instantiated:

```
24 MULT18X18D blocks, 18 settings each, 130 MULT18 words in 25 DSP tile files of the Trellis database
not in the database, not checked: MULT18_1.REG_OUTPUT_RST, MULT18_5.REG_OUTPUT_RST
check_bitstream: passed
```

The routed config of the closed run of `a993cb1` (seed 2, eighth round of
`runs/pnr.md`) gives the same lines, and `ecppack` wrote its bitstream,
which stays in the build folder. The probe places and routes
the same `fit_multiply` at 120.24 MHz on the LFE5U-85F (about 4 s) and
passes:

```
3 MULT18X18D blocks, 18 settings each, 130 MULT18 words in 25 DSP tile files of the Trellis database
not in the database, not checked: MULT18_5.REG_OUTPUT_RST
check_bitstream: passed
```

In a copy of its config with `MULT18_0.REG_PIPELINE_CLK CLK0` changed to
`NONE` the check fails with
`FAIL MIB_R34C87:MIB_DSP0 MULT18_0.REG_PIPELINE_CLK = NONE, expected CLK0`.

The probe commands:

```
yosys -p "read_verilog -DSYNTHESIS rtl/fit/fit_multiply.v tests/flow/mult_probe.v; \
    synth_ecp5 -nowidelut -top mult_probe -json build/mult_probe/mult_probe.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/mult_probe/mult_probe.json \
    --freq 120.24 --textcfg build/mult_probe/mult_probe.config --write build/mult_probe/routed.json
python3 tools/check_bitstream.py build/mult_probe/mult_probe.config --expect 3 \
    --routed build/mult_probe/routed.json --clock clk
```

## Packing

`ecppack --compress` packed the routed config of `7e0e743` seed 1 in 7 s
into a 1.83 MB bitstream. Nothing was loaded into a device.
