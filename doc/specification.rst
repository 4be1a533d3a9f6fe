Calorimeter trigger board specification
=======================================

The board takes 24 supercell trigger sums on six sample links, finds and fits
every temporal peak, keeps the peaks that are spatial maxima, sorts them in
time and sends primitives to the central trigger processor over one gigabit
Ethernet port. The same port carries the register bus. The device is an
LFE5U-85F-8BG381.

This document is the contract between the units. Every width, rounding and
frame layout that two units or the model share is fixed here. Bit 0 is the
least significant bit of every field. Multi-byte fields on Ethernet are big
endian.

Clocks
------

=============  ==========  ==================================================
Clock          Frequency   Source and use
=============  ==========  ==================================================
``exp_clk``    40.08 MHz   experiment clock pin; command decoder, burst
                           counter, clock monitor input
``osc_clk``    40.08 MHz   local oscillator pin; clock monitor, power-on
                           reset, standalone reference
``tick_clk``   40.08 MHz   core PLL; free-running tick, burst base, trigger
                           FIFO read side
``fit_clk``    120.24 MHz  core PLL; aligner, fit, spatial finder, neighbour
                           transmit queues, mergers, spectra
``sort_clk``   80.16 MHz   core PLL; sorter rings, reader, windows
``lane_eclk``  280.56 MHz  lane PLL of each side; IDDRX2F and ODDRX2F
``lane_clk``   140.28 MHz  ``lane_eclk`` / 2 per side; gearboxes, link
                           receivers, neighbour link transmit and receive
``eth_clk``    125 MHz     Ethernet PLL; MAC transmit, framer, registers
``eth_clk90``  125 MHz     Ethernet PLL, 90 degrees; RGMII ``TXC``
``rx_clk``     125 MHz     PHY ``RXC`` pin; MAC receive
=============  ==========  ==================================================

The core PLL runs its VCO at 480.96 MHz from the 40.08 MHz reference and
divides it by 12 (``tick_clk``), 4 (``fit_clk``) and 6 (``sort_clk``). Each
lane PLL runs at 561.12 MHz and divides by 2. The Ethernet PLL runs at 625 MHz
from the 25 MHz oscillator and divides by 5 twice, at 0 and 90 degrees. The
reference of the core and lane PLLs is the experiment clock, or the local
oscillator during a fallback or in standalone operation. Every crossing
between two clocks is treated as asynchronous, including outputs of one PLL.

External interface timing
-------------------------

Every external data input is captured in its I/O cell and every output is
launched from one, so the pin timing is set by the I/O registers and the
clock network, not by the placement. nextpnr does not time the pad side of
these registers. The budgets below therefore combine the ECP5 and ECP5-5G
Family Data Sheet (External Switching Characteristics) with figures for the
parts outside the device. Every figure marked (A) is assumed until the
part, the sender or the board is fixed. The routed delays between the I/O
registers and the fabric are checked as ordinary paths of their clocks.

The IDDRX1F setup and hold times for a clock from a PCLK pin (GDDRX1,
centred) are taken as 0.50 ns each (A). The data sheet figure was not
available to us. For comparison, the ECP5 and ECP5-5G High-Speed I/O
Interface technical note (Timing Analysis for High-Speed DDR Interfaces)
quotes 0.32 ns each for the edge-clocked GDDRX2 receiver at 400 MHz.

**RGMII receive** (``rgmii_rxd``, ``rgmii_rx_ctl`` on IDDRX1F, ``rx_clk``
from ``rgmii_rxc`` on a PCLK pin). The PHY runs in its internal delay mode
(RGMII-ID) and delays ``RXC`` against the data.

=====================================================  ========
Item                                                   ns
=====================================================  ========
bit time at 125 MHz, both edges                        4.00
``RXC`` delay in the PHY (A)                           2.00 ± 0.50
board skew ``RXC`` to data (A)                         ± 0.20
setup at the pins, 2.00 − 0.50 − 0.20                  1.30
hold at the pins, 4.00 − 2.00 − 0.50 − 0.20            1.30
IDDRX1F setup, hold (A)                                0.50, 0.50
margin, setup and hold                                 0.80, 0.80
=====================================================  ========

**RGMII transmit** (``rgmii_txd``, ``rgmii_tx_ctl`` from ODDRX1F on
``eth_clk``, ``rgmii_txc`` from an ODDRX1F on ``eth_clk90``). The clock edge
leaves 2.00 ns after the data edge, so the PHY needs no internal delay on
transmit.

=====================================================  ========
Item                                                   ns
=====================================================  ========
``TXC`` after data, 90 degrees of 8.00 ns              2.00
skew between ODDRX1F outputs (A)                       ± 0.20
phase error of ``eth_clk90`` against ``eth_clk`` (A)   ± 0.10
clock network skew between the two clocks (A)          ± 0.10
board skew (A)                                         ± 0.10
setup and hold at the PHY, 2.00 − 0.50                 1.50
PHY setup and hold without internal delay (A)          1.00
margin, setup and hold                                 0.50
=====================================================  ========

**Command line** (``cmd_in`` on an IDDRX1F in bank 0, ``exp_clk`` from a
PCLK pin). One bit is sampled on each edge of ``exp_clk``. The sender is
taken to launch each bit centred on its sampling edge, as part of the
assumed command-line format.

=====================================================  ========
Item                                                   ns
=====================================================  ========
bit time, half of 24.95 ns                             12.48
sender and cable skew against ``exp_clk`` (A)          ± 2.00
IDDRX1F setup, hold (A)                                0.50, 0.50
margin, setup and hold, 6.24 − 2.00 − 0.50             3.74, 3.74
=====================================================  ========

**Sample links** (``sample_rx`` through DELAYF into IDDRX2F, 561.12 Mb/s).
Each lane is centred by its own DELAYF, so static skew between lanes is
taken out by the acquisition and does not appear below. The DELAYF delays the
data and not the edge clock, so it does not take out the skew between the
edge clocks of the two banks of a side, which the lower bank's IDDRX2F sees
against its word clock. That skew is an assumed figure, unchecked (Clock and
reset plan, Clock sources and PLL sites). The DELAYF has 128 taps of 25 ps
(A), 3.2 ns in all, which is more than one bit, so the centring can always
reach the middle of an eye.

=====================================================  ========
Item                                                   ns
=====================================================  ========
bit time at 561.12 Mb/s                                1.782
IDDRX2F setup plus hold, centred, edge clock (A)       0.64
sender jitter and serializer skew within a bit (A)     0.30
lane PLL jitter, LUT reference multiplexer (A)         0.15
cable and connector inter-symbol interference (A)      0.20
centring error, one tap either side                    0.05
eye left                                               0.44
=====================================================  ========

The eye left is ± 0.22 ns about the centre, about nine taps either way. The
IDDRX2F figure takes the technical note's 0.32 ns each at 400 MHz for the
280.56 MHz edge clock.

Channel numbering
-----------------

``channel = 12 * column + row`` with ``row`` 0 to 11 and ``column`` 0 or 1.
Sample link ``l`` carries channels ``4l`` to ``4l+3``, so links 0 to 2 carry
column 0 and links 3 to 5 carry column 1. Fit engine ``e`` (0 to 7) handles
channels ``3e``, ``3e+1`` and ``3e+2``, which it serves in slots 0, 1 and 2 of
each tick. Engines 0 to 3 serve column 0 and engines 4 to 7 serve column 1.
Everything downstream of the fit keeps these eight lanes apart up to the
sorter rings.

The global column of a board's column is ``2 * board + column``, so the left
neighbour's right column has a lower global column and the right neighbour's
left column a higher one.

Time axis
---------

One 48-bit free-running tick count ``F`` runs in ``tick_clk`` from power-up
and is never cleared. Every time inside the board is a free-running tick.
Start of burst is an event that records the free-running tick ``F_sob`` at
which it took effect. The burst-relative tick of an event at ``F`` is
``F - base(F)`` modulo 2^32, where ``base(F)`` is the ``F_sob`` of the latest
start of burst at or before ``F``. Units keep the current and the previous
base, so data already in flight when a start of burst arrives still gets the
base that applied when it was sampled. Before the first start of burst the
base is 0.

Burst-relative ticks are used only where data leaves the board: primitives,
special records, neighbour frames and the sample-frame count check.

Command line and bursts
-----------------------

``cmd_in`` carries two bits per tick and is sampled by a DDR input on
``exp_clk``. The bit sampled on the rising edge is the trigger of that tick,
so triggers can come on consecutive ticks. The bit sampled on the falling
edge carries serial broadcast commands. A command is a start bit (1), an
8-bit code sent least significant bit first and a parity bit that makes the
number of ones in code and parity even, ten ticks in all. The line is 0 when
idle, and a new start bit can follow the parity bit at once. Burst tick 0 of
a start of burst is the tick after its parity bit.

========  ==================================================================
Code      Command
========  ==================================================================
``0x01``  start of burst
``0x02``  end of burst
``0x03``  burst-count report
other     ignored
========  ==================================================================

This format is an assumed figure until the sender confirms it. A parity
error discards the command and counts it (``0x0409``).

The decoder and the burst counter run in ``exp_clk``, so a start of burst is
seen whenever the experiment clock runs, even while the board is still
switching back from its oscillator. A free-running counter ``X`` (48 bits)
counts every ``exp_clk`` tick and is never cleared. Start of burst records
``X_sob``, and the burst counter is ``E = X - X_sob`` modulo 2^32. End of burst
latches ``E`` as the burst tick count, and the report command sends the
latched value as a special record (type 4, source 5) into the primitive
stream. The burst number (16 bits) counts starts of burst. A trigger stores
``E`` of its tick in the trigger FIFO (1024 entries, ``exp_clk`` to
``tick_clk``) and is counted. A trigger that finds the FIFO full is counted
but not stored.

``tick_clk`` keeps a Gray-coded copy of ``X`` and receives ``X_sob`` as held
data with each start of burst. It measures the offset ``F - X`` once, when the
core PLL has locked on the experiment clock, and keeps it until the next
relock. A start of burst takes effect at ``F_sob = X_sob + offset``, so the
base does not depend on the delay of the event's own crossing.

