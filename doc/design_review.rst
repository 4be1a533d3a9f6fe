Design review
=============

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. Each finding below has a failing case,
and each is fixed in the specification. A covering test is named only where
it exists and passes; a case still to be written, or one that fails, is
listed as open with its planned or current name.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - A 40.08 MHz experiment clock sampled directly by the 40.08 MHz
       oscillator slips through the sampling point every 0.5 to 1.25 ms
       (20 to 50 ppm). Near the slip every sample is random, and a short run
       of "no edge" declares a false loss about once a millisecond.
     - high
     - Divide by 8 in ``exp_clk``, declare loss after 16 oscillator cycles
       without a change, judge frequency by counting divided edges over a
       fixed window.
     - covered: unit bench ``clock_monitor`` (50 ppm either way with cycle
       jitter over 14 slips, no loss; a stop declared 19.4 to 19.6
       oscillator cycles after the last change; return after 16 good
       windows)
   * - 2
     - The bin RAM must give a read-modify-write read and write and the
       reader's read and clear in every clock, while a 36-bit row exists only
       in the pseudo-dual-port mode with one write port. A lap tag neither
       fits nor stops aliasing.
     - high
     - 1024x18 true-dual-port pairs: port A reads and clears (read before
       write), port B does the read-modify-write at one cluster per two
       clocks with forwarding. No lap tag.
     - covered: Murphi sorter pipeline model (``make model``, 4.7 M states);
       unit benches ``sorter`` (back-to-back hits, a hit on the bin being
       read, a full lap, against the model) and ``sorter_replay`` (the
       model's scenario files); top-level case ``sorter_bin_collisions``
       on both boards
   * - 3
     - The sample links are one-way, so a request to retrain reaches no
       digitizer. After a board-only clock fault or a reset of one lane
       domain 12 or 24 channels stay dead and the fallback flag never clears.
       On the oscillator a fixed DELAYF leaves the eye within 10 to 50 us.
     - high
     - Acquire from live frames, centre DELAYF on training or live data,
       re-acquire without help. Plesiochronous operation drops and counts
       frames, a stated limit.
     - covered for a lane domain reset: top-level case ``lane_reset``
       (re-acquisition from live frames, data after it, flag on the next
       primitive, and one to six lost-data records with a tick in a
       window, because the model has no acquisition timing to predict
       them exactly). Covered for a clock switch and return: top-level
       cases ``clock_loss_mid_burst``, ``clock_loss_between_bursts`` and
       ``clock_return_phase_step`` (every link acquires again from live
       frames, one lane of board 0 comes back 100 ps from its eye edge).
       Covered for every link of both boards out at once: top-level case
       ``prbs_all_lanes`` (PRBS words on all 30 lanes for 1350 ticks, every
       link acquires again from live frames, one lost-data record a board
       and data after it as the model).
       Open: top-level case ``standalone_oscillator`` fails, because wrong
       records leave with plesiochronous senders
   * - 4
     - A loss between bursts clears the latched count and the trigger FIFO.
       A loss mid-burst restarts the count at 0 and clears the flag when the
       lanes retrain, so primitives leave unflagged with times off by the
       outage.
     - high
     - Tick count, latched count, trigger FIFO, registers, spectra and
       scalers survive a switch. The fallback flag holds until the tick axis
       is trusted again.
     - covered: unit bench ``timing_unit`` (latched count and trigger FIFO
       through losses, fallback flag held until the next start of burst
       after a loss inside a burst); top-level cases
       ``clock_loss_between_bursts`` (loss between end of burst and the
       report command, count reported right) and ``clock_loss_mid_burst``
       (every primitive flagged from the loss until the next start of
       burst and none after, latched count, trigger FIFO, configuration,
       peak counters and spectrum bins kept)
   * - 5
     - A crossing FIFO reset on one side only replays stale entries. The
       write pointer goes from 300 to 0 with the reader at 290, and the
       reader reads 734 old entries as unflagged primitives.
     - high
     - Every crossing FIFO is reset as a unit from both sides. The reader
       sees empty and the writer full until both are released. Discarded
       entries are reported as lost data. The primitive FIFO clears no
       pointer at a reset of ``sort_clk`` alone and only holds its writer,
       so nothing is replayed and nothing is lost there.
     - covered for the FIFO: unit benches ``async_fifo`` and
       ``async_fifo_hold`` (writer at 300,
       reader at 290, each side reset alone, no stale entry, first transfer
       after release) and top-level case ``reset_first_access`` (each domain
       held during traffic, accesses while held and at the release, traffic
       after the recovery, lost-data records and flags against the model)
   * - 6
     - Clearing the tick count at start of burst makes its Gray copy jump by
       many bits and moves the sorter ring, so pending clusters come out with
       a wrapped tick or a lap (51 us) late.
     - medium
     - A 48-bit free-running tick that is never cleared. Start of burst is
       an event with its free-running tick, and the burst-relative tick is
       formed where data leaves the board.
     - covered: model (``test_sorter``) and top-level case ``sob_pending``
       on both boards
   * - 7
     - Overlapping windows report one cluster in up to five primitives, and a
       4-bit count wraps at 16. Two photons in adjacent bins give two
       primitives with the same energy sum.
     - medium
     - Windows do not overlap. One opens at the first occupied bin after the
       previous one closed and emits one primitive. Counts and sums
       saturate.
     - covered: model tests (``test_sorter``) and unit bench ``sorter``
       (adjacent bins, window edges, more than 15 in one window), and
       top-level case ``windows`` on both boards
   * - 8
     - A serial command of several ticks cannot carry triggers one tick
       apart, which the experiment allows, so about 10 % of triggers are
       delayed or lost.
     - medium
     - Two bits per tick: a trigger bit every tick and a serial command bit.
       The format is an assumed figure.
     - covered: unit bench ``command_decoder`` (triggers on consecutive
       ticks during commands, 2611 checks)
   * - 9
     - The latency table left out a 64-word reply and an ARP reply ahead of
       the frame and a frame that fills exactly at ``Tf``, and did not say
       when ``Tf`` starts.
     - low
     - Budget measured to the frame's FCS, ``Tf`` from the oldest record's
       arrival, queue limit derived from the budget.
     - covered: top-level cases ``rate_10M`` (10.0 M primitives/s for
       300 us, a 64-word block read and an ARP request every 40 us, worst
       38.72 us from the last sample to the FCS), ``rate_14M87`` (the
       port's full rate with two of each, 21 of 4452 primitives a board
       dropped and accounted for once the backlog passed the limit, worst
       41.54 us) and ``rate_over_port``
       (20 M/s for 100 us: drops counted, first tick recorded, marked in the
       next frames, worst 43.71 us). The queue limit was changed to
       ``A + 61W <= 326`` (see the run record of the top-level testbench),
       because 183 in frames not started drops at 10 M/s and the earlier
       limit of 303 held had no bound

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Decision
     - Covering test or run
   * - 10
     - Start of burst restarts the sample-frame counts and the neighbour
       watermarks at 0, which the count check and the merger took as errors.
     - high
     - Fixed. A restart at 0 is legal, the base switches in order with the
       data, a ``burst`` frame goes on the neighbour link, ticks there are 16
       bits.
     - covered: model test of a count restart; unit bench
       ``neighbour_tx`` (start of burst with the queue full, burst frame in
       order); top-level cases ``basic`` and ``sob_pending``, where the
       senders restart their counts at each start of burst
   * - 11
     - Six alternate rows of an edge column peaking every three ticks give
       80.16 M clusters/s against a 40.08 M/s sorter, so clusters are lost
       while the port is within capacity.
     - high
     - Fixed. Eight rings, one per fit lane, 64 RAMs. A lane never exceeds
       one ring's rate.
     - covered: top-level case ``lane_max_cluster_rate`` (one lane of each
       board with a cluster on every tick, 40.08 M/s, in eight bursts of 54
       ticks, 432 clusters a board accepted and every primitive as the
       model, no lane FIFO refusal). The bursts are kept short because a
       lane at this rate overflows its neighbour link, whose drops
       ``every_candidate`` and ``neighbour_over_capacity`` check; both are
       listed known failures on ``c580ce6``, because the model's drop rule
       is fitted to the bench (README, known issues)
   * - 12
     - An experiment clock that returns just before start of burst makes the
       board miss it, because the command line was decoded on the tick
       clock, which is still on the oscillator.
     - high
     - Fixed. Command decoding and burst counting on ``exp_clk``, base set
       from that counter after relock, flag cleared at relock with the links
       acquired if the clock did not stop within the burst.
     - covered: unit bench ``timing_unit`` (start of burst sent while the
       board is still on its oscillator, base from the command-line count
       after the return); top-level case ``clock_loss_between_bursts``
       (report and start of burst on the oscillator, primitives of the new
       burst exact, flag cleared at relock)
   * - 13
     - An uncorrectable neighbour frame hides a peak, and both boards report
       the same cluster without a flag.
     - medium
     - Fixed. The ticks between the last good watermark and the next good
       frame are unknown, and candidates decided in them are flagged.
     - covered: Murphi neighbour model (``make model``); unit bench
       ``boundary_merger`` with the model's scenario
       ``neighbour_uncorrectable_peak`` and random destroyed frames
   * - 14
     - Bins skipped by the reader during a sorter reset keep their sums and
       come out one lap (51 us) later.
     - medium
     - Fixed. All bins are cleared after a sorter reset or a write to ``D``,
       and clusters lost meanwhile are reported.
     - covered: Murphi sorter model with reset and write of ``D``; unit
       bench ``sorter_replay`` (``sorter_restart_in_flight``,
       ``sorter_dwrite_ring_lost``)
   * - 15
     - Clamping the onset at ``d0`` gives wrong times for slow pulses.
     - medium
     - Fixed. No clamp. ``D`` stays 802 bins: with the onset up to 181.52
       ticks before ``d2``, ``Tm`` of 160 ticks and 43 ticks of pipeline the
       oldest cluster is 384.52 ticks (769.0 bins) old, plus the guard of 8
       bins gives 777.0 bins, 24.9 bins below 802.
     - covered: model test of the 430, 900, 905, 450 case (onset before
       ``d0``, not clamped), unit bench ``fit_engine`` (onsets down to
       -46211) and top-level case ``early_onset_timeout`` (``alpha`` 0, an
       onset 180.5 ticks before ``d2`` at the boundary on both boards,
       neighbour links slowed to 7 us so the merger waits the whole ``Tm``
       of 160 ticks, default ``D``: not late, timeouts and records as the
       model)

Review of the changed architecture
----------------------------------

We recomputed the eight-ring sorter. Eight rings of 4096 bins of 36 bits take
eight DP16KD each, 64 in all, and the board total becomes 152 of 208 RAMs. A
ring takes one cluster per two ``sort_clk`` cycles, 40.08 M/s, exactly the
most a lane can deliver, so a ring has no spare rate. A lane at that rate
never waits longer than three clusters, and a burst from the merger hold is
absorbed by the lane FIFO and the merger's wait, which adds at most 2 ticks
beyond ``Tm``. The reader adds eight bins per clock. We found no fault here.

The decoder on ``exp_clk`` adds the crossings ``exp_clk`` to ``tick_clk``
(start of burst, the counter ``E``, the trigger FIFO and the latched values)
and ``exp_clk`` to ``eth_clk`` (the report record). Putting the design on the
device showed four more faults.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - 16
     - The DCSC between the experiment clock and the oscillator cannot feed
       the PLLs. nextpnr 0.11.1 stops with ``Failed to route arc 0.0 of net
       'ref_clk', from X0/Y0/G_DCSOUT_DCS0 to X1/Y4/CLKI_PLL``.
     - high
     - Reference multiplexer in one LUT, routed to the three PLLs. The
       glitch at a switch is harmless because the PLL-derived domains are
       stopped or reset until relock. Its jitter is an assumed figure.
     - run: pin probe with the LUT multiplexer, routed (see the pin plan);
       top-level cases ``clock_loss_mid_burst``,
       ``clock_loss_between_bursts`` and ``clock_return_phase_step``
       (switch to the oscillator and back, PLLs relocked, links acquired
       again). The multiplexer's glitch and jitter are not modelled
   * - 17
     - With the reference through a LUT, nextpnr does not know the PLL output
       frequencies and checks ``fit_clk``, ``sort_clk``, ``tick_clk`` and the
       lane clocks at its 12 MHz default, so a failing path passes.
     - high
     - Constrain every PLL output by name in the flow, and make the release
       check fail on any clock checked at the default.
     - test: ``tests/flow/test_summarise.py`` (``make flow-test``): a report
       with a clock at 12 MHz, without ``fmax``, or with a clock below its
       target fails
   * - 18
     - ``ECLKBRIDGECS`` joins the two banks of one side only, so the plan's
       option of one lane PLL for both sides does not exist.
     - low
     - None needed. Each side keeps its own lane PLL, which the four PLLs
       allow.
     - run: routing-graph trace of the bridge inputs (see the clock plan)
   * - 19
     - Start of burst crosses into ``tick_clk`` as a pulse and the burst
       counter as a Gray copy. With the ``tick_clk`` edge in the sampling
       window of the ``exp_clk`` signals, one crossing can take two cycles
       and the other three. The base set at relock is then one tick off, and
       every primitive of the burst is 25 ns late with no flag. A burst
       counter that is cleared at start of burst also cannot cross in Gray
       code at all.
     - medium
     - ``exp_clk`` keeps a free-running counter ``X`` that crosses in Gray
       code, start of burst crosses as the value ``X_sob``, and the tick
       domain keeps one offset ``F - X`` measured at relock. Every base comes
       from that offset, so the two paths cannot disagree. The routed skew
       bound keeps the measurement away from the sampling edge.
     - covered for a clean crossing: top-level cases
       ``clock_loss_mid_burst``, ``clock_loss_between_bursts`` and
       ``clock_return_phase_step`` (after the return every burst-relative
       tick equals the model's and the trigger FIFO heads step by exactly
       the ticks between the triggers). The sampling-window race itself is
       not reproduced, because the simulation has no metastability
   * - 20
     - A ``Tm`` above 172 ticks with the default ``D`` makes a candidate
       decided by timeout with an onset 181 ticks early arrive more than
       ``D - 8`` bins after its bin. It is counted as late and lost from its
       primitive.
     - low
     - The rule ``D >= 2 x (Tm + L + 216.52) + 8`` bins is stated in the
       specification and in the register map. Software must keep to it.
     - covered: top-level case ``tm_over_budget`` (the same early onset
       decided by timeout with ``Tm`` = 240 ticks and the default ``D``:
       counted late on both boards, late record and flag on the next
       primitive, as the model). With the model's pipeline delays the first
       ``Tm`` that makes this onset late is 201 ticks, so the rule's limit
       of 172 keeps 29 ticks of margin. Values between 172 and 240 were not
       simulated

Found while building
--------------------

These faults were found by the models, the unit benches and the top-level
testbench, after the reviews above. Those marked open are not fixed yet, and
the others are fixed in the specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 21
     - A write of ``D`` or a reset of ``sort_clk`` clears the rings and
       erases clusters already accepted, with no report.
     - medium
     - The clear adds every occupied bin it reads to the lost count and the
       lost-data record.
     - covered: Murphi variant ``sorter_contract`` fails, the fixed model
       passes; unit bench ``sorter_replay`` (``sorter_dwrite_ring_lost``)
   * - 22
     - A peak lost while a neighbour link was down meets a candidate decided
       after the link is back, and both boards report unflagged.
     - medium
     - The time a receiver was not aligned counts as one uncorrectable
       frame, so the range up to the next good frame is unknown.
     - covered: Murphi variant ``neighbour_contract_down`` fails, the fixed
       model passes. Unit bench ``boundary_merger`` replays
       ``neighbour_down_then_up``
   * - 23
     - A mark sent ahead of peaks already queued carries a watermark past
       peaks still waiting behind it.
     - medium
     - The mark waits in tick order; candidates of its last tick join it and
       no idle goes out meanwhile.
     - covered: Murphi variant ``neighbour_contract_mark``; unit bench
       ``neighbour_tx``
   * - 24
     - The boundary mergers gave ties to the wrong board: both the
       left and right rules were inverted, so a tie at the boundary gave a
       cluster on both boards or on neither.
     - high
     - Swapped: on the left side the neighbour wins when its energy is
       greater or equal, on the right side when it is greater.
     - covered: unit bench ``boundary_merger`` against the model
   * - 25
     - After a return from the oscillator the tick domain took the burst
       base in the clock it resumed, from synchronizers still holding values
       from before the stop, and the base was off by the stop (about 260
       ticks).
     - high
     - The offset is taken only after the selection has been steady on both
       sides of the synchronizer and a settle time has passed.
     - covered: unit bench ``timing_unit``; top-level cases
       ``clock_loss_mid_burst`` and ``clock_return_phase_step`` (clock
       away for 20 us, times after the return exact)
   * - 26
     - The sorter, spectra, link and neighbour receivers cleared their
       scalers on a reset of their domain, which the specification forbids.
     - low
     - Counters have no reset.
     - covered: unit benches ``sorter_replay`` and ``spectra``
   * - 27
     - An uncorrectable frame carries a peak at tick ``T`` and the next good
       frame is an idle with watermark ``T - 1``, which the transmitter can
       repeat after a peak. The unknown range then closes at ``T - 1``, a
       later watermark passes ``T``, and a candidate next to the lost peak is
       decided unflagged. An end-to-end run of transmitter, link, receiver
       and merger with 3 % and 10 % destroyed frames shows such clusters.
     - medium
     - An ``idle`` frame closes an unknown range at its watermark plus one,
       because it can repeat the watermark of a lost peak frame (the peak's
       tick minus one).
     - covered: unit bench ``neighbour_loss`` (transmitter, serializer, a
       link that destroys 3 % or 10 % of the frames, receiver and merger of
       two facing boards against the model, ten seeds, ``Ws`` 0 to 3, two of
       them with marks), which fails on the earlier rule in 7 of 10 seeds;
       unit bench ``boundary_merger`` segment
       ``neighbour_idle_repeats_peak``; model tests ``test_neighbour_loss``
   * - 28
     - In forced standalone operation ``tick_clk`` stops while the PLLs
       settle after the switch (the monitor's hold and the PLL's lock) and
       the senders run on.
       The aligner then places the sets from their 6-bit count next to the
       paused axis, four count periods off, and no start of burst is taken
       on the oscillator. Every primitive leaves 256 ticks early, without
       the fallback flag.
     - medium
     - Every switch to the oscillator, forced ones included, sets the
       fallback flag and the monitor's loss bit. The flag stays set while the
       board runs on its oscillator and clears at the first start of burst
       based after the return with every sample link acquired, so a
       primitive whose time is off always carries it.
     - covered: unit bench ``clock_monitor`` (flag and loss bit at a forced
       switch, no loss counted); model test
       ``test_row_pause_at_a_reference_switch``. In top-level case
       ``standalone_oscillator`` the checks of this finding pass (flag
       raised at the forced switch and kept, every primitive made on the
       oscillator flagged and, with the model's axis pause of 256 ticks,
       equal to the model's), but the case fails on finding 29
   * - 29
     - With plesiochronous senders a lane slips a bit about every 380
       ticks. Before the link drops, some of its frames pass as data
       although no pulse is behind them (board 0 sent a primitive of energy
       533 with no flag at the tick where its next lost-data gap starts),
       against the rule that such frames are dropped and counted, never
       passed on as data.
     - high
     - Partly fixed. Every frame waits one frame in a hold. A clean frame is
       data only next to another clean one, a corrected frame only with a
       clean frame after it and 4096 clean frames before it, and corrected
       frames count towards the loss rule (specification, Frame
       acceptance). A slip can still give a word whose wrong bits form a
       code word between two clean frames, which no check of the frame can
       see.
     - covered: unit bench ``sample_link_rx`` (slipped, corrected, clean,
       double-error and count-error frames against the model's hold, and
       seven corrections in a row dropping the link), which fails on the
       earlier receiver; model tests of the hold in ``test_links``. Open:
       top-level case ``standalone_oscillator`` fails with one record of
       no pulse on board 1, made by such a clean word (18 and 27 unexpected
       records before, most of them the shifted times of finding 28)
   * - 30
     - A sample frame that is uncorrectable or carries a wrong count is
       followed by a good frame. The RTL checks the good frame against the
       count that the bad one should have carried and passes it on. The
       model checks it against the count of the frame before, so it counts a
       second count error and drops the good frame's samples. The link
       counters read over the register bus then differ from the model's
       after every bad frame, and a peak on that tick would leave the two
       with different primitives (not simulated).
     - low
     - Fixed. The specification (Sample link) checks a frame after a bad
       one against the expected count, for which the bad frame stands, and
       the model's count check follows it, as the RTL did.
     - covered: top-level case ``scalers_readback`` (every counter of the
       register map against the model, the dropped counters including the
       frames the frame hold refuses), rechecked on the simulation of
       ``97bba08``; model tests of the count check in ``test_links``
