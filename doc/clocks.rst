Clock and reset plan
====================

The board has two 40.08 MHz sources (the experiment clock and a local
oscillator), a 25 MHz Ethernet oscillator and the PHY's receive clock. A
reference multiplexer picks one 40.08 MHz source for the core PLL and the two
lane PLLs. The frequencies, dividers, resets and crossings are fixed in the
specification (sections Clocks, Resets and Clock crossings). This note places
them on the device.

Clock sources and PLL sites
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 26 38 16

   * - Clock
     - Source
     - Site or pin
     - Network
   * - ``exp_clk``
     - pin
     - B11 (PCLKT0_0)
     - primary
   * - ``osc_clk``
     - pin
     - D11 (PCLKT1_1)
     - primary
   * - ``rx_clk``
     - ``rgmii_rxc`` pin
     - B12 (PCLKT1_0)
     - primary
   * - ``tick_clk``
     - core PLL ``CLKOP``
     - ``EHXPLL_UL``
     - primary
   * - ``fit_clk``
     - core PLL ``CLKOS``
     - ``EHXPLL_UL``
     - primary
   * - ``sort_clk``
     - core PLL ``CLKOS2``
     - ``EHXPLL_UL``
     - primary
   * - ``lane_eclk`` (left)
     - left lane PLL ``CLKOP``
     - ``EHXPLL_LL``, ECLKSYNC of banks 7 and 6
     - edge
   * - ``lane_clk`` (left)
     - ``CLKDIVF`` /2
     - X0/Y46 ``CLKDIV0``
     - primary
   * - ``lane_eclk`` (right)
     - right lane PLL ``CLKOP``
     - ``EHXPLL_LR``, ECLKSYNC of banks 2 and 3
     - edge
   * - ``lane_clk`` (right)
     - ``CLKDIVF`` /2
     - X126/Y46 ``CLKDIV0``
     - primary
   * - ``eth_clk``
     - Ethernet PLL ``CLKOP``
     - ``EHXPLL_UR``, reference from A19
     - primary
   * - ``eth_clk90``
     - Ethernet PLL ``CLKOS``
     - ``EHXPLL_UR``
     - primary

That is eleven primary clocks of the sixteen. The edge-clock inputs of a side
can come directly from the PLLs of the same side's corners (``EHXPLL_UL`` or
``EHXPLL_LL`` on the left, ``EHXPLL_UR`` or ``EHXPLL_LR`` on the right) or
from the side's PCLK pins. The ``ECLKBRIDGECS`` of a side selects between the
edge clocks of that side's two banks (its inputs are the ``ECLKI`` of banks 7
and 6, or 2 and 3). It cannot carry an edge clock to the other side, so the
option of one lane PLL for both sides is not available, and each side keeps
its own lane PLL.

Each lane bank has its own ``ECLKSYNCB`` driven by the side's lane PLL. The
``CLKDIVF`` of a side divides the edge clock of its upper bank. The lanes of
the lower bank use their own bank's edge clock with that word clock, so the
skew between the two banks' edge clocks must stay inside the ECLK-to-SCLK
window of the IDDRX2F and ODDRX2F. This concerns sample links 2 and 5 and
both neighbour links. We take the skew as below 0.30 ns (A) and the window
as a quarter of the edge-clock period, ± 0.89 ns (A). Neither figure is
checked. nextpnr reports no delay for clock nets that end only at I/O
registers, and the flow has no other source for it.

Reference multiplexer
---------------------

The architecture put a DCSC between the two 40.08 MHz sources and the PLLs.
nextpnr 0.11.1 cannot route a DCSC output to a PLL ``CLKI``. Router2 stops
with ``Failed to route arc 0.0 of net 'ref_clk', from X0/Y0/G_DCSOUT_DCS0 to
X1/Y4/CLKI_PLL`` and router1 fails an internal assertion. We therefore build
the reference multiplexer from one LUT, selected by the clock monitor in
``osc_clk``, and route it to the three PLLs through general routing. A switch
glitches the reference, which is harmless because every PLL-derived domain is
held in reset until the PLLs relock (see Clock loss and fallback in the
specification). The same probe routed with the LUT multiplexer.

