# External interface timing budgets

The budgets are in the specification (External interface timing). They rest
on two kinds of figures: the routed delays between the I/O registers and the
fabric, which nextpnr reports, and the pad-side timing of the I/O registers
and of the parts outside the device, which it does not. All the latter are
marked as assumed.

## What was read

- The routed reports of `0cb554c`, seeds 1 to 4, and of `7e0e743`, seeds 1
  and 2 (`runs/pnr.md`), through `tools/io_paths.py`, which lists every
  routed path that starts or ends at an I/O register of the named port
  groups and fails if a group has none.
- The ECP5 and ECP5-5G High-Speed I/O Interface technical note, section
  Timing Analysis for High-Speed DDR Interfaces, which quotes the data
  sheet's External Switching Characteristics for the edge-clocked GDDRX2
  receiver at 400 MHz (0.32 ns setup and 0.32 ns hold, centred) and for the
  aligned GDDRX2 transmitter (0.16 ns either side).
- The ECP5 and ECP5-5G Family Data Sheet itself was not available, so the
  GDDRX1 setup and hold (0.50 ns each) and the DELAYF tap (25 ps, the figure
  of the behavioural model in `sim/ecp5`) are assumed.

## Routed delays

Latest arrival at the far register, from the launching edge, in ns, on the
four routed seeds of `0cb554c`:

| Ports | Direction | Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Period |
|---|---|---|---|---|---|---|---|
| `cmd_in` | I/O register to fabric | `exp_clk` | 2.04 | 2.16 | 1.88 | 1.90 | 24.95 |
| `nb_left_rx` | I/O register to fabric | `lane_clk_left` | 0.60 | 0.60 | 0.60 | 0.60 | 7.13 |
| `nb_left_rx` | fabric to I/O register | `lane_clk_left` | 2.98 | 2.60 | 2.92 | 2.38 | 7.13 |
| `nb_left_tx` | fabric to I/O register | `lane_clk_left` | 3.23 | 2.79 | 3.19 | 2.41 | 7.13 |
| `nb_right_rx` | I/O register to fabric | `lane_clk_right` | 0.60 | 0.60 | 0.60 | 0.60 | 7.13 |
| `nb_right_rx` | fabric to I/O register | `lane_clk_right` | 2.43 | 2.72 | 2.32 | 2.34 | 7.13 |
| `nb_right_tx` | fabric to I/O register | `lane_clk_right` | 2.60 | 2.97 | 2.39 | 2.60 | 7.13 |
| `rgmii_rx_ctl` | I/O register to fabric | `rgmii_rxc` | 2.23 | 2.46 | 2.73 | 2.43 | 8.00 |
| `rgmii_rxd` | I/O register to fabric | `rgmii_rxc` | 2.46 | 2.49 | 2.87 | 2.65 | 8.00 |
| `rgmii_tx_ctl` | fabric to I/O register | `eth_clk` | 1.30 | 1.25 | 1.30 | 1.28 | 8.00 |
| `rgmii_txd` | fabric to I/O register | `eth_clk` | 1.41 | 1.60 | 1.66 | 1.45 | 8.00 |
| `sample_rx` | I/O register to fabric | `lane_clk_left` | 3.06 | 3.21 | 2.96 | 2.98 | 7.13 |
| `sample_rx` | I/O register to fabric | `lane_clk_right` | 2.34 | 2.62 | 2.52 | 2.62 | 7.13 |
| `sample_rx` | fabric to I/O register | `lane_clk_left` | 3.00 | 3.26 | 2.80 | 2.51 | 7.13 |
| `sample_rx` | fabric to I/O register | `lane_clk_right` | 2.26 | 3.26 | 2.38 | 2.70 | 7.13 |

Every transfer between an I/O register and the fabric arrives within 3.3 ns on
these seeds, less than half of the shortest period (7.13 ns). On `7e0e743` the paths
from the left lane clock's fabric into the lane I/O cells (DELAYF controls
and the ODDRX2F data of the neighbour transmitter) had taken 7.21 to
7.91 ns, over the period, as part of its failing `lane_clk_left`. On
`0cb554c` the same paths take at most 3.26 ns; which change of the netlists
between the two shortened them was not traced.

