Board interface
===============

This is what the board shows at its pins, on its Ethernet port and in its
registers. Formats and rules that the units share are in the specification,
and this document refers to its sections by title.

Ports
-----

Every top-level port, with the pin that ``tools/gen_pins.py`` chose from the
Trellis database. The same data writes ``constraints/board.lpf``. LVDS ports
are named by their P pin, and the N pin is implied by the pair. Every LVDS
input has the on-die 100 ohm termination (``DIFFRESISTOR=100``). The clock
column names the clock that launches or captures the port inside the device.

.. include:: generated/ports.rst

Notes on the ports:

* ``board_addr`` is static. It is sampled into ``eth_clk`` through a
  two-flop synchronizer and read at ``0x0003``.
* ``cmd_in`` is captured by a DDR input on ``exp_clk``, rising edge first (see
  Command line and bursts in the specification).
* ``rgmii_txc`` is launched from ``eth_clk90``, so the clock edge sits in the
  middle of the data eye at the PHY and the PHY needs no internal delay on
  transmit. On receive the PHY must add its own delay to ``RXC`` (RGMII-ID
  receive), because the board captures ``rgmii_rxd`` on ``rx_clk`` without a
  delay of its own. This is an assumed figure until the PHY is chosen.
* ``phy_mdio`` is open, pulled up in the pad. ``phy_rst_n`` is low until the
  Ethernet PLL locks.
* ``led[0]`` is the fallback flag, ``led[1]`` the experiment clock present,
  ``led[2]`` all sample links aligned and ``led[3]`` a frame of any kind
  (primitives, register reply or ARP reply) sent in the last 0.1 s. A bit at 1
  lights its LED.

Ethernet
--------

The port is RGMII at 1000 Mb/s, full duplex. The board receives Ethernet II
frames. It handles ARP requests for its IPv4 address sent to its MAC or to
the broadcast address, and UDP/IPv4 datagrams to its register port sent to
its MAC. A datagram received by link-layer broadcast is dropped and counted,
as RFC 1122, section 3.3.6, asks of a host. It drops every other frame, and every frame with a bad FCS, and counts them at
``0x0014``. IPv4 packets with options or fragments are dropped the same way.
The board sends no ARP request of its own. Its primitive frames go to the
destination MAC in ``0x0007`` and ``0x0008`` (broadcast by default).

Sent frames carry IPv4 with a header of 20 bytes, identification 0, the
don't-fragment flag, time to live 64 and a correct header checksum. The UDP
checksum is 0.

Primitive frames
~~~~~~~~~~~~~~~~

Primitive frames go from the board's IPv4 address and primitive source port
to the destination address and port (``0x0009``, ``0x000A``). Their payload,
the primitive and the special records are given in Primitive and Primitive
frame in the specification. Within a frame the primitives come first, in the
order in which the framer took them, and the special records follow. The
primitive flagged for a record is one of the record's frame or the first of
a later frame. The frame sequence number counts every primitive frame
sent, from 0 after configuration.

An overflow, late or lost-data record is sent once for each run of dropped,
late or lost clusters or primitives from one source. Its count is the number
dropped in the run (saturating at 65535), and its tick the first one
affected. The primitive that follows a run carries the matching flag bit.
For a neighbour transmitter (sources 1 and 2) a run is the drops that reach
the sorter in one period of 3.2 us, and the flagged primitive can leave up to
3.2 us ahead of its record (Transmitter overflow records in the
specification). A side marked as having no neighbour sends no record and
sets no flag for its drops. Source 4 is the exception: its lost-data
records count ticks, not clusters. A sample link that stays out gets one
about every 34 us while the loss lasts, as Lost sample frames in the
specification describes, and a reset of ``fit_clk`` gets one for the ticks
it may have emptied, as Lost data of a fit_clk reset there describes.

Register requests and replies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests and replies are laid out in Register protocol in the
specification. A request must be at least 4 bytes long (10 for a write, 6 for
a block read). Longer requests are accepted and the extra bytes ignored. A
short request, an unknown operation or a block count outside 1 to 64 gets
status 4 and no data. A reply carries exactly one data word for a read,
``N`` for a block read and none for a write.

A block read reads ``address`` to ``address + N - 1`` in order. If one of
them fails, the reply carries the words before it and the status of the
failing address, and the rest are not read. A block read of ``0x0406`` pops
the trigger FIFO once.