After a clock switch the tick domain measures the offset again and sets its
base from the exp_clk counter (``base = X_sob + offset``) as soon as the core
PLL has locked on the experiment clock. A start of burst that arrived while
the board was still on its oscillator is therefore not missed. Until the
first start of burst has been applied there is no ``X_sob``, so the base
stays 0 through the switch to the experiment clock after power-up and any
return before that start of burst, and no base change is sent. The clock
monitor keeps a bit that every loss and every forced switch to the oscillator
sets and the next start of burst clears, and it starts clear at power-up. If
it is clear at relock, either a start of burst came after the switch or no
burst has been interrupted since power-up. The base is then taken at relock,
and the fallback flag clears once every sample link is acquired. Otherwise
``E`` may have lost the ticks of an outage and the base is still that of the
burst before the switch, so the flag stays set until the next start of burst
that finds every sample link acquired.

Sample link
-----------

A link carries one 70-bit frame per tick on five lanes of 14 bits. The frame
is an extended Hamming code word with positions 0 to 69:

* position 0 is the overall parity (even parity over positions 1 to 69)
* positions 1, 2, 4, 8, 16, 32 and 64 are Hamming parity bits; parity ``2^k``
  makes the XOR of every position ``p`` with bit ``k`` of ``p`` set equal to 0
* the other 62 positions, in increasing order, carry data bits 0 to 61

The data word is ``{count[5:0], s3[13:0], s2[13:0], s1[13:0], s0[13:0]}``,
where ``sk`` is the unsigned sample of channel ``4l+k`` and ``count`` is the
low 6 bits of the sender's burst-relative tick of those samples.

Lane ``k`` carries code word positions ``14k`` to ``14k+13``, lowest position
first in time. Lane ``k`` of link ``l`` is top-level lane ``5l+k``.

Decoding gives one of: clean, corrected (single bit, position reported) or
uncorrectable (double error, or a syndrome that points outside the word).

The count check accepts ``count == previous + 1`` (mod 64) and also a restart
at 0, which the sender produces at its start of burst. A count 0 that does
not follow is a restart, unless the frame before it was a count 0 that did
not follow either. A burst whose last frame had count 0 therefore restarts
cleanly (counts 63, 0, 0, 1). A training word never decodes clean (its five
lanes carry an odd number of ones), so it is never taken as a restart. A word
that is all zeros on all five lanes (lanes held low) is a code word of count
0, and the receiver takes it as an uncorrectable frame, so lanes held low
give no restart. Any other count is a count error. A frame with a
count error or an uncorrectable frame stands for the count that was expected,
so the frame after it is judged against the next count and one wrong count
costs one frame. A restart right after count 63 cannot be told from the normal
wrap and is not flagged. The receiver marks every restart it accepts, and the
aligner judges it against the other links and the board's own start of burst
(Aligned sample set).

The training word of a lane is ``14'b00000001111111`` (seven ones first in
time). Its 14 rotations are all different. PRBS-7 (``x^7 + x^6 + 1``) runs on
every lane of a link when the register bus enables it, and the checker is self
synchronising. Its error counters count checker mismatches, three for each
isolated line error.

Sample link acquisition
-----------------------

The links are one-way, so the board acquires from live frames and never asks
a digitizer for training. Each lane has a DELAYF in front of an IDDRX2F on
``lane_eclk`` and a 4-to-14 bit gearbox on ``lane_clk``. The receiver steps
through the 14 bit offsets of each lane and the relative skew of the five
lanes until 16 consecutive frames decode clean with consecutive counts (a
restart at 0 is consecutive). Corrected frames do not count towards the lock,
because a wrong skew decodes about one frame in four as corrected. The link
is then aligned, and the alignment stays fixed while it is locked.

The search is ordered so that the common cases are fast. The offsets, skews
and DELAYF taps of the last lock are kept in registers that a reset of
``lane_clk`` does not clear, and they are tried first: after a reset of the
lane domain in mid-traffic a link locks again from live frames in about
5 us (the taps are restored by stepping, then 16 frames are judged). If that
fails, lane 4's offset is found alone as the rotation at which its six count
bits count up by one, and the other lanes are tried at a slip of one bit
either way from their last alignment (81 cases, about 21 us). Only then is
every skew tried for each slip, about 10 ms per full pass. At power-up no
alignment is stored, so a link whose lanes are skewed locks after training or
by the full search. A lane whose
sampling point sits on an eye edge after a clock switch can need several
passes, a few tens of milliseconds.

When a lane carries the training word (after the digitizer's own reset or
relock), its DELAYF is centred on the training edges. Otherwise it is centred
on live data, where the position reported by a corrected frame names the lane
of the corrected bit. A lane whose corrections cluster at one end of its eye
is moved one tap away from that end. The taps of every lane are readable
(``0x0200 + 16l + 12``).

Alignment is checked on every frame. Four frames that are not clean
(corrected, uncorrectable or with a count error) within a window of 16 frames
drop the link, which is then not live, counts its frames as dropped and
acquires again by itself. The windows are blocks of 16 frames counted from
the lock, and a bad frame that is the last of a block is counted in the next
block. Corrected frames count, because a lane that has
slipped by one bit can decode as corrected on every frame. PRBS-7 checking
runs only while enabled by its register and counts errors per lane.

Acquisition from live data needs words that change. A lane whose 14 bits
repeat every frame (a constant or zero baseline, and lane 3 carries sample
bits only) decodes alike at a slip of one bit, so it can lock one bit off and
drops at the first change of its data.

Frame acceptance
~~~~~~~~~~~~~~~~

Every frame of an aligned link waits one frame in a hold before it enters the
link buffer, so that the frame after it can be judged too. Here a frame is
clean when it decodes clean and its count follows. A frame goes in as live
data if

* it is clean, and the frame before it or the frame after it is clean
* it is corrected with its count following, the frame after it is clean, and
  the 4096 frames before it on the aligned link were all clean (102.2 us)

Otherwise it goes in as a placeholder that is not live and is counted as
dropped (``0x0200 + 16l + 4``). The count of clean frames starts full at
power-up, is kept through a reset of the lane domain and while the link
acquires, and restarts at every frame that is not clean. After a lock the
frame that completed it counts as the clean frame before the first one. The
frame in the hold is discarded when the link drops its alignment or its lane
domain is reset. The hold adds one tick to the link latency.

The sample links need senders mesochronous with the board's reference. With
the board on its oscillator and the digitizers on another clock, the sampling
point of every lane drifts through its eye by one bit (1.782 ns) every
1.782 ns divided by the frequency offset, 476 ticks at 150 ppm. As it crosses
the edge the lane gives frames with several wrong bits between clean ones,
until the loss rule drops the link. Extended Hamming cannot tell three wrong
bits from one. Random words in lanes 0 to 3, with the count in lane 4 intact,
decode as corrected about one time in two and as clean about one time in 128,
so without the rules above a slipping lane passes many wrong frames as data.
The figures of the rules follow from two cases:

* A link with a bit error ratio of 10^-12 gives a corrected frame about once
  in 356 s (70 bits a frame at 40.08 MHz). Another frame that is not clean
  falls among the 4096 before it with a probability of 3 x 10^-7, so the
  rules refuse practically no real correction, and an isolated error costs
  no other frame.
* 4096 frames are longer than the time between two slips for every offset
  above 17.4 ppm. There a link that has slipped once never trusts a
  correction again while it stays on the oscillator, so only the first
  frame of its first slip can pass as a corrected frame, and only when a
  clean frame follows it.

The rules cannot remove every wrong frame. A frame whose wrong bits form a
code word decodes clean, and it passes when a clean frame stands next to
it. Such words appear at the start of a slip, before the first frame that
fails. Standalone operation with live data therefore needs the senders on
the board's reference, as in normal operation.

Aligned sample set
------------------

The aligner in ``fit_clk`` reads the six link buffers in step by count and
emits at most one set every three ``fit_clk`` cycles:

================  =======  ==================================================
Field             Width    Meaning
================  =======  ==================================================
``set_valid``     1        a set is presented this cycle
``set_tick``      48       free-running tick of the samples
``set_live``      6        per link, the samples are real data
``set_restart``   1        the links restarted their count with this set
``set_sample``    24 x 14  unsigned samples, channel ``c`` at ``[14c+13:14c]``
================  =======  ==================================================

The first set after an acquisition, or after more than 40 ticks without a
set, is placed from the count: ``set_tick`` is the free-running tick
congruent modulo 64 to ``count + base`` that lies nearest to the current
free-running tick minus the nominal link latency register. After that, a set
whose count follows the previous one is simply the next tick, because the
senders' samples stay one tick apart, also across their start of burst.
A tick step at a later start of burst (senders restarting a few ticks off
the board's start of burst) moves the axis. A step forward reports the
skipped ticks as lost, and a step back loses nothing.

Each base places or corrects one restart, the one of its own start of burst,
whether or not the receiver flagged it. A base is open from its arrival in
``fit_clk`` until the reference tick (the free-running tick minus the
nominal link latency register) reaches the base plus 32 ticks, its decision
point, or until the next base arrives. A base that arrives after its
decision point stays open for 64 ticks, for a flagged restart only. The
placement of a restart from its base therefore holds while the nominal
latency is within 32 ticks of the links' real one, less the senders' own
offset.

* A flagged restart while a base is open is placed from that base:
  ``set_tick`` is the tick congruent to the base modulo 64 nearest to the
  reference tick.
* The exception is a flagged restart that comes after the run has passed a
  count 0 of its own (not flagged) whose reference tick lies at or after
  the open base minus 32. That count 0 may have been the base's own restart
  right after count 63, and the flagged one then belongs to the next start
  of burst, so the run goes on and the restart waits.
* A flagged restart with no open base goes on with the run and waits up to
  64 ticks for a base.
* A waiting restart is corrected by a base that arrives after it at once,
  and by an open base that arrived before it at that base's decision point.
  When the next base arrives while a restart waits for the open one, the
  restart is corrected by whichever of the two bases moves the axis less.
  The new base stays open when the restart went with the one before.
* A base that has placed or corrected nothing by its decision point
  corrects the run there: the senders' restart was right after their count
  63, so it was not flagged and the count ran on. Every set of the run has a
  tick congruent to its count plus one offset modulo 64, and after the start
  of burst that offset must be the base.

A correction shifts the axis by the base minus the run's offset (modulo 64,
signed) from the next set on, and counts a tick step (``0x01A8``) when it is
not 0. A step forward reports the skipped ticks as lost, except at the first
start of burst. Its sets then carry the base's ticks, and the sets between the
restart and the correction keep the old placement. This is a step at the
first start of burst, whose senders' counts were unrelated to the board's
axis, and at a start of burst whose senders restart off the board's. At
other starts of burst it is 0, because the senders and the board agree on
the tick of the start of burst. A base replaced by the next one before its
decision point makes no correction of its own, so of two starts of burst a
few tens of ticks apart, the second sets the axis.

