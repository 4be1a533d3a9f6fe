Pin and bank plan
=================

The board uses five user banks of the LFE5U-85F in the CABGA381 package. The
38 LVDS pairs sit on the left and right sides at 2.5 V, the experiment clock,
command line and Ethernet on the top at 3.3 V, and bank 8 is left to the
configuration flash. Every pin is chosen by ``tools/gen_pins.py`` from the
Trellis ``iodb.json`` of the LFE5U-85F, which writes ``constraints/board.lpf``
and the tables below. ``tests/unit/test_pins.py`` checks the LPF against the
same database.

=====  ======  ======  ==================================================
Bank   Side    VCCIO   Contents
=====  ======  ======  ==================================================
7      left    2.5 V   links 0 and 1 (10 pairs in)
6      left    2.5 V   link 2 (5 in), left neighbour (2 in, 2 out)
2      right   2.5 V   links 3 and 4 (10 pairs in)
3      right   2.5 V   link 5 (5 in), right neighbour (2 in, 2 out)
0      top     3.3 V   ``exp_clk``, ``cmd_in``, ``board_addr``, ``led``
1      top     3.3 V   RGMII, MDIO, PHY reset, ``osc_clk``, ``eth_ref_clk``
8      bottom  --      configuration only, no user pin
=====  ======  ======  ==================================================

Banks 4 and 5 are not bonded in this package.

Pairs on the sides
------------------

The database bonds 16 A/B and 16 C/D pairs on the left side and 17 A/B and 16
C/D pairs on the right, which agrees with the architecture. The extra right
pair is row 29 of bank 2 (K16/K17). Each side also has one unpaired pad (M5 on
the left, T16 on the right).

Each side needs 19 pairs: 15 sample lanes, two neighbour inputs and two
neighbour outputs. We keep every pair with a PCLK, GR_PCLK or PLL input
function free, so they remain for later use, and still have 22 pairs left on
the left side and 23 on the right. The five lanes of a link stay in one bank,
so a link needs only its own bank's edge clock. The upper bank of a side takes
two links, the lower bank one link and the neighbour link.

True LVDS drivers exist only on the A pad of an A/B pair. The Trellis tile
database lists ``OUTPUT_LVDS`` among the base types of PIOA in the left and
right PIC tiles (``PICL1``, ``PICR1``) and only the emulated ``LVDS25E`` for
PIOC. The four neighbour outputs are therefore placed on the last two A/B
pairs of banks 6 and 3. Note that nextpnr does not check this. With an LVDS
output planted on L1 (a C pad) it placed and routed the design and wrote
``PIOC.BASE_TYPE OUTPUT_LVDS``, and only ecppack refused it
(``EnumSettingBits::set_value: cannot set OUTPUT_LVDS``). The pin test catches
it first.

.. include:: generated/pairs.rst

Receiver termination
--------------------

The PIC tiles of both sides carry a ``DIFFRESISTOR`` setting (``OFF`` or
``100``) for PIOA and PIOC, and nextpnr passes the ``DIFFRESISTOR`` attribute
of an LPF ``IOBUF`` line into the bitstream. The top banks have no such
setting. Every LVDS input therefore gets ``IO_TYPE=LVDS DIFFRESISTOR=100`` in
the LPF, and the board needs no external 100 ohm resistors on the receivers.
The probe run below wrote ``PIOx.DIFFRESISTOR 100`` for all 34 inputs. The
LPF names the standard ``LVDS``, which is ECP5's LVDS25.

Clock and PLL pins
------------------

The four PLL sites of the device are ``EHXPLL_UL`` (X1/Y4), ``EHXPLL_UR``
(X125/Y4), ``EHXPLL_LL`` (X2/Y94) and ``EHXPLL_LR`` (X124/Y94). We traced the
reference inputs of each PLL (``CLKI`` through its reference select) in the
nextpnr routing graph:

=============  ==============================================================
PLL site       Pads with a direct path to ``CLKI``
=============  ==============================================================
``EHXPLL_UL``  A4 (ULC_GPLL0T, bank 7), A6 (ULC_GPLL1T, bank 0), B11 and A10
               (PCLKT0, bank 0), G3 and F2 (PCLKT7, bank 7)
``EHXPLL_UR``  A19 (URC_GPLL1T, bank 1), C18 (URC_GPLL0T, bank 2), B12 and
               D11 (PCLKT1, bank 1), J19 and J20 (PCLKT2, bank 2)
``EHXPLL_LL``  P3 (LLC_GPLL0T, bank 6), G2 and H2 (PCLKT6, bank 6)
``EHXPLL_LR``  U16 (LRC_GPLL0T, bank 3), L20 and L19 (PCLKT3, bank 3)
=============  ==============================================================

Every PLL can also take a primary clock through its ``JCLK0`` input.

The Ethernet PLL is the upper right one, and its dedicated input pin
URC_GPLL1T_IN (A19) lies in bank 1, so ``eth_ref_clk`` goes there as planned
and no other arrangement is needed. nextpnr placed the Ethernet PLL at
``EHXPLL_UR`` by itself, from that pin.