A write is acknowledged after the target domain has taken it. The reply of a
write to a register of another domain is therefore sent once the shadow copy
holds the new value. A write to an RO or RC register gets status 5 and
changes nothing. A read or write of an address that is not in the map gets
status 1. An access to a domain in reset gets status 2 and has no effect. A
domain in reset answers status 2 for every address of its range. An
access that the target domain does not acknowledge within 1024 ``eth_clk``
cycles gets status 3. A write that ends with status 3 may or may not have
taken effect, and software must read the register back.

ARP
~~~

A request (operation 1) for the board's IPv4 address is answered with a
reply (operation 2) from the board's MAC to the requester's MAC, padded to 60
bytes before the FCS. Other ARP frames are dropped and counted at ``0x0014``.

Register map
------------

Widths are in bits. Reset is the value after configuration. A domain reset
leaves registers as they are (see Resets in the specification). Access: RW
read and write, RO read only, RC read-only counter, 32 bits, wrapping unless
stated. The domain is the clock domain of the bridge that serves the address.
Bits above a register's width are ignored, except that ``Tf`` and the energy
shift refuse values outside their ranges with status 4. ``D``, ``Wc`` and the
spectrum shift are clamped to their ranges as whole values.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 8 56

   * - Address
     - Width
     - Acc.
     - Reset
     - Domain
     - Effect
   * - ``0x0000``
     - 32
     - RO
     - ``0xCA100001``
     - eth
     - identification
   * - ``0x0001``
     - 17
     - RO
     - --
     - eth
     - status: ``[0]`` fallback flag, ``[1]`` standalone (forced or no
       experiment clock), ``[2]`` experiment clock present, ``[6:3]`` PLL
       locks (core, left, right, Ethernet), ``[13:8]`` sample links 0 to 5
       aligned, ``[14]`` left and ``[15]`` right neighbour receiver aligned,
       ``[16]`` sorter clear in progress. Bits come through ``sync_bit`` and
       may lag by three cycles.
   * - ``0x0002``
     - 6
     - RW
     - 0
     - eth
     - control: ``[0]`` force standalone on the oscillator, ``[1]`` hold
       ``fit_clk``, ``[2]`` ``sort_clk``, ``[3]`` left ``lane_clk``, ``[4]``
       right ``lane_clk``, ``[5]`` ``tick_clk`` domain in reset while set.
       Accesses to a domain held this way get status 2.
   * - ``0x0003``
     - 6
     - RO
     - pins
     - eth
     - board address from ``board_addr``
   * - ``0x0004``, ``0x0005``
     - 16, 32
     - RW
     - ``02:CA:10:00:00:<board>``
     - eth
     - board MAC. Used from the next frame received or sent. The reply to
       the write that changes it may come from either address.
   * - ``0x0006``
     - 32
     - RW
     - ``192.168.1.(100 + board)``
     - eth
     - board IPv4. The reply to the write that changes it may come from
       either address.
   * - ``0x0007``, ``0x0008``
     - 16, 32
     - RW
     - ``ffff``, ``ffffffff``
     - eth
     - destination MAC of primitive frames
   * - ``0x0009``
     - 32
     - RW
     - ``c0a80101``
     - eth
     - destination IPv4
   * - ``0x000A``
     - 32
     - RW
     - ``ca20ca20``
     - eth
     - ``[31:16]`` destination port, ``[15:0]`` primitive source port
   * - ``0x000B``
     - 10
     - RW
     - 16
     - eth
     - ``Tf`` in microseconds, 1 to 1000. Other values get status 4 and no
       effect. Applies to the next frame opened.
   * - ``0x000C``
     - 3
     - RW
     - 0
     - eth
     - energy shift of primitives, 0 to 4 (status 4 otherwise)
   * - ``0x0010`` to ``0x0015``
     - 32
     - RC
     - 0
     - eth
     - primitive frames sent, primitives sent, primitives dropped at the queue
       limit, register requests served, received frames dropped, ARP replies
       sent
   * - ``0x0100 + c``
     - 14
     - RW
     - 0
     - fit
     - pedestal of channel ``c`` (0 to 23), from the next tick after the
       write is acknowledged
   * - ``0x0120 + c``
     - 14
     - RW
     - 64
     - fit
     - threshold of channel ``c``
   * - ``0x0140 + c``
     - 16
     - RW
     - 4096
     - fit
     - gain of channel ``c``, 12 fraction bits
   * - ``0x0160``
     - 8
     - RW
     - 77
     - fit
     - ``alpha`` in 1/256
   * - ``0x0161``
     - 2
     - RW
     - 1
     - fit
     - ``Ws``, 0 to 3 ticks
   * - ``0x0162``
     - 16
     - RW
     - 160
     - fit
     - ``Tm`` in ticks. ``D`` must satisfy the rule in Sorter delay of the
       specification, or clusters decided by timeout can be late.
   * - ``0x0163``
     - 2
     - RW
     - 0
     - fit
     - ``[0]`` no left neighbour, ``[1]`` no right neighbour. The
       transmitter of such a side still counts its drops at ``0x01A1`` or
       ``0x01A2`` but does not report them in the primitive stream.
   * - ``0x0164``
     - 3
     - RW
     - 4
     - fit
     - spectrum shift, 0 to 6
   * - ``0x0165``
     - 8
     - RW
     - 8
     - fit
     - nominal sample-link latency in ticks
   * - ``0x0180 + c``
     - 32
     - RC
     - 0
     - fit
     - peaks of channel ``c``
   * - ``0x01A0`` to ``0x01AA``
     - 32
     - RC
     - 0
     - fit
     - clusters, left and right transmitter peaks dropped, left and right
       merger timeouts, left and right clusters flagged unknown, aligner
       frames dropped for skew, aligner tick steps, left and right neighbour frames below the watermark
   * - ``0x0200 + 16l + i``
     - 32
     - see effect
     - 0
     - lane
     - sample link ``l`` (0 to 5, served by the ``lane_clk`` of its side):
       ``i`` = 0 status (RO: ``[0]`` aligned, ``[1]`` live, that is the last
       frame written into the link buffer was live data, ``[5:2]`` bit offset
       of lane 0, ``[31:6]`` read as 0), 1 corrected, 2 uncorrectable, 3
       count errors, 4 frames dropped (bad, or refused as data by the frame
       hold), 5 acquisitions (RC), 6 PRBS enable (RW, 1 bit), 7 to
       11 PRBS errors of lanes 0 to 4 (RC), 12 DELAYF taps of lanes 0 to 3,
       7 bits each in ``[27:0]`` (RO), 13 DELAYF tap of lane 4 in ``[6:0]``
       (RO). Five 7-bit taps do not fit one 32-bit word, so the fifth moves
       to ``i`` = 13.
   * - ``0x0260 + i``, ``0x0270 + i``
     - 32
     - RO, RC
     - 0
     - lane
     - left and right neighbour receiver: 0 status (RO, ``[0]`` aligned),
       1 corrected, 2 uncorrectable (frames that fail to decode or carry
       type 5 to 7; frames refused by the merger's payload and watermark
       rules are not counted here), 3 frames, 4 acquisitions (RC), 5 DELAYF
       taps of both lanes, 7 bits each (RO)
   * - ``0x0300``
     - 12
     - RW
     - 802
     - sort
     - ``D`` in bins, held between 16 and 4000 (a written value outside is
       stored as the nearer limit). A write starts the clear of all bins
       (see Time sorter and coincidence).
   * - ``0x0301``
     - 4
     - RW
     - 4
     - sort
     - ``Wc`` in bins, 1 to 15. Applies to the next window opened.
   * - ``0x0310`` to ``0x0316``
     - 32
     - RC
     - 0
     - sort
     - clusters accepted, late clusters, clusters too far ahead, clusters lost
       during a clear (arriving or erased from the ring) or discarded by a
       reset (in a lane FIFO, an open window or the primitive builder),
       primitives built,
       clusters refused by a full lane FIFO, records refused by a full
       primitive FIFO
   * - ``0x0400``, ``0x0401``
     - 32, 16
     - RO
     - --
     - tick
     - free-running tick ``[31:0]`` and ``[47:32]``. A read of ``0x0400``
       latches ``[47:32]`` for the next read of ``0x0401``.
   * - ``0x0402``
     - 32
     - RO
     - --
     - tick
     - burst-relative tick
   * - ``0x0403``, ``0x0404``
     - 32, 16
     - RO
     - 0
     - tick
     - latched burst tick count and burst number, copied from ``exp_clk``
   * - ``0x0405``
     - 32
     - RC
     - 0
     - tick
     - triggers, counted in ``exp_clk`` and read through a Gray copy
   * - ``0x0406``
     - 32
     - RO
     - --
     - tick
     - trigger FIFO head, burst-relative tick of the oldest stored trigger. A
       read pops it. A read of an empty FIFO returns 0 and pops nothing, so
       software reads the level first.
   * - ``0x0407``
     - 11
     - RO
     - 0
     - tick
     - trigger FIFO level, 0 to 1024
   * - ``0x0408``
     - 32
     - RC
     - 0
     - tick
     - clock losses, from the monitor in ``osc_clk``
   * - ``0x0409``
     - 32
     - RC
     - 0
     - tick
     - command parity errors, counted in ``exp_clk``
   * - ``0x040A``, ``0x040B``
     - 32
     - RC
     - 0
     - tick
     - command events lost while ``tick_clk`` was stopped or in reset (counted in
       ``exp_clk``, one per ``exp_clk`` tick whose trigger or command is
       lost), burst-count records lost at a full record FIFO
   * - ``0x1000 + 1024c + b``
     - 32
     - RW
     - 0
     - fit
     - spectrum of channel ``c``, bin ``b`` (0 to 1023), saturating at
       ``2^32 - 1``. A write of any value clears the bin.