Every sender restarts at the start of burst, so the joined links restart in
the same set. A restart on some joined links while another joined link
delivers live samples that follow on is a fault of the restarting links (for
example a sender reset on its own).
Their heads are dropped and counted at ``0x01A7``, they leave, and they join
again like a link that locks again, while the set of the other links is the
next tick. When every joined live head restarts, the restart is taken as the
start of burst, and a joined link whose head does not restart leaves
instead. With no base within 64 ticks such a restart does not move the
axis, because its set is the next tick and no correction follows.

A set placed from its count takes the base of the burst that its samples
belong to. From the arrival of a new base until the restart has been
emitted, that is the previous base, because frames of the burst before can
still be in the buffers. The new base applies once the restart has been
emitted or the free-running tick minus the nominal link latency register has
reached the new base, whichever comes first. The second condition places a
burst whose restart frame was lost, for example while every link was out.

A link that locks again joins when its head reaches the count of the joined
links. When its live head is behind theirs instead, because its latency is
larger, the joined links wait for it: the set after each round that finds
it behind is held back while its older heads are dropped, which brings it
one count nearer, for at most 31 rounds in a row. So a link joins again
over the whole skew that the sample link buffer covers (see Buffers), also
after every link dropped at once. The wait raises the
latency of the other links by its length, because sets never leave faster
than one per tick.

A link that drops its alignment stays joined until it has delivered the
entries that its buffer held when it dropped: they were written while the
link was aligned and wait only for the slower links, so their live samples
go into their sets like any others. The aligner counts them from the buffer
level once the last entry written before the drop has crossed (12
``fit_clk`` cycles after the drop is seen; the receiver writes nothing more
until it locks again, at least 20 frames later), and the link leaves once
that many entries have been popped, also when it has locked again
meanwhile; its later entries are read as those of a link that locks again.
While it drains, a set does not wait for it. A link that is not aligned and
not draining delivers ``set_live`` low, and its four channels find no peak
until four live samples have been seen again.

Lost sample frames
------------------

The aligner reports the ticks whose frames never reach a set as lost data. A
link is watched from the first set it delivers an entry to until the next
reset of ``fit_clk``. A set to which a watched link delivers nothing loses
its tick. This happens when the link has lost its alignment, when its lane
domain is reset, when its buffer stayed empty until the aligner let it go,
or when it left for a restart of its own. A word of all zeros, which lanes
held low give, is an uncorrectable frame, so a link whose lanes go low
delivers placeholders until it drops its alignment and loses its ticks from
then on. The entries still in its buffer when it drops are delivered (see
Aligned sample set), and a placeholder among them counts as a lost tick like
the frames after the drop. So the loss starts at the first bad frame of the
outage whose set is emitted after the drop, which is the first bad frame
itself when the other links are slower by four ticks or more, and at the
latest the fourth bad frame, which drops the link. No live sample received
before the outage is lost.
A set placed from its count after ticks with no set at all, because every
link was out, also loses every tick between the previous set and this one.
This holds for a restart placed from the new base too. The step at the first
start of burst, from the senders' own count to the board's base, is not a
loss. At a later start of burst a step forward reports the skipped ticks as
lost, and a step back loses nothing.
The placeholder of a bad or refused frame that reaches its set while its link
is aligned is not a loss,
because the link's own counters (``0x0200 + 16l + 2``, ``+ 3`` and ``+ 4``)
already count it.

Lost ticks gather in one pending record (type 3, source 4):

=========  ==================================================================
Field      Value
=========  ==================================================================
count      lost ticks, saturating at 65535; a tick counts once however many
           links missed it
tick       burst-relative tick that follows the last set before the first
           lost tick (for a lane reset, the first tick that its links did not
           deliver)
=========  ==================================================================

The record is sent once a set is again delivered by every watched link, but
not before 1024 ``fit_clk`` cycles (8.5 us) after it opened. While a link
stays out it is sent after 4095 cycles (34.1 us), so a link that never
returns gives one record about every 34 us. A tick lost in the cycle a record
is sent opens the next one. While every link is out no set is emitted, so
that loss is reported once the first link delivers again. The first
primitive behind the record in the stream towards the framer carries flag
bit 1 (late or lost data). That order is the framer's. On the wire the
flagged primitive is one of the record's frame or the first of a later
frame, because a frame carries its primitives ahead of its records.

The record crosses into ``eth_clk`` through a FIFO of four entries and waits
in the aligner while that FIFO is full, so it is never dropped. A reset of
``fit_clk`` clears the pending record and the watched links. The ticks that
such a reset may have emptied are reported by the sorter in a record of the
same type and source (see Resets).

Fit arithmetic
--------------

All quantities are integers. ``>>`` is an arithmetic shift (floor). ``//`` is
floor division of non-negative integers.

============  =====================================  ==========================
Quantity      Definition                             Range and width
============  =====================================  ==========================
``d_i``       ``sample_i - pedestal`` (i = 0..3)     signed 15 bits
peak          ``d0 < d1 < d2 >= d3`` and             ``threshold`` unsigned 14
              ``d2 > threshold``