The clocks on PCLK pins use the true pad of a PCLK pair, and the complement
pad is left unused:

===============  ====  ==========  ====  ====================================
Port             Pin   Function    Bank  Note
===============  ====  ==========  ====  ====================================
``exp_clk``      B11   PCLKT0_0    0     also a direct input of ``EHXPLL_UL``
``osc_clk``      D11   PCLKT1_1    1     also a direct input of ``EHXPLL_UR``
``rgmii_rxc``    B12   PCLKT1_0    1
``eth_ref_clk``  A19   URC_GPLL1T  1     dedicated input of ``EHXPLL_UR``
===============  ====  ==========  ====  ====================================

The single-ended ports of banks 0 and 1 are placed on the free pads nearest
to their clock pin, skipping every pad with a clock or PLL function. The full
list is in the port table of the interface document.

Floorplan
---------

``constraints/floorplan.py`` runs in nextpnr before placement. It reads the bel grid of the device
and the pin plan, derives each region from them and constrains every cell of
a unit to its region. A region is grown from its
anchor until it holds 1.3 times the logic tiles that its cells need, where a
tile holds eight LUTs and eight flip-flops and a distributed RAM takes two
more LUT sites, and at least the block RAMs and multipliers of the unit.

==================  ===============================  ======================
Region              Cells                            Anchor
==================  ===============================  ======================
``links_left``      links 0 to 2 and lanes 0 to 14   left edge, rows of
                                                     their pins (banks 7, 6)
``links_right``     links 3 to 5 and lanes 15 to 29  right edge, rows of
                                                     their pins (banks 2, 3)
``neighbour_*``     PHY, transmitter, serializer     below the last block
                    and lane cells of one side       RAM row, beside the
                                                     side's links
``ethernet``        the Ethernet unit                top band, beside the
                                                     right links (bank 1)
``engine0`` to 7    one fit engine each              the band around a
                                                     multiplier row, 0 to 3
                                                     left, 4 to 7 right
``sorter_rings_*``  four rings with their            two slice rows either
                    read-modify-write                side of a block RAM row
==================  ===============================  ======================

Cells that the packer placed as one macro (a carry chain, an LUT with the
flip-flop on its output, a RAM write port with its LUTs) go whole to the
region most of them belong to, and cells without a hierarchical name follow
their nets. Two regions may overlap only where together they still hold
both units. The script writes its regions to ``floorplan.json`` in the seed
folder, and the placement picture draws them.

``make pnr`` applies only the aligner plan (``FLOORPLAN_PLAN=aligner``),
which holds the sample aligner in a region in the middle of the device,
between the link buffers at both edges. Placed freely, the aligner is pulled
towards the fit engines at one edge, a device width away from the other
side's buffers. The region holds six times the aligner's logic, because the
heap placer first seeds every cell on a free site at random, so the other
units take about the device's utilisation of the region's sites before all
of the aligner's cells are seeded.

The full plan (``FLOORPLAN_PLAN=full``) is kept but not used. With it, the
heap placer's first strict legalisation did not finish on the whole design:
it stalls on the carry chains of the fit engines, which must find a free run
of slices along a row inside their region once the other units' chains and
flip-flops have filled it (see the place and route record).

Checks
------

``tests/unit/test_pins.py`` reads the LPF and the database and fails when:

* a top-level port has no pin or no ``IO_TYPE``, or the LPF names a port that
  does not exist (nextpnr ignores such a line silently)
* a pin is outside the bank stated above, or not a pad of the package
* an LVDS port is not on the true pad of a side pair, or an LVDS input has
  no 100 ohm termination
* an LVDS output is on a PIO that has no true LVDS driver in the tile database
* ``exp_clk``, ``osc_clk`` or ``rgmii_rxc`` is not on a PCLKT pad
* ``eth_ref_clk`` is not on a dedicated input of the upper right PLL
* a pad is used twice, counting the implied N pad of every pair
* the LPF differs from what the generator writes now

It also checks the pair counts per side and that only PIOA has a true LVDS
driver. Ten planted faults, one per rule, run as part of the test and must
each be reported.

Results
-------

A throwaway top with exactly the board's ports, four PLLs, the edge clocks of
both sides, a DELAYF and IDDRX2F per input lane and an ODDRX2F per neighbour
output was synthesized with yosys 0.69 and placed and routed with
nextpnr-ecp5 0.11.1 (``--85k --package CABGA381 --speed 8 --lpf
constraints/board.lpf``). It is not part of the project.

=========================================  ================================
Item                                       Result
=========================================  ================================
I/O placed (``TRELLIS_IO``)                67 of 365, every one at its LPF
                                           pin
PLLs                                       4 of 4, Ethernet PLL placed at
                                           ``EHXPLL_UR`` from A19
Edge clocks                                4 ``ECLKSYNCB`` (one per lane
                                           bank), 2 ``CLKDIVF``
Termination bits written                   34 ``DIFFRESISTOR 100``
Route                                      complete, no error
Bitstream                                  ecppack packs it
=========================================  ================================

The first probe fed the PLLs from a DCSC, as the architecture planned, and did
not route (see the clock plan). The results above are from the probe with the
reference multiplexer in logic.