The registers of the ``tick`` domain at ``0x0403`` to ``0x0409`` are produced
in ``exp_clk`` (see Command line and bursts in the specification). The
``tick_clk`` bridge serves them from its copies, so they keep their values
through a clock loss and read as status 2 only while ``tick_clk`` itself is in
reset.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as
below. Rules marked RTL are decisions that the RTL must implement exactly.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - two clusters of one lane on one bin, back to back
     - summed exactly: the second read-modify-write takes the first one's sum
       from the forwarding path (count and energy saturate, fine time is the
       minimum, flags are ORed). Clusters of different lanes on one bin are
       in different rings and added by the reader.
   * - register write and hardware update of one register in one cycle
     - RTL: the written value stands and the hardware update of that cycle is
       lost. Today it applies only to spectrum bins, because every counter is
       RC and a write to it is refused with status 5.
   * - register read and hardware update of one counter in one cycle
     - the read returns the value before the update. A 32-bit value is always
       read whole in its own domain.
   * - clear and increment of one spectrum bin
     - RTL: the clear wins. An increment whose read of the bin came before
       the clear was written is lost and counted nowhere. An increment that
       reads after the clear counts from 0.
   * - access to a domain in reset
     - status 2, no effect on the master copy, the shadow copy or any
       counter
   * - access in the first cycle after a domain's reset ends
     - served normally
   * - cluster for the bin being read (at or before ``rp + 8``)
     - late: not written, counted at ``0x0311``, the next primitive carries
       the late flag and a late record (type 2, source 3) gives the first late
       tick
   * - cluster more than 64 bins ahead of the current bin
     - not written, counted at ``0x0312``, reported like a late cluster
   * - register reply and primitive frame ready together
     - RTL: if the last frame sent was a primitive frame, the reply goes first,
       otherwise the primitive frame. At most one register reply and one ARP
       reply go between two primitive frames.
   * - register reply and ARP reply ready together
     - the register reply goes first
   * - start of burst with clusters in the ring
     - the ring is indexed by the free-running tick, so no bin moves. Each
       primitive's tick is made burst-relative with the base in force at its
       earliest cluster's tick, so primitives before ``F_sob`` keep the old
       base and those after take the new one. A window that opens before
       ``F_sob`` keeps the old base for all its clusters.
   * - start of burst with sample frames in the link buffers
     - the base switches with the set that carries ``set_restart``
   * - two requests from different hosts
     - served one at a time in arrival order, each reply to its own
       requester
   * - a write to ``D`` during a clear
     - the clear restarts from bin 0 with the new ``D``
   * - trigger with a full trigger FIFO
     - counted at ``0x0405`` but not stored
   * - read of ``0x0406`` and a new trigger in one cycle
     - both happen: the head is popped and the new trigger stored, and the
       level is unchanged
   * - two neighbour candidates on one row and tick
     - the merger compares the local candidate with each, by the rule of the
       finder; a tie is decided by global column as in Spatial cluster finder