``P``         ``d2 - d1``                            1 to 32767
``Q``         ``d2 - d3``                            0 to 32767
``D``         ``P + Q``                              1 to 65534, 16 bits
``B``         ``P - Q``                              ``|B| <= D``, signed 16
``xv``        ``sign(B) * ((|B| << 11) // D)``       -2048 to 2048, 1/4096 tick
``ymax``      ``4*d2 + ((B * xv) >> 12)``            1 to 131071, 1/4 count
``E``         ``min(65535, (gain * ymax) >> 14)``    unsigned 16
``r``         ``((256 - alpha) * ymax << 7) // D``   below 2^31, 1/65536 tick^2
``S``         ``isqrt(r)``                           below 2^16, 1/256 tick
``onset``     ``(xv >> 4) - S``                      -46468 to 128, 1/256 tick
============  =====================================  ==========================

``gain`` is unsigned 16 bits with 12 fraction bits (4096 is a gain of 1).
``alpha`` is unsigned 8 bits in units of 1/256, so the crossing fraction is
``alpha/256``. ``xv`` is the vertex offset from the ``d2`` sample, ``ymax``
the parabola maximum, ``r`` is ``2(1-alpha)ymax/D`` and ``S`` its square root.
The onset is not clamped. It is the time at which the parabola crosses
``alpha * ymax`` on its rising side, measured from the tick of ``d2`` and
rounded down to 1/256 tick.

The onset of a candidate whose ``d2`` was sampled at free-running tick ``T``
is ``T*256 + onset``. Its onset tick is ``(T*256 + onset) >> 8`` and its fine
time ``(T*256 + onset) & 255``.

Candidate stream
----------------

Each fit engine emits one result per slot in lockstep with the other engines,
a fixed number of cycles after the set entered:

=================  =====  =====================================================
Field              Width  Meaning
=================  =====  =====================================================
``res_valid``      1      a slot result is presented this cycle
``res_slot``       2      slot 0, 1 or 2 (channel ``3e + slot``)
``res_tick``       48     free-running tick of ``d2``
``res_peak``       1      the channel has a candidate at ``res_tick``
``res_energy``     16     ``E``
``res_onset``      17     ``onset``, signed, 1/256 tick relative to ``res_tick``
=================  =====  =====================================================

Slots of one tick come out on three consecutive cycles, slot 0 first. A
result with ``res_slot == 2`` closes tick ``res_tick`` for the engine.

Every result with ``res_peak`` set adds one to the peak counter of its
channel (``0x0180 + c``) and one to bin ``min(1023, E >> shift)`` of the
channel's spectrum, where ``shift`` is the spectrum shift (``0x0164``). Bins
saturate at ``2^32 - 1``. Candidates count whether or not they become
clusters, so a candidate that the spatial finder or a merger discards is
still in the spectrum.

Spatial cluster finder
----------------------

A candidate at row ``r``, column ``c``, tick ``t`` is an in-board maximum when
it wins against every candidate of the in-board neighbours (rows ``r-1`` and
``r+1`` of its column, row ``r`` of the other column) whose tick lies in
``[t - Ws, t + Ws]``. It wins against a neighbour with a lower row or lower
global column when its energy is strictly greater, and against a neighbour
with a higher row or higher global column when its energy is greater or
equal. ``Ws`` is 0 to 3 ticks, default 1.

The finder emits, per lane, the in-board maxima in tick order with their
energy, onset and channel, and passes every candidate of the lane unchanged
to the neighbour transmitter of its column's side.

The finder sees the candidates of all 24 channels of one tick at a time, one
tick later than the last result of that tick, and keeps the ticks from
``t - Ws`` to ``t + Ws`` of every channel, so each comparison is made once
the later neighbour ticks are known. A candidate of an edge column is decided
locally here and again against the neighbour board in the merger. Energies
are compared as the 16-bit ``E`` that the neighbour link carries, so both
boards decide from the same numbers.

Neighbour link
--------------

Each direction of a side has two lanes of 14 bits per tick, and a frame spans
two ticks: 56 bits, an extended Hamming code word built like the sample frame
(overall parity at position 0, Hamming parity at 1, 2, 4, 8, 16 and 32, data
bits 0 to 48 at the other positions in increasing order). Lane ``k`` carries
positions ``28k`` to ``28k+27``, lowest first in time.

The 49-bit data word is ``{payload[43:0], status[1:0], type[2:0]}``:

===========  ======  ===========================================================
``type``     Name    Payload
===========  ======  ===========================================================
0            idle    ``[15:0]`` watermark ``w``: every peak with tick ``<= w``
                     has been sent; ``[43:28]`` a copy of ``w``
1            peak    ``[3:0]`` row, ``[19:4]`` energy, ``[35:20]`` tick; every
                     peak with a lower tick has been sent
2            mark    ``[15:0]`` first and ``[31:16]`` last tick of peaks
                     dropped at the sender; peaks up to ``last`` are sent or
                     dropped
3            burst   start of burst: later ticks are relative to the new base
4            train   ``44'hAB255451D1A``; no data
5 to 7       --      never sent; a receiver treats them as uncorrectable
===========  ======  ===========================================================

Until its first data a sender sends only ``train`` frames, all alike, and the
far end acquires on them. The training payload is chosen so that no rotation
of either lane word of a ``train`` frame, with any status, decodes as a clean
code word, so a receiver can lock on training only at the true bit offset.
The copy of the watermark in an ``idle`` frame travels on lane 1, whose bits
would otherwise be the same in every ``idle`` frame. A lane 1 that is off by
any number of bits therefore garbles the copy.

``status[0]`` is set while the sender's receive side of this link is aligned,
and ``status[1]`` while the sender is in clock fallback. Ticks are the low 16
bits of the sender's burst-relative tick. The receiver extends them to its
free-running axis with the base of the burst that the last ``burst`` frame
announced, choosing the value nearest to its own current tick.
Peaks of the first two ticks of a burst may go on either side of the
``burst`` frame, and the far end extends both to the same tick.

The receiver pairs the ``burst`` frames with its own board's starts of burst
in order, and each waits at most 2048 ``fit_clk`` cycles (682 ticks) for the
other. A pair sets the base to the board's own base of that start of burst,
so a base never comes from another burst. A ``burst`` frame that has to wait
leaves the receiver without a base, and it and the frames after it count as
uncorrectable until its start of burst comes. If its wait ends first, the
receiver stays without a base until the next start of burst of its own.

A waiting start of burst is in doubt when the link goes down or a frame is
lost before its pair comes, or when it arrives before a good frame has
followed the last loss or the receiver's reset, because its ``burst`` frame
may be among the lost ones. It is in doubt too when it finds a ``burst``
frame whose wait has ended, or two starts of burst already waiting. While a
start of burst is in doubt, a data frame is taken only if its tick lies less
than 256 ticks above the watermark, as a frame of the old base does, and such
a frame ends the doubt. Every other data frame counts as uncorrectable. A
start of burst whose wait ends in doubt is taken as the far end's as well:
the receiver takes its own latest base, restarts the watermark and treats
the wait as one uncorrectable frame. A ``burst`` frame that arrives after
this, before the next start of burst and before any data frame has been
taken, is paired with it late (a far end that restarted for longer than the
wait). A start of burst whose wait ends without doubt was not the far end's,
and the base stays.

A ``burst`` frame lost while the link was down, or while the receiver was in
reset, is also caught by the ticks that follow it. An ``idle`` or ``mark``
frame whose tick lies within 256 ticks of the ticks counted since the board's
latest start of burst belongs to that burst. When the base differs from that
start of burst's base, the receiver takes its own latest base at once,
restarts the watermark, counts the frame as uncorrectable and pairs a
``burst`` frame that comes later as above. This holds for bursts longer than
512 ticks. A frame of the previous burst still in flight at the start of
burst is taken for the new burst's when the previous burst's length lies
within 256 ticks of a multiple of 65,536 ticks, and is then extended with
the new base.

The sender transmits every candidate of its edge column in tick order, at
most one per frame (20.04 M/s). It holds up to 32 in a queue. A candidate that
finds the queue full is dropped and counted, and the range of dropped ticks is
held in a pending mark. Further candidates up to the end of that tick are
dropped into the same mark, the mark enters the queue in tick order when a
place frees, and no ``idle`` frame is sent while a mark is pending, because
its watermark would pass the dropped ticks.

The queue works in ``fit_clk`` cycles, three per tick. The finder presents
the candidates of a tick in three consecutive cycles, rows ``3n + s`` in
cycle ``s``, lowest row first. A queue entry is a peak, which carries the
pending mark and a pending ``burst`` frame ahead of it, or a mark or
``burst`` frame alone. In each cycle the queue takes as many of the cycle's
candidates as it has free places. The first of them carries the pending
mark. When no candidate comes in a cycle with a free place, the pending mark
enters alone, unless candidates of its last tick may still come. A
``burst`` frame waits for the first candidate of the new burst, or enters
alone in the same way.

An entry leaves the queue one word at a time into the FIFO that crosses
into ``lane_clk``, and its place is free from the cycle after its last word
has left. The FIFO holds four words, and the serializer takes one at the
start of each frame. Under a lasting overload one place frees per frame.
Whether a pending mark takes it alone or together with a peak depends on
the cycle in which the writer sees the FIFO place that the serializer
freed, relative to the cycles that carry candidates. That cycle is set by
the phase between ``fit_clk`` and ``lane_clk``, which is fixed while the
PLLs stay locked but not known in advance. The number of peaks that a
lasting overload lets through therefore depends on that phase. The model
takes three figures of the testbench's phase. The writer sees the place
three ``fit_clk`` cycles after the first cycle of the tick in which the
serializer takes the word, it can fill three words ahead of the frame being
sent, and a frame takes a word four cycles after its write at the
earliest.

Every peak dropped is also reported in the primitive stream. The transmitter
passes the number dropped in each cycle, with their tick, to the sorter,
which sends them as overflow records (source 1 for the left side, 2 for the
right) and sets the overflow flag of the next primitive, as Transmitter
overflow records below describes. A side marked as having no neighbour
(``0x0163``) still counts its drops (``0x01A1``, ``0x01A2``) but reports
none, because no board decides from its frames.

Two lanes of 14 bits per tick carry 28 bits per tick, so a 56-bit frame
takes two ticks and a direction carries at most 20.04 M peaks/s. An edge
column can produce up to four candidates per tick for short periods, so the
queue of 32 and the ``mark`` frame are part of normal operation under load.
Frames of a direction are sent back to back, ``idle`` when nothing else is
due, and a ``burst`` frame goes out in order at the sender's start of burst.
An ``idle`` frame repeats the watermark of the last frame sent until a newer
watermark reaches the lane side, so the ``idle`` frames after a ``peak``
frame of tick ``T`` can carry ``T - 1``. A peak sent ahead of an ``idle``
frame therefore never lies above ``w + 1``.

Neighbour link acquisition
--------------------------

The receiver searches a common bit offset of 0 to 27 and an offset of lane 0
against lane 1 of 0, +1, -1, +2 or -2 bits, the common offset first. Both
lanes leave one serializer, so a skew of whole words between them is never
searched. Every frame is judged against the hypothesis:

- It counts towards the lock when it decodes clean and is a ``train`` frame
  with the exact payload, or a data frame (``idle``, ``peak`` or ``mark``)
  that passes the payload checks of the merger below and whose watermark (for
  a peak frame its tick minus one) lies 1 to 255 ticks above that of the data
  frame before it.
- It counts neither way when it is a clean data frame at the same watermark,
  the first clean data frame after training, or a clean ``burst`` frame
  without payload. Sixteen such frames in a row end the hypothesis, so a
  repeated word never locks.
- Any other frame ends the hypothesis at once.

Sixteen frames that count lock the link. While it is locked, four
uncorrectable frames within 16 drop it, and the search starts again at the
same alignment.

A hypothesis costs three frames (6 ticks), two while the gearbox settles and
one judged. The alignment of the last lock survives a reset of the lane domain
and is tried first, so after a reset of its own lane domain a receiver locks
again within 20 frames (40 ticks) on training or on idle frames that each
carry a new watermark, and within 36 frames (72 ticks) when every idle frame
is sent twice. A restart of the far end moves its frame boundary by whole
lane clocks, which one pass over the 28 common offsets (168 ticks) finds, so
such a link is back within about 250 ticks (6 us). A search from nothing
tries at most 140 hypotheses (840 ticks, 21 us) before the one that locks.
Each hypothesis that decodes a repeated word clean costs 16 frames more. A
far end whose watermark stands still, because its own sample links deliver
nothing, is not locked on until the watermark moves again.

Boundary merger
---------------

Each side has one merger. It holds the in-board maxima of its column until
the neighbour's watermark (the tick carried by an ``idle``, ``peak`` or
``mark`` frame, minus one for a peak frame) reaches ``t + Ws``, or until it
has waited ``Tm`` ticks. It then compares the candidate with the neighbour
peaks on the same row in ``[t - Ws, t + Ws]`` with the rule of the finder. A
candidate that wins is a cluster. A cluster is flagged ``boundary unknown``
when it was decided by timeout, while the link was down, or when its tick
lies within ``Ws`` of a range of ticks made unknown by a ``mark`` frame or by
an uncorrectable frame. An uncorrectable frame makes unknown every tick from
the last good frame's watermark plus one to the end given by the next good
frame: its tick for a ``peak`` frame, its last tick for a ``mark`` frame and
its watermark plus one for an ``idle`` frame. The ``idle`` frame closes one
tick higher because it can repeat the watermark of a lost ``peak`` frame,
which is one below that peak's tick.

A receiver that is not aligned misses frames, so the time it was down counts
as one uncorrectable frame: the first good frame after it makes the range
from the last good watermark plus one to its end unknown. A peak lost while
the link was down can otherwise meet a candidate decided after the link came
back, and both boards would report unflagged. Without a watermark (after a
reset of the receiver or a ``burst`` frame) the range starts 16383 ticks
below the first good frame's tick. Before the receiver has taken its first
base no such range is made, because the far end's ticks still lie on its own
axis and the range could cover the board's ticks of the first burst. A frame
whose tick lies below the watermark already received, and a frame of type 5 to
7, is treated as uncorrectable. So is a frame with a payload bit set that its
type leaves unused (``idle`` bits 16 to 27, ``peak`` above bit 35 or a row
above 11, ``mark`` above bit 31, any bit of ``burst``) and an ``idle`` frame
whose copy differs from its watermark, because only a garbled or misaligned
word can carry one. A ``train`` frame counts as uncorrectable too, because a
sender that trains again has restarted and may have lost peaks.
A ``burst`` frame resets the watermark. The frames declared uncorrectable
under Neighbour link while the base is missing or in doubt count here like
any other uncorrectable frame.

A side marked as having no neighbour decides every candidate at once,
unflagged, against no remote peak.