### The closed run of `a993cb1`

`tools/io_paths.py` on the routed report of `a993cb1`, seed 2, with the
aligner region (runs/pnr.md, eighth round), latest arrival in ns:

| Ports | Direction | Clock | Latest | Period |
|---|---|---|---|---|
| `cmd_in` | I/O register to fabric | `exp_clk` | 2.13 | 24.95 |
| `nb_left_rx` | fabric to I/O register | `lane_clk_left` | 2.25 | 7.13 |
| `nb_left_tx` | fabric to I/O register | `lane_clk_left` | 2.40 | 7.13 |
| `nb_right_rx` | fabric to I/O register | `lane_clk_right` | 2.61 | 7.13 |
| `nb_right_tx` | fabric to I/O register | `lane_clk_right` | 2.76 | 7.13 |
| `rgmii_rx_ctl`, `rgmii_rxd` | I/O register to fabric | `rgmii_rxc` | 2.52, 2.67 | 8.00 |
| `rgmii_tx_ctl`, `rgmii_txd` | fabric to I/O register | `eth_clk` | 1.12, 2.00 | 8.00 |
| `sample_rx` | I/O register to fabric | `lane_clk_left`, `lane_clk_right` | 3.24, 2.59 | 7.13 |
| `sample_rx` | fabric to I/O register | `lane_clk_left`, `lane_clk_right` | 2.87, 3.55 | 7.13 |

The neighbour receive paths into the fabric take 0.60 ns as before. Every
transfer arrives within 3.55 ns, under half of the shortest period. On
seed 4, the second closed seed, the latest arrival is 3.60 ns.

### The closed run of `127353f`

`tools/io_paths.py` on the routed report of `127353f`, seed 2 (runs/pnr.md,
thirteenth round), latest arrival in ns:

| Ports | Direction | Clock | Latest | Period |
|---|---|---|---|---|
| `cmd_in` | I/O register to fabric | `exp_clk` | 2.09 | 24.95 |
| `nb_left_rx` | fabric to I/O register | `lane_clk_left` | 3.25 | 7.13 |
| `nb_left_tx` | fabric to I/O register | `lane_clk_left` | 3.46 | 7.13 |
| `nb_right_rx` | fabric to I/O register | `lane_clk_right` | 2.45 | 7.13 |
| `nb_right_tx` | fabric to I/O register | `lane_clk_right` | 3.48 | 7.13 |
| `rgmii_rx_ctl`, `rgmii_rxd` | I/O register to fabric | `rgmii_rxc` | 2.27, 2.32 | 8.00 |
| `rgmii_tx_ctl`, `rgmii_txd` | fabric to I/O register | `eth_clk` | 1.10, 1.82 | 8.00 |
| `sample_rx` | I/O register to fabric | `lane_clk_left`, `lane_clk_right` | 3.08, 2.35 | 7.13 |
| `sample_rx` | fabric to I/O register | `lane_clk_left`, `lane_clk_right` | 2.70, 2.91 | 7.13 |

Every transfer arrives within 3.48 ns, under half of the shortest period.
The neighbour receive paths into the fabric take 0.60 ns as before. On seed
7, the second closed seed, the latest arrival is 4.68 ns (`nb_right_tx`),
and the right side's `sample_rx` and `nb_right_rx` outputs arrive within
4.23 and 4.50 ns, all within the 7.13 ns period.

### The closed run of `4273428`

`tools/io_paths.py` on the routed report of `4273428`, seed 2 (runs/pnr.md,
eleventh round), latest arrival in ns:

| Ports | Direction | Clock | Latest | Period |
|---|---|---|---|---|
| `cmd_in` | I/O register to fabric | `exp_clk` | 1.88 | 24.95 |
| `nb_left_rx` | fabric to I/O register | `lane_clk_left` | 2.73 | 7.13 |
| `nb_left_tx` | fabric to I/O register | `lane_clk_left` | 2.88 | 7.13 |
| `nb_right_rx` | fabric to I/O register | `lane_clk_right` | 1.93 | 7.13 |
| `nb_right_tx` | fabric to I/O register | `lane_clk_right` | 2.75 | 7.13 |
| `rgmii_rx_ctl`, `rgmii_rxd` | I/O register to fabric | `rgmii_rxc` | 2.23, 2.31 | 8.00 |
| `rgmii_tx_ctl`, `rgmii_txd` | fabric to I/O register | `eth_clk` | 1.56, 1.29 | 8.00 |
| `sample_rx` | I/O register to fabric | `lane_clk_left`, `lane_clk_right` | 2.61, 2.63 | 7.13 |
| `sample_rx` | fabric to I/O register | `lane_clk_left`, `lane_clk_right` | 2.41, 2.35 | 7.13 |