General routing adds jitter to the reference. The lane PLLs see it within
their loop bandwidth and pass it to the sampling clock. The sample links are
mesochronous and each lane is centred by its DELAYF, so slow phase wander is
tracked, but the jitter must still be measured on the board, and until then
it is an assumed figure.

Because the reference passes through a LUT, nextpnr does not derive the PLL
output frequencies. In the probe every PLL-derived clock was checked against
the 12 MHz default (``'fit_clk': ... (PASS at 12.00 MHz)``). The flow must
constrain ``tick_clk``, ``fit_clk``, ``sort_clk``, both ``lane_clk`` and both
``lane_eclk`` by name, and the release check must fail on any clock checked
at the default.

PLL settings
------------

==============  =====  ======  ==========  ===============================
PLL             Input  VCO     Feedback    Outputs
==============  =====  ======  ==========  ===============================
core (UL)       40.08  480.96  ``CLKOP``   ``CLKOP`` /12, ``CLKOS`` /4,
                                           ``CLKOS2`` /6
lane (LL, LR)   40.08  561.12  ``CLKOP``   ``CLKOP`` /2
Ethernet (UR)   25     625     ``CLKOP``   ``CLKOP`` /5, ``CLKOS`` /5 at
                                           90 degrees
==============  =====  ======  ==========  ===============================

All frequencies are in MHz. ``CLKI_DIV`` is 1 everywhere, ``CLKFB_DIV`` is 1,
7 and 5. The 90 degree shift of ``eth_clk90`` is 2.0 ns, 1.25 VCO periods,
set as one coarse phase step more than ``CLKOP`` and two fine steps of an
eighth (``CLKOS_CPHASE`` = ``CLKOP_CPHASE`` + 1, ``CLKOS_FPHASE`` = 2).

Resets
------

The power-on reset comes from a counter in ``osc_clk`` that runs from
configuration. It releases ``osc_clk_rst`` after 1024 oscillator cycles.
Every other reset is asserted asynchronously and released by a
``reset_sync`` in its own domain:

=================  ==========================================================
Reset              Asserted while
=================  ==========================================================
``osc_clk_rst``    power-on count not done
``exp_clk_rst``    ``osc_clk_rst`` only, so a clock loss leaves the burst
                   counter and the command decoder as they were
``tick_clk_rst``   ``osc_clk_rst``, control bit 5 (not a PLL unlock)
``fit_clk_rst``    ``osc_clk_rst``, core PLL unlocked, clock switch, control
                   bit 1
``sort_clk_rst``   ``osc_clk_rst``, core PLL unlocked, clock switch, control
                   bit 2
``lane_clk_rst``   ``osc_clk_rst``, lane PLL of the side unlocked, clock
                   switch, control bit 3 (left) or 4 (right)
``eth_clk_rst``    Ethernet PLL unlocked, ``osc_clk_rst``
``rx_clk_rst``     ``eth_clk_rst``
=================  ==========================================================

A clock switch unlocks the core and lane PLLs, so it resets ``fit_clk``,
``sort_clk`` and both ``lane_clk`` domains together. ``tick_clk`` is stopped
instead of reset: its ``DCCA`` enable is low from the moment loss is declared
until the core PLL has locked again, so the free-running tick, the burst base
and the read side of the trigger FIFO keep their state. The Ethernet domains
do not depend on the 40.08 MHz reference and keep running. What each reset
clears and keeps is given in the specification.

The ``fit_clk``, ``sort_clk`` and ``lane_clk`` resets are trees. The domain
synchronizer in ``reset_control`` sits with the other domain synchronizers
and drives only the set inputs of the two registers in each branch
synchronizer (26 branches in ``fit_clk``, 3 in ``sort_clk``, 5 per side in
``lane_clk``). Each branch drives the resets of one group, so the placer puts
it with that group, and the only reset net that crosses the device is the
lightly loaded one into the branches. Before the tree the fit reset reached
3,751 asynchronous reset inputs straight from the domain synchronizer
(synthesized netlist of ``30013b3``), and through logic the full flags of the
sorter's lane FIFOs and from there the mergers. ``tools/reset_fanout.py``
lists the sinks of every synchronizer of a synthesized netlist, and
``tools/boundary_paths.py`` the logic levels between the units of one clock.