The merger keeps the in-board maxima of its column in arrival order, up to
1024 of them, and releases each one in that order once its decision is made.
The neighbour's watermark usually passes ``t + Ws`` within a few ticks. The
timeout ``Tm`` bounds the wait when the neighbour is slow or silent, so a
candidate never waits more than ``Tm`` ticks. A released cluster goes to its
lane's FIFO towards the sorter. That FIFO holds 32 clusters, which covers a
burst of 30 clusters above the pace of one per tick. A cluster that finds it
full is dropped, counted (``0x0315``) and reported by an overflow record
(type 1, source 3) with the tick of the first one dropped. The merger waits
only while the FIFO is in reset.

Cluster
-------

A cluster leaves the merger on its lane:

================  =====  ======================================================
Field             Width  Meaning
================  =====  ======================================================
``clu_valid``     1      a cluster is presented
``clu_tick``      48     free-running onset tick
``clu_fine``      8      fine time
``clu_energy``    16     ``E`` of the maximum
``clu_flags``     4      ``[3]`` clock fallback, ``[2]`` boundary unknown,
                         ``[1]`` late or lost data, ``[0]`` overflow
================  =====  ======================================================

Time sorter and coincidence
---------------------------

The sorter runs in ``sort_clk`` with one bin per clock, half a tick. The bin
of a cluster is ``2 * clu_tick + clu_fine[7]`` (48 bits), and its ring
address the low 12 bits. Each of the eight lanes has its own ring of 4096
bins, built from nine DP16KD in the 4096x4 true-dual-port mode, so one
lane's clusters never wait for another's. Every block holds four bits of all
4096 bins, so neither port needs an output multiplexer. A ring bin holds:

=========  =====  =========================================================
Field      Width  Meaning
=========  =====  =========================================================
count      4      clusters in the bin, saturating at 15
energy     20     sum of ``clu_energy``, saturating at 2^20 - 1
fine       8      smallest ``clu_fine`` in the bin
flags      4      OR of ``clu_flags``
=========  =====  =========================================================

Bits ``[3:0]`` are the count, ``[23:4]`` the energy, ``[31:24]`` the fine time
and ``[35:32]`` the flags. An empty bin is all zeros.

Port B of a ring performs the read-modify-write at one cluster per two
clocks, in fixed two-clock slots: a cluster starts only on the even clock of
a slot, and a slot whose FIFO is empty at its start stays empty. The order
is:

===========  ================================================================
Cycle        Action
===========  ================================================================
``2k``       cluster ``k`` leaves the input FIFO, the late rule is applied,
             read of bin ``b_k`` issued
``2k+1``     read in flight (output register)
``2k+2``     old value available; if ``b_k == b_{k-1}`` and ``k-1`` was
             written, the old value is replaced by cluster ``k-1``'s sum;
             sum formed and registered
``2k+3``     write of bin ``b_k`` issued
===========  ================================================================

Port A belongs to the reader. In every clock it reads bin ``rp`` and writes
zero to it in the same access (read before write). The reader trails the
current bin by ``D`` bins (default 802). A cluster is late when its bin is at
or before ``rp + 8``, counted, not written, and reported by the late flag on
the next primitive and by a special record. A cluster more than 64 bins
ahead of the current bin is an error, counted and reported the same way.
Because the RMW never touches a bin within 8 of ``rp``, the reader never sees
a partial sum and never clears a bin that a write is about to fill. The late
check and the write are three clocks apart, so the guard needs at least 3;
8 leaves 5 clocks of margin. Forwarding applies only from the cluster of the
slot just before, and only if that cluster was written: a late or too-far
cluster is never written and never forwarded, and the read issued for it is
not used, because its bin may be the one that port A clears in that clock.
A bin accepted lies between ``rp + 9`` and ``rp + D + 64``, which must stay
within the 4096-bin ring, so ``D`` is held between 16 and 4000.

After a reset of ``sort_clk`` or a write to ``D``, the reader clears all 4096
bins of every ring, one lap with the pointer advancing normally, before any
cluster is accepted. Clusters arriving in that time are dropped, counted and
reported as lost data with their tick range. The clear also erases clusters
that were already accepted into the ring, and after a reset the RAM may hold
stale sums, so every occupied bin that the clear reads is added to the lost
count and the lost-data record as well. A window still open when the clear
after a write to ``D`` starts is closed and sent. A window open at a reset
is discarded instead (see Resets).

The reader combines the eight rings' bins at ``rp``: counts add and saturate
at 15, energies add and saturate at 2^20 - 1, the fine time is the smallest
among occupied bins and the flags are ORed. A coincidence window opens at the
first occupied combined bin after the previous window closed and spans ``Wc``
bins (default 4, 1 to 15). It emits one primitive with the earliest cluster's
time, the saturated count and energy, and the ORed flags.

One ring per lane is needed because a lane can deliver a cluster on every
tick. When six alternate rows of an edge column peak every three ticks, two
clusters per tick reach the sorter from that column (80.16 M/s), twice what a
single ring's read-modify-write can take. A lane is three channels, each
peaking at most once per three ticks, so it never exceeds 40.08 M clusters/s,
which is exactly one ring's rate. Each ring is 4096 bins of 36 bits in nine
4096x4 DP16KD, 72 DP16KD for the eight rings. An arrangement of 1024x18
blocks would need eight per ring but a four-way output multiplexer on both
ports, which cost about 2,400 LUT4 and limited ``sort_clk``. The ring
spans 2048 ticks (51.1 us), while the bins in use run from ``rp`` to 64 bins
ahead of the current bin (866 bins), so no bin is reused before it is read.

Windows do not overlap, so every cluster is counted in exactly one primitive.
Two photons in adjacent bins give one primitive with their summed energy when
they fall in one window, and two primitives with separate energies otherwise.

Primitive
---------

Eight bytes, big endian:

======  =====  ===============================================================
Bytes   Bits   Field
======  =====  ===============================================================
0-3     32     burst-relative tick of the earliest cluster
4       8      fine time
5       7:4    cluster count, saturating at 15
5       3:0    flags: ``[3]`` clock fallback, ``[2]`` boundary unknown,
               ``[1]`` late or lost data in window, ``[0]`` overflow
6-7     16     ``min(65535, energy_sum >> energy_shift)``
======  =====  ===============================================================

Primitive frame
---------------

A UDP/IPv4 datagram from the board's address and primitive port to the
destination address and port. The UDP checksum is 0. The payload is an
8-byte header followed by ``N`` primitives and ``S`` special records,
``N + S <= 183``:

======  ======================================================================
Byte    Field
======  ======================================================================
0       ``[7:6]`` format version 1, ``[5:0]`` board address
1       status: ``[0]`` clock fallback, ``[1]`` standalone, ``[2]`` a sample
        link down, ``[3]`` left neighbour down, ``[4]`` right neighbour down
        (bits 3 and 4 never set for a side marked as having no neighbour in
        ``0x0163``), ``[5]`` data lost since the previous frame and in the
        first frame after an ``eth_clk`` reset, power-up included
2-3     frame sequence number, wrapping
4       ``N``
5       ``S``
6-7     0
======  ======================================================================

A special record is eight bytes: byte 0 type, byte 1 source, bytes 2-3 a
16-bit saturating count, bytes 4-7 a 32-bit burst-relative tick or value.

======  ========================  ===========================================
Type    Meaning                   Bytes 4-7
======  ========================  ===========================================
1       overflow: data dropped    first dropped tick
2       late clusters             tick of the first late cluster
3       lost data (reset, sweep)  first lost tick
4       burst tick count          latched count; bytes 2-3 burst number
======  ========================  ===========================================

Sources: 0 primitive queue, 1 left neighbour transmitter, 2 right neighbour
transmitter, 3 sorter, 4 sample links and ``fit_clk`` resets, 5 timing.

Transmitter overflow records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drops of a transmitter cross from ``fit_clk`` into ``sort_clk`` through
a FIFO of four entries per side. In front of it the drops of successive
cycles gather in one pending count with the tick of the first, so none is
lost while the FIFO is full. In the sorter the drops of each side gather in
one pending record (type 1, source 1 or 2) with their number, saturating at
65535, and the burst-relative tick of the first one. The sorter closes its
pending late, lost and transmitter records every 256 ``sort_clk`` cycles
(3.2 us), so an overloaded link costs two records per 3.2 us and not one per
tick. A closed record is written in the next clock that carries no
primitive. The first primitive built after a drop has reached the sorter
carries the overflow flag, so under a lasting overload every primitive
carries it. A flagged primitive therefore leaves up to 3.2 us ahead of the
record that counts its drop, or after it when no primitive is built in
between.

A frame closes when it holds 183 records or when its oldest record has
waited ``Tf`` (default 16 us). The framer takes ``Tf`` when the frame opens,
so a new value applies to the next frame opened.

Transmit order and queue limit
------------------------------

The transmitter chooses the next frame when the wire is free. After a
primitive frame it sends at most one waiting register reply and then at most
one waiting ARP reply before the next primitive frame. Otherwise a closed
primitive frame goes first. So between two primitive frames there is at most
one reply of each kind.

The framer takes a primitive only while the primitives ahead of the open
frame, in closed frames and in the frame on the wire and not yet read out,
plus 61 for every closed frame that waits for the wire, number at most 326.
A primitive that finds more is dropped and counted (``0x0012``). Drops are
gathered into one overflow record (type 1, source 0) with their number and
the first dropped tick, which is written ahead of the next primitive kept in
the framer's order. That primitive carries the overflow flag. On the wire a
frame carries its primitives first, in the order the framer took them, and
its records after them, so the flagged primitive is one of the record's frame
or the first of a later frame. The record travels in its frame,
or in the frame before when the record filled it. While the 32 special
records that the framer holds all wait for the wire, the record waits too and goes on counting. A frame closed after a
drop has status bit 5 set. The limit follows from the latency budget (see
Rates, latency and sizes).

Register protocol
-----------------

Requests are UDP datagrams to the board's register port (default 51728).
Each request gets exactly one reply, sent to the requester's address and
port. Registers are 32 bits with 16-bit word addresses.

======  =====================================================================
Byte    Request field
======  =====================================================================
0       operation: 1 write, 2 read, 3 block read
1       tag, returned in the reply
2-3     address
4-5     word count for a block read (1 to 64), else ignored
6-9     write data
======  =====================================================================

======  =====================================================================
Byte    Reply field
======  =====================================================================
0       operation with bit 7 set
1       tag
2-3     address
4       status: 0 ok, 1 no such register, 2 domain in reset, 3 timeout,
        4 malformed request, 5 read-only
5       number of data words that follow
6-      data words, four bytes each
======  =====================================================================