Every transfer arrives within 2.88 ns, under half of the shortest period.
The neighbour receive paths into the fabric take 0.60 ns as before.

### The closed run of `7558a11`

`tools/io_paths.py` on the routed report of `7558a11`, seed 2 (runs/pnr.md,
ninth round), latest arrival in ns:

| Ports | Direction | Clock | Latest | Period |
|---|---|---|---|---|
| `cmd_in` | I/O register to fabric | `exp_clk` | 2.04 | 24.95 |
| `nb_left_rx` | fabric to I/O register | `lane_clk_left` | 2.48 | 7.13 |
| `nb_left_tx` | fabric to I/O register | `lane_clk_left` | 2.79 | 7.13 |
| `nb_right_rx` | fabric to I/O register | `lane_clk_right` | 4.02 | 7.13 |
| `nb_right_tx` | fabric to I/O register | `lane_clk_right` | 4.35 | 7.13 |
| `rgmii_rx_ctl`, `rgmii_rxd` | I/O register to fabric | `rgmii_rxc` | 2.23, 2.25 | 8.00 |
| `rgmii_tx_ctl`, `rgmii_txd` | fabric to I/O register | `eth_clk` | 1.52, 1.55 | 8.00 |
| `sample_rx` | I/O register to fabric | `lane_clk_left`, `lane_clk_right` | 2.74, 2.49 | 7.13 |
| `sample_rx` | fabric to I/O register | `lane_clk_left`, `lane_clk_right` | 2.37, 3.77 | 7.13 |

Every transfer arrives within its clock period, as the specification asks.
The right neighbour's controls and transmit data now take up to 4.35 ns,
more than half the period, against 2.76 ns on `a993cb1`; the placement of
the right receivers moved, and the paths still meet their clock. On seed 7,
the second closed seed, the latest arrival is 3.62 ns.

## Budgets

| Interface | Window at the pins | Needed | Margin each side |
|---|---|---|---|
| RGMII receive, RGMII-ID | 1.30 setup, 1.30 hold | 0.50, 0.50 | 0.80 |
| RGMII transmit, `TXC` from `eth_clk90` | 1.50, 1.50 | 1.00, 1.00 (PHY) | 0.50 |
| command line, DDR on `exp_clk` | 4.24, 4.24 | 0.50, 0.50 | 3.74 |
| sample lane, 561.12 Mb/s | 1.782 bit | 1.34 of losses | 0.22 |

The sample lane is the tight one: the assumed jitter, interference and
receiver window leave 0.44 ns of a 1.782 ns bit, about nine DELAYF taps either
side of the centre.

## Not checked

- The GDDRX1 and GDDRX2 pad-side figures of the data sheet itself, and the
  DELAYF tap size.
- The skew between `eth_clk` and `eth_clk90`, and between the edge clocks
  of the two banks of a side. nextpnr reports no delay for clock nets that
  end only at I/O registers, and neither figure is in the report. The second
  decides the ECLK-to-SCLK transfer in the IDDRX2F and ODDRX2F of the lower
  bank of each side, which carry sample links 2 and 5 (`sample_rx[10]` to
  `[14]` and `[25]` to `[29]`) and the eight neighbour pairs. The DELAYF
  centring does not take it out, because it delays the data and not the
  edge clock. It stands in the known issues with its assumed figures, a skew
  below 0.30 ns against a window of ± 0.89 ns (a quarter of the edge-clock
  period).
- The PHY's own RGMII-ID delay and its transmit setup and hold, the sender's
  command-line timing and the sample link jitter. None of these parts is
  chosen or measured.