Register map
------------

Registers live in the domain named below. Configuration registers of other
domains keep a master copy in ``eth_clk`` and a shadow copy in their own
domain, which only the register bridge writes and which a reset of that
domain leaves unchanged. Reads of configuration return the master copy.
Counters are 32 bits and wrap unless stated. RW is read and write, RO read
only, RC a read-only counter. The counters of the sample links and the
neighbour receivers (the RC registers from ``0x0200`` to ``0x0274``) are kept
in block RAM on each side and brought up to date in turn, each once every 34
``lane_clk`` cycles. A read of one of them waits for the next update, so it
is answered up to 40 ``lane_clk`` cycles (0.29 us) later than a read of
another register, with the count as it stood 6 cycles before the answer. A
peak counter (``0x0180 + c``) takes a peak into account at most 12
``fit_clk`` cycles after the fit engine's result, because its increment
waits for a free cycle of the spectrum memory.

======================  ======  ====  ========  =====================================
Address                 Domain  Acc.  Reset     Meaning
======================  ======  ====  ========  =====================================
``0x0000``              eth     RO    const     identification ``0xCA100001``
``0x0001``              eth     RO    --        status: ``[0]`` fallback, ``[1]``
                                                standalone, ``[2]`` experiment clock
                                                present, ``[6:3]`` PLL locks (core,
                                                left, right, Ethernet), ``[13:8]``
                                                sample links aligned, ``[14]`` left
                                                and ``[15]`` right neighbour aligned,
                                                ``[16]`` sorter clear in progress
``0x0002``              eth     RW    0         control: ``[0]`` force standalone,
                                                ``[1]`` hold ``fit_clk`` domain in
                                                reset, ``[2]`` ``sort_clk``, ``[3]``
                                                left lanes, ``[4]`` right lanes,
                                                ``[5]`` ``tick_clk``
``0x0003``              eth     RO    pins      board address ``[5:0]``
``0x0004``              eth     RW    --        board MAC ``[47:32]`` in ``[15:0]``;
                                                default ``02:CA:10:00:00:<board>``
``0x0005``              eth     RW    --        board MAC ``[31:0]``
``0x0006``              eth     RW    --        board IPv4, default
                                                ``192.168.1.(100 + board)``
``0x0007``              eth     RW    ffff      destination MAC ``[47:32]``
``0x0008``              eth     RW    ffffffff  destination MAC ``[31:0]``
``0x0009``              eth     RW    c0a80101  destination IPv4
``0x000A``              eth     RW    ca20ca20  ``[31:16]`` destination port,
                                                ``[15:0]`` primitive source port
``0x000B``              eth     RW    16        ``Tf`` in microseconds, 1 to 1000
``0x000C``              eth     RW    0         energy shift, 0 to 4
``0x0010``              eth     RC    0         primitive frames sent
``0x0011``              eth     RC    0         primitives sent
``0x0012``              eth     RC    0         primitives dropped at the queue limit
``0x0013``              eth     RC    0         register requests served
``0x0014``              eth     RC    0         received frames dropped (bad FCS,
                                                unknown type, wrong address)
``0x0015``              eth     RC    0         ARP replies sent
``0x0100 + c``          fit     RW    0         pedestal of channel ``c``, 14 bits
``0x0120 + c``          fit     RW    64        threshold of channel ``c``, 14 bits
``0x0140 + c``          fit     RW    4096      gain of channel ``c``, 16 bits
``0x0160``              fit     RW    77        ``alpha`` in 1/256
``0x0161``              fit     RW    1         ``Ws``, 0 to 3 ticks
``0x0162``              fit     RW    160       ``Tm`` in ticks
``0x0163``              fit     RW    0         ``[0]`` no left neighbour, ``[1]``
                                                no right neighbour
``0x0164``              fit     RW    4         spectrum shift, 0 to 6
``0x0165``              fit     RW    8         nominal sample-link latency, ticks
``0x0180 + c``          fit     RC    0         peaks of channel ``c``
``0x01A0``              fit     RC    0         clusters taken by the lane
                                                inputs
``0x01A1``              fit     RC    0         left transmitter peaks dropped
``0x01A2``              fit     RC    0         right transmitter peaks dropped
``0x01A3``              fit     RC    0         left merger timeouts
``0x01A4``              fit     RC    0         right merger timeouts
``0x01A5``              fit     RC    0         left clusters flagged unknown
``0x01A6``              fit     RC    0         right clusters flagged unknown
``0x01A7``              fit     RC    0         aligner frames dropped for skew
``0x01A8``              fit     RC    0         aligner tick steps
``0x01A9``              fit     RC    0         left frames below the watermark
``0x01AA``              fit     RC    0         right frames below the watermark
``0x0200+16l+i``        lane    --    --        sample link ``l``; ``i``: 0 status
                                                (RO), 1 corrected, 2 uncorrectable,
                                                3 count errors, 4 frames dropped,
                                                5 acquisitions (all RC), 6 PRBS
                                                enable (RW), 7 to 11 PRBS errors of
                                                lanes 0 to 4 (RC), 12 DELAYF taps of
                                                lanes 0 to 3, 7 bits each, 13 tap of
                                                lane 4 (RO)
``0x0260 + i``          lane    --    --        left neighbour receiver: 0 status,
                                                1 corrected, 2 uncorrectable,
                                                3 frames, 4 acquisitions, 5 DELAYF
                                                taps of both lanes (RO)
``0x0270 + i``          lane    --    --        right neighbour receiver, as above
``0x0300``              sort    RW    802       ``D`` in bins, 16 to 4000
``0x0301``              sort    RW    4         ``Wc`` in bins, 1 to 15
``0x0310``              sort    RC    0         clusters accepted
``0x0311``              sort    RC    0         late clusters
``0x0312``              sort    RC    0         clusters too far ahead
``0x0313``              sort    RC    0         clusters lost during a clear or
                                                discarded by a reset
``0x0314``              sort    RC    0         primitives built
``0x0315``              sort    RC    0         clusters refused by a full lane FIFO
``0x0316``              sort    RC    0         records refused by a full primitive
                                                FIFO
``0x0400``              tick    RO    --        free-running tick ``[31:0]``
``0x0401``              tick    RO    --        free-running tick ``[47:32]``
``0x0402``              tick    RO    --        burst-relative tick
``0x0403``              tick    RO    0         latched burst tick count
``0x0404``              tick    RO    0         burst number
``0x0405``              tick    RC    0         triggers
``0x0406``              tick    RO    --        trigger FIFO head (read pops)
``0x0407``              tick    RO    0         trigger FIFO level
``0x0408``              tick    RC    0         clock losses
``0x0409``              tick    RC    0         command parity errors
``0x040A``              tick    RC    0         command events lost while
                                                ``tick_clk`` was stopped or in
                                                reset
``0x040B``              tick    RC    0         burst-count records lost
``0x1000 + 1024c + b``  fit     RW    0         spectrum of channel ``c``, bin ``b``;
                                                a write clears the bin
======================  ======  ====  ========  =====================================

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously. A reset clears the domain's pipelines, state machines and its
side of every crossing. It never clears counters, spectra, configuration
shadows or the free-running tick, which keep their values from configuration
onwards. Every crossing FIFO is reset as a unit from both of its sides: while
either side is in reset the reader sees it empty and the writer sees it full,
so no port accepts a transfer while the logic behind it is in reset, and no
stale entry is replayed. Entries discarded this way are reported as lost data
with their tick range. The primitive FIFO towards ``eth_clk`` is the one
exception: a reset of ``sort_clk`` alone only holds its writer off, and the
primitives already in it are still sent. A register access to a domain in
reset returns status 2 and has no effect.

===============  ============================================================
Domain reset     Effect
===============  ============================================================
``exp_clk``      power-on only. Clears the command decoder, ``E``, the latched
                 count and the burst number.
``tick_clk``     power-on or control bit 5. ``F`` counts on through the
                 reset, so the aligner and the sorter rings keep their
                 axis. Clears the burst-base pipeline and the tick side of
                 the command crossing. Commands that arrive meanwhile are
                 lost and counted (``0x040A``), and triggers among them are
                 still counted (``0x0405``) but not stored. The trigger
                 FIFO, the latched count and the burst number keep their
                 values. When the reset ends the offset is measured again
                 and the base set from the ``X_sob`` of the last start of
                 burst received before it. Not asserted by a clock switch,
                 which stops ``tick_clk`` instead.
``fit_clk``      empties the aligner, the fit pipelines, the finder, the
                 transmit queues, the merger holds and the lane FIFOs
                 towards the sorter. What it may have discarded is reported
                 as one tick range (see Lost data of a fit_clk reset). The
                 clusters emptied from the lane FIFOs are counted at
                 ``0x0313`` (see Clusters discarded by a reset).
                 Transmitter drops not yet passed to the sorter are
                 discarded. The lanes of every link see the link buffers
                 empty and the links acquire again. A spectrum update in
                 flight is lost.
``sort_clk``     empties the lane FIFOs, the window logic and the
                 primitive builder, then clears all 4096 bins of every ring
                 (4096 ``sort_clk`` cycles, 51.1 us) before any cluster is
                 accepted. Clusters arriving meanwhile are dropped, counted
                 (``0x0313``) and reported as lost. While the reset is
                 asserted the lane FIFOs refuse clusters and the mergers
                 wait, so the clusters held there are lost in the clear,
                 never counted as lane FIFO overflows. A window open at the
                 reset is discarded, and its clusters are counted at
                 ``0x0313`` and reported as lost. The bins already read from
                 the rings go with it, and its count saturates at 15 as in a
                 primitive. The clusters in the lane FIFOs and in the
                 primitives held by the builder are counted and reported the
                 same way, and a cluster already taken from a lane FIFO is
                 still written to its ring and found by the clear. Primitives
                 already in the primitive FIFO are sent. Pending special
                 records other than the range of a ``fit_clk`` reset, and
                 the transmitter drops in their crossing, are discarded.
``lane_clk``     per side. Drops the alignment of that side's three sample
                 links and its neighbour receiver, which acquire again from
                 live frames. The neighbour transmitter restarts with
                 ``train`` frames for 64 frames and then ``idle``.
``eth_clk``      drops frames being assembled or sent (reported in the next
                 frame as lost, source 0) and the register request in
                 progress, which then gets no reply. Master copies of
                 configuration registers keep their values.
``rx_clk``       drops the frame being received.
``osc_clk``      power-on only. Restarts the clock monitor.
===============  ============================================================

After any reset ends, the first cycle may carry a transfer and a register
access. The reset of the neighbour side of a crossing is seen within four
cycles of the slower clock.

Lost data of a fit_clk reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sorter sees the ``fit_clk`` reset through a synchronizer and reports the
ticks that the reset may have emptied in one lost-data record (type 3,
source 4). Its tick is that of the bin the reader aims at when the reset is
first seen, ``D/2`` ticks behind the current tick. Its count is ``D/2 + 1``
at that moment and grows by one with every tick until the record is written,
so the range ends just after the reset is seen to end. A cluster
older than the first tick would have arrived late, and a sample frame waits
at least one tick in its link, so every cluster after the range is found
from samples taken after the reset. The range therefore covers every
discard. It can also cover primitives that are still sent, built from
clusters that were already in the rings. Every primitive built while the
record waits carries flag bit 1, and so does the first one after it.

The record is kept through a reset of ``sort_clk``, so a clock switch
reports it too. A reset that comes before the sorter has accepted its first
cluster after power-up is not reported, so the resets of start-up give no
record. A count that reaches 65280 makes the sorter send the record and open
a new one at the bin the reader then aims at, so a reset longer than about
1.6 ms gives overlapping records.

Clusters discarded by a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cluster counted at ``0x01A0`` ends in exactly one of ``0x0310``,
``0x0311``, ``0x0312``, ``0x0313`` and ``0x0315``. The exceptions are
clusters that a clear erases from a ring after they were accepted, which are
counted at ``0x0310`` and again at ``0x0313``, and the drops of a lane FIFO
overflow that a reset discards, in a marker or before the marker is
written, which are counted nowhere.

A merger counts a cluster at ``0x01A0`` in the clock its lane input takes
it. A cluster that a reset of ``fit_clk`` clears from the merger while it
waits for the lane input is not counted; the range record of that reset
covers its tick. The read-modify-write of a lane registers the FIFO head in
the clock before its slot and takes the cluster at the slot only if the
FIFO still shows it then, so a cluster whose FIFO's read side enters reset
in between stays in the FIFO and is counted with the reset's discards.

Each lane input counts the clusters written into its FIFO (``fit_clk``) and
the clusters read from it or discarded (``sort_clk``). Neither count is
cleared by a reset, and both are kept in Gray code, because a reset that is
asserted asynchronously can then catch only one bit changing. The written
count crosses into ``sort_clk`` by ``gray_sync``. A cluster taken by a lane
in the clock its FIFO's reset begins counts as written. Two ``sort_clk``
cycles after the read side of the FIFO leaves reset, the difference between
the counts is reported as discarded and the read count is set to the written
count. A reset holds the read side for at least four ``sort_clk`` cycles
(50 ns, the two synchronizers of the reset tree), so with the two cycles
before the difference is taken (75 ns in all) every cluster written before
the reset has crossed, which takes at most one ``fit_clk`` and four
``sort_clk`` cycles (59 ns). A cluster written after the reset reaches
``sort_clk`` at least two cycles after the difference is taken.

The lane FIFO discards are counted at ``0x0313``. Those that come within 15
``sort_clk`` cycles of the end of a ``sort_clk`` reset also go into the
sorter's lost-data record (type 3, source 3), with the tick of the bin the
reader was reading when the reset came, because the pointer stands still
while the reset is held. Those of a reset of ``fit_clk`` alone are counted
only, because the range record of that reset covers them.

The valid bits of the reader's closed window and of the builder's two stages
clear on the first clock edge of a ``sort_clk`` reset rather than at once.
On that edge the builder keeps the clusters of the primitives they held and
the tick of the oldest, and reports them in the first clock after the reset
together with the discarded window, so the lost-data record opens at that
tick. The read-modify-write of a cluster already taken from a lane FIFO and
the events on their way to the counters have no reset, so the cluster is
written to its ring while the reset is held and is counted by the clear.

Reset tree
~~~~~~~~~~

The synchronizer of a domain drives nothing but branch synchronizers, one
for each group of logic below, and every branch is placed with its group.
The input of a branch is a timed path of one clock from the domain
synchronizer (nextpnr times the asynchronous set input of a register like
its data input). Every branch of a domain is therefore released on the
same edge, two clocks after the domain synchronizer, and a pulse that
passes between two groups without a handshake is seen by both or by
neither. This covers the aligned sample set, the candidate and maximum
streams and the start-of-burst base pulse. Only control state needs a
reset (valid bits, pointers, state machines, flags). Data registers need
none, because a valid bit that the reset clears stands for them.

=============  =============================================================
Domain         Branches
=============  =============================================================
``fit_clk``    read side of each link buffer (6), aligner with the write
               side of the lost-record FIFO, each fit engine (8), finder,
               spectra, register file with the target side of its bridge,
               each side's neighbour receiver with the read side of its
               frame buffer (2), each side's neighbour transmitter (2), each
               merger (2), the sorter's lane inputs and its transmitter drop
               inputs, the base pulse
``sort_clk``   sorter, register file with the target side of its bridge,
               the base pulse
``lane_clk``   per side: each sample link (3), the neighbour logic, the
               register file with the target side of its bridge
=============  =============================================================

The register file of a domain and the target side of its bridge share one
branch, so a request that the bridge passes on is never ignored by a
register file still in reset, and the status 2 of the bridge agrees with the
register file. Each lane input of the sorter has a further branch of its
own, so the lane inputs leave reset two clocks after the mergers, which the
handshake covers.

The ready of a sorter lane input is a register, computed a clock ahead
from the next state of its FIFO's reset flag and of its overflow marker. It
is low while the fit side of the lane is in reset, in the clock after the
FIFO leaves reset and in every clock that writes a marker. A reset of the
sort side reaches the fit side through the FIFO's reset synchronizer and
then the ready register, so the lane can take one more cluster after the
FIFO's reset flag is set. That cluster meets a FIFO in reset and is
discarded and counted with the FIFO's contents.

Clock crossings
---------------

Every crossing uses one of the blocks of ``rtl/common``. For each one, the
routed delay from the launching register to the first synchronizer register
must stay below the bound given, and the bound is checked from the routed
design, not assumed. The bound is the shorter of the two clock periods,
which keeps a Gray-coded value within one step of its true value.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 20 10

   * - From
     - To
     - What
     - Synchronizer
     - Bound
   * - ``lane_clk`` (L, R)
     - ``fit_clk``
     - sample frames, neighbour frames
     - ``async_fifo``
     - 7.1 ns
   * - ``fit_clk``
     - ``lane_clk`` (L, R)
     - neighbour transmit entries
     - ``async_fifo``
     - 7.1 ns
   * - ``fit_clk``
     - ``sort_clk``
     - clusters (one FIFO per lane) and transmitter drops (one FIFO per side)
     - ``async_fifo``
     - 8.3 ns
   * - ``fit_clk``
     - ``eth_clk``
     - lost sample frame records
     - ``async_fifo``
     - 8.0 ns
   * - ``sort_clk``
     - ``eth_clk``
     - primitives, special records
     - ``async_fifo``
     - 8.0 ns
   * - ``rx_clk``
     - ``eth_clk``
     - received frames
     - ``async_fifo``
     - 8.0 ns
   * - ``exp_clk``
     - ``tick_clk``
     - trigger FIFO
     - ``async_fifo``
     - 24.9 ns
   * - ``exp_clk``
     - ``tick_clk``
     - ``X`` (Gray), ``X_sob`` with each start of burst, latched count,
       burst number, trigger and parity-error counts
     - ``sync_pulse``, ``gray_sync``, held data
     - 24.9 ns
   * - ``exp_clk``
     - ``eth_clk``
     - burst-count report record
     - ``sync_pulse`` with held data
     - 8.0 ns
   * - ``tick_clk``
     - ``fit_clk``, ``sort_clk``
     - free-running tick, start-of-burst events with ``F_sob``
     - ``gray_sync``, ``sync_pulse`` with held data
     - 8.3 ns
   * - ``tick_clk``
     - ``fit_clk``, ``sort_clk``, ``lane_clk`` (L, R)
     - fallback flag
     - ``sync_bit``
     - 8.3 ns (7.1 ns into ``lane_clk``)
   * - ``fit_clk``
     - ``sort_clk``
     - ``fit_clk`` reset level for its lost-data range
     - ``sync_bit``
     - 8.3 ns
   * - ``fit_clk``
     - ``sort_clk``
     - clusters written into each lane FIFO, for the count of a reset's
       discards
     - ``gray_sync``
     - 8.3 ns
   * - ``eth_clk``
     - ``sort_clk``
     - energy shift (``0x000C``), changes with a pulse
     - ``sync_pulse`` with held data
     - 8.0 ns
   * - ``eth_clk``
     - every domain
     - register request and acknowledge
     - ``sync_pulse`` with held data
     - 8.0 ns (7.1 ns into ``lane_clk``)
   * - ``exp_clk``
     - ``osc_clk``
     - experiment clock divided by 8
     - ``sync_bit``
     - 24.9 ns
   * - ``osc_clk``
     - ``eth_clk``, ``tick_clk``
     - monitor status bits, loss count
     - ``sync_bit``, ``gray_sync``
     - 8.0 ns
   * - ``fit_clk``
     - ``tick_clk``
     - every sample link aligned, one bit formed by the aligner from its
       synchronized flags
     - ``sync_bit``
     - 8.3 ns
   * - any
     - any
     - reset release
     - ``reset_sync``
     - one period

A branch synchronizer and its domain synchronizer run on the same clock, so
the path between them is timed like any other path of that clock and is not
a crossing.

A ``sync_pulse`` keeps its toggle through a reset of its source side. A reset
of its destination side holds the last copy of the toggle, so a pulse that
arrives meanwhile comes out once when the reset ends. A reset of either side
therefore never makes a pulse that was not sent, and a start of burst that
comes during a ``fit_clk`` or ``sort_clk`` reset still reaches that domain.

Held data of a request and acknowledge crossing is stable from before the
toggle until the acknowledge returns, so it needs no synchronizer of its own.
The register bridge times out after 1024 ``eth_clk`` cycles (8.2 us) and
replies with status 3.

Clock loss and fallback
-----------------------

The exp_clk domain divides the experiment clock by 8, so each level of the
divided clock lasts four ticks. The monitor samples it in ``osc_clk`` with a
two-flop synchronizer. Loss is declared after 16 oscillator cycles (0.4 us)
without a change. A healthy clock changes every four cycles, so slips of the
sampling point against a clock 50 ppm away never reach 16 cycles. Presence and
frequency are judged by counting changes of the divided clock over windows of
4096 oscillator cycles. A window is good with 1014 to 1034 changes (1024
nominal, plus or minus 1 %).

The board powers up on its oscillator with the fallback flag set, and the
monitor switches to the experiment clock once it has been present for 16 good
windows in a row (1.6 ms), as at a return. Every primitive made before the
switch carries the flag, also after a start of burst received in that time.
The flag clears when every sample link is acquired on the experiment
clock. Without an experiment clock the board stays on its oscillator, flagged
and standalone. Status bit 1 (standalone) is set whenever no experiment clock
is present or the control register forces standalone operation.

On loss the monitor switches the reference multiplexer to the oscillator,
stops ``tick_clk`` and holds ``fit_clk``, ``sort_clk`` and both ``lane_clk``
domains in reset until the core and lane PLLs lock again. It counts the loss
(``0x0408``) and sets the fallback flag. When the experiment clock has been
present for 16 good windows in a row (1.6 ms), the monitor switches back the
same way. The control register can force standalone operation on the
oscillator, and the monitor then stays on it.

A forced switch stops ``tick_clk`` and resets the same domains as a loss,
while the sample senders, which do not follow the board, run on. The
free-running tick loses the ticks of the switch (the hold of 255 oscillator
cycles and the PLL lock, about 260 ticks), and the sets after it are placed
from their count next to that tick, a whole number of count periods off
(256 ticks for a pause of 260). No base can be taken on the oscillator, so
these times are not corrected before a start of burst is based after the
return. A forced switch therefore sets the fallback flag and the monitor's
loss bit like a loss, but it is not counted as one (``0x0408``). Status bit 1
(standalone) is set as well.

The free-running tick, the burst counter and latched count, the trigger FIFO,
the registers, the spectra and the scalers survive a switch. Clusters and
primitives in flight in the reset domains are discarded and reported as lost
data. The fallback flag is set in primitives (flag bit 3), in the frame
status and in the neighbour frames from any switch to the oscillator, a loss
or a forced switch, until it clears as described under Command line and
bursts. While the board runs on its oscillator the flag stays set, so every
primitive made there carries it.

Rates, latency and sizes
------------------------

Rates
~~~~~

===================================  ==========================================
Quantity                             Value
===================================  ==========================================
samples into the fit                 24 x 40.08 MS/s = 961.9 MS/s
peak candidates, worst case          24 x 40.08 M / 3 = 320.6 M/s
fit slots                            24 x 40.08 M/s, three times the
                                     candidates
clusters per lane                    at most 40.08 M/s (three channels, one
                                     peak each per three ticks)
clusters per column                  at most 160.3 M/s (12 channels)
one sorter ring                      40.08 M clusters/s (one per two clocks)
sorter reader                        80.16 M bins/s
neighbour link, per direction        20.04 M peaks/s
primitives, sustained                10 M/s
primitives, port saturation          14.87 M/s
===================================  ==========================================

Ethernet
~~~~~~~~

A full primitive frame carries 183 records of 8 bytes and an 8-byte header,
1472 bytes of UDP payload. With the UDP (8), IPv4 (20) and Ethernet (14)
headers, the FCS (4), the preamble (8) and the gap (12) it takes 1538 bytes on
the wire, 12.30 us at 1 Gb/s. At 10 M primitives/s that is 10 M / 183 x 1538 =
84.04 MB/s. The port saturates at 125 MB/s / 1538 x 183 = 14.87 M
primitives/s. A register reply of 64 words is 6 + 256 bytes of payload and
328 bytes on the wire (2.62 us). An ARP reply is 84 bytes on the wire (0.67
us).

Latency
~~~~~~~

The limit is 50 us from the last sample of a peak to the end of the FCS of the
frame that carries its primitive, because the receiver cannot use the
primitive earlier. ``Tf`` counts from the arrival of a frame's oldest record at
the framer, so queue wait and frame wait overlap.

===============================================================  ==========
Stage                                                            Bound
===============================================================  ==========
link, fit, finder, merger hold, crossings                        inside
                                                                 ``D``
sorter: last sample to window close, ``D + Wc - 2`` = 804 bins   10.03 us
crossing into the framer                                         0.20 us
frame close (``Tf``)                                             16.00 us
one register reply and one ARP reply ahead of the frame          3.30 us
own frame to the end of its FCS (183 records, 1526 bytes)        12.21 us
total                                                            41.74 us
===============================================================  ==========

A cluster's bin is at most one bin after its ``d2`` tick, and its last
sample (``d3``) is one tick after ``d2``, so the reader passes the bin at most
``D - 1`` bins after the last sample and the window closes ``Wc - 1`` bins
later. The architecture gives 41.8 us for the same rows, rounded up row by
row, and the design review gave the reply as 330 bytes where the contract's
6-byte reply header gives 328. We keep the 50 us limit of the requirements and
use the recomputed figures.

The queue limit covers the case where the wire is busy when a frame closes.
When a primitive enters the open frame, the end of that frame's FCS lies
behind at most:

- the rest of the frame on the wire, at most its 74 bytes of overhead and
  8 bytes for each primitive not yet read out
- the 32 special records that the framer can hold (256 bytes)
- for each of the ``W`` closed frames waiting, a register reply and an ARP
  reply (412 bytes), its 74 bytes of overhead and 8 bytes a primitive
- the open frame's own reply and ARP slot (412 bytes), 62 bytes of overhead
  up to its FCS and 183 records (1464 bytes)

With ``A`` primitives ahead of the open frame that is ``8A + 486W + 2268``
bytes. The rule ``A + 61W <= 326`` keeps it within 4876 bytes (39.01 us) for
any ``W``. The room flag is judged from registered counts and can let one
primitive through late, 8 bytes more, so with the sorter's 10.03 us and the
crossing's 0.20 us a primitive leaves within 49.30 us. The rule leaves out
the open frame, which its 183 records bound.

At 10 M/s a frame closed by ``Tf`` with 160 primitives that waits behind a
64-word reply gives ``A = 160`` and ``W = 1``, so the next frame still
fills. A limit of 183 primitives in frames not started would drop about ten
primitives there, which the sustained rate does not allow. At the port's
full rate of 14.87 M/s the wire has no idle time, so every reply leaves its
own length as a backlog (39 primitives for a 64-word reply, 10 for an ARP
reply). A frame closes with the backlog still unread on the wire, so
primitives are dropped once the backlog passes 82.

Sorter delay
~~~~~~~~~~~~

A cluster is late when its bin is at or before ``rp + 8``, that is when it
reaches the sorter more than ``D - 8`` bins after its bin. The onset is not
clamped and lies up to 46468/256 = 181.52 ticks before ``d2``. The age of a
cluster at the sorter is at most:

=============================================  =========
Item                                           Ticks
=============================================  =========
onset before ``d2``                            181.52
``d3`` after ``d2``                            1
sample link and aligner (nominal latency)      8
fit pipeline (budget of the fit unit)          24
spatial finder (``Ws`` = 3, plus 2)            5
merger hold (``Tm``)                           160
lane FIFO behind the hold, beyond ``Tm``       2
crossing into ``sort_clk``                     2
read-modify-write to the write                 1
total                                          384.52
=============================================  =========

That is 769.0 bins, and with the guard of 8 bins ``D`` must be at least 777.0
bins. The default ``D`` of 802 bins covers it with 24.9 bins (12.4 ticks,
0.31 us) to spare. A merger releases in order and its lane FIFO drains one
cluster per tick, so a cluster that left the hold after ``c`` others waits
at most ``c`` ticks more, while it arrived at least ``c - 2`` ticks after the
oldest of them. The FIFO therefore adds at most 2 ticks beyond ``Tm``. In
general ``D >= 2 x (Tm + L + 216.52) + 8`` bins must hold, where ``L`` is the
nominal sample-link latency (``0x0165``). Software must keep to it when it
raises ``Tm`` or ``L``. Clusters that miss it are counted as late, never lost
silently.

Buffers
~~~~~~~

=============================  ===============  ============================
Buffer                         Depth            Reason
=============================  ===============  ============================
sample link buffer (per link)  32 frames,       link latency plus skew below
                               2 DP16KD         32 ticks, half the range of
                                                the 6-bit frame count
neighbour transmit queue       32 entries       contract; beyond it, marks
neighbour transmit crossing    4 words          one word per frame, seen
                                                late by the writer
transmitter drop crossing      4 entries per    drops gather in front of it
                               side             while it is full
neighbour receive FIFO         16 frames        one frame per two ticks
merger hold (per side)         1024 candidates  4 per tick for ``Tm`` + 2
                                                ticks is 648
lane FIFO into ``sort_clk``    32 clusters      bursts of 30 above one per
                                                tick; beyond, counted drops
ring input (per ring)          8 clusters       in the lane FIFO's read side
trigger FIFO                   1024 triggers    1 ms of triggers at 1 MHz
primitive crossing FIFO        16 records       the framer takes one per
                                                ``eth_clk`` cycle
framer queue limit             326 ahead of     latency, see above
                               the open frame
received frame FIFO            2048 bytes       one maximum register request
                                                or ARP frame, twice
=============================  ===============  ============================

Resources
~~~~~~~~~

The LUT and multiplier figures are the requirements' estimates, and the RAM
count follows the sorter of eight rings. The design is neither padded nor cut
to match them.

===============================  ======  ====  ===========
Unit                             LUTs    RAMs  Multipliers
===============================  ======  ====  ===========
Sample link receivers            4,200   6     0
Peak finder and fit              18,000  0     96
Spatial cluster finder           6,000   8     0
Neighbour links                  3,200   8     0
Boundary mergers                 4,000   8     0
Time sorter and coincidence      6,000   72    0
Spectra and scalers              3,600   48    0
Ethernet, primitives, registers  4,000   8     0
Timing, bursts, clock fallback   2,500   2     0
Total                            51,500  160   96
Device                           83,640  208   156
Share                            62 %    77 %  62 %
===============================  ======  ====  ===========
