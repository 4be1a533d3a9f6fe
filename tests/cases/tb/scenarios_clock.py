import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scenario_common import DRAIN, SOB, spread_pulses  # noqa: E402
from calomodel.merger import FLAG_FALLBACK, FLAG_LATE, FLAG_UNKNOWN  # noqa: E402
from calomodel.sorter import RECORD_LOST, SOURCE_SAMPLE_LINKS, SOURCE_SORTER  # noqa: E402

EXP_PERIOD_PS = 24950
OUTAGE_PS = 800 * EXP_PERIOD_PS         # 20 us without the experiment clock
LED_FALLBACK = 0x1
LED_CLOCK_PRESENT = 0x2
LED_LINKS_ALIGNED = 0x4
LED_FRAME_SENT = 0x8
LED_SELECT_OSC = 0x10           # the reference selection, shown next to the LEDs by the testbench
STATUS_FALLBACK = 0x1
STATUS_STANDALONE = 0x2
STATUS_CLOCK_PRESENT = 0x4
LINKS_READY = (0x3F << 8) | (0xF << 3)
SORTER_CLEARING = 1 << 16

# After the return the monitor waits for two good windows (FAST_SIM), holds
# the PLL domains for 255 oscillator cycles, and the sorter clears its rings
# for 2048 ticks, so traffic that must arrive intact starts RECOVERY ticks
# after the clock is back.
RECOVERY = 3500

# A forced switch stops tick_clk for the monitor's hold and the PLL lock,
# about 260 ticks, while the senders run on. The sets after it are placed
# from their 6-bit count, which rounds the loss to whole count periods.
STANDALONE_AXIS_LOST = 256

# channels that carry pulses only before a loss, read back after it
KEPT = {0: (2, 13), 1: (4, 17)}
BEFORE = {0: [2, 7, 13, 20, 5, 16, 0, 11, 23, 9], 1: [4, 17, 8, 22, 1, 15, 10, 19, 6, 12]}
AFTER = {0: [18, 14, 3, 21, 6, 12, 8, 22, 1, 15], 1: [3, 14, 21, 0, 11, 23, 9, 18, 5, 20]}
AMPLITUDES = [900, 2500, 600, 4000, 1500, 7000, 3000, 12000, 800, 3300]

# A spectrum word takes about ten ticks to read, so only the bins around the
# pulse's energy (its amplitude above the baseline of 20) are read.
SPECTRUM_WORDS = 16


def neighbour_bit(board):
    return (1 << 15) if board == 0 else (1 << 14)


def peaks_on(channel):
    return lambda model: [sum(1 for c in model.candidates if c.channel == channel)]


def spectrum_words(channel, first):
    def words(model):
        counts = [0] * SPECTRUM_WORDS
        for c in model.candidates:
            if c.channel == channel and first <= min(1023, c.energy >> 4) < first + SPECTRUM_WORDS:
                counts[min(1023, c.energy >> 4) - first] += 1
        if not any(counts):
            raise ValueError(f"no peak of channel {channel} in spectrum bins {first} to {first + SPECTRUM_WORDS - 1}")
        return counts
    return words


def spectrum_window(amplitude):
    return max(0, min(1024 - SPECTRUM_WORDS, (amplitude + 20) // 16 - SPECTRUM_WORDS // 2))


def read_kept_state(bench, when):
    """Peak counters and spectrum bins of the channels that stop peaking before the loss."""
    for board in (0, 1):
        for channel in KEPT[board]:
            amplitude = AMPLITUDES[BEFORE[board].index(channel)]
            first = spectrum_window(amplitude)
            bench.read(board, 0x0180 + channel, peaks_on(channel), note=f"peaks of {channel} {when}")
            bench.block_read(board, 0x1000 + 1024 * channel + first, SPECTRUM_WORDS, spectrum_words(channel, first),
                             note=f"spectrum of {channel} {when}")
        bench.read(board, 0x0105, 12 + board, note=f"pedestal {when}")
        bench.read(board, 0x0143, 4500, note=f"gain {when}")


def configure(bench):
    for board in (0, 1):
        pedestal = [0] * 24
        pedestal[5] = 12 + board
        gain = [4096] * 24
        gain[3] = 4500
        bench.set_config(board, 0x0105, 12 + board, pedestal=pedestal)
        bench.set_config(board, 0x0143, 4500, gain=gain)


def wait_for_return(bench, back, ready):
    """Both boards back on the experiment clock, then links, neighbours and sorters ready by ``ready``."""
    for board in (0, 1):
        bench.wait_led(board, LED_SELECT_OSC, 0, back)
    for board in (0, 1):
        mask = LINKS_READY | SORTER_CLEARING | neighbour_bit(board)
        bench.poll(board, 0x0001, mask, LINKS_READY | neighbour_bit(board), ready, give_up=False)


def lost_on_switch(bench, stop, back, sob, in_flight=True):
    """Data in flight at the loss and until the recovery may be lost, with records and flags for it.

    Clusters in flight are discarded by the sorter's clear and reported by
    it. The sample links report nothing here, because a reset of fit_clk
    stops the aligner from watching them until they deliver again.
    """
    for board in (0, 1):
        bench.may_lose(board, stop - 450, back + RECOVERY - 100)
        bench.loose_flag(board, stop, back + RECOVERY - 100, FLAG_LATE | FLAG_UNKNOWN | FLAG_FALLBACK)
        bench.expect_special(board, RECORD_LOST, SOURCE_SORTER, value=(stop - sob - 500, back + RECOVERY - sob),
                             occurrences=(1 if in_flight else 0, 8), why="clusters discarded by the clock switches")
        bench.expect_special(board, RECORD_LOST, [0, 1, 2, 4, 5], occurrences=(0, 12),
                             why="other data discarded by the clock switches")
        # The fit_clk reset's lost-data range is sent once the reset is seen to
        # end, and the first primitive behind it carries flag bit 1, which can
        # be the first one made after the recovery. The window is one of
        # emission ticks, so it reaches the latency (up to 530 ticks) past the
        # first pulses after the recovery.
        bench.loose_flag(board, back + RECOVERY - 100, back + RECOVERY + 560, FLAG_LATE)


def standalone_in_outage(bench, stop, back):
    """Frames whose header was built without the experiment clock may carry standalone (frame status bit 1).

    Ticks stand still in the outage, and a frame built in it ends on the wire
    up to a full frame and a reply later, about 630 ticks.
    """
    bench.expect_status(stop, back + 650, 0x2, required=False)


def clock_loss_mid_burst(bench):
    """exp_clk stops in mid-burst: fallback, re-acquisition, return, flag until the next start of burst."""
    bench.bring_up()
    configure(bench)
    bench.at(SOB - 20)
    bench.start_of_burst(SOB)
    for board in (0, 1):
        spread_pulses(bench, board, BEFORE[board], SOB + 60 + 7 * board, 30, AMPLITUDES)
    triggers = [SOB + 20, SOB + 21, SOB + 22]
    for tick in triggers:
        bench.trigger(tick)
    bench.at(SOB + 900)
    read_kept_state(bench, "before the loss")
    bench.read(0, 0x0408, 0, note="clock losses before")

    # traffic in flight when the clock stops
    stop = SOB + 3300
    for board in (0, 1):
        spread_pulses(bench, board, [19 - board, 10 + board, 3], stop - 190, 60, [2000, 3500, 1200])
    bench.stop_clock(stop, OUTAGE_PS)
    back = stop + 1
    for tick in (back + 50, back + 51):
        bench.trigger(tick)
    for board in (0, 1):
        spread_pulses(bench, board, [6, 18, 22], back + 100, 200, [2500, 1800, 4200])
    lost_on_switch(bench, stop, back, SOB)
    standalone_in_outage(bench, stop, back)

    # back on the experiment clock, still in the burst that lost ticks: flagged
    bench.at(back + 20)
    wait_for_return(bench, back + 2000, back + RECOVERY - 200)
    flagged = back + RECOVERY
    for board in (0, 1):
        spread_pulses(bench, board, AFTER[board], flagged + 5 * board, 30, AMPLITUDES)
    eob = flagged + 600
    bench.end_of_burst(eob)
    bench.report(eob + 20)

    # the next start of burst clears the flag
    second = eob + 300
    bench.start_of_burst(second)
    bench.fallback_window(stop, second)
    for board in (0, 1):
        spread_pulses(bench, board, AFTER[board], second + 60 + 5 * board, 30, AMPLITUDES[::-1])
    bench.expect_status(stop, second + 100, 0x1)
    bench.expect_switches(2)
    bench.expect_flag_clear(second, second + 30)

    bench.at(second + 60 + 300 + DRAIN)
    read_kept_state(bench, "after the return")
    bench.read(0, 0x0405, note="trigger count")
    bench.read(0, 0x0407, note="trigger level")
    for i in range(len(triggers) + 2):
        bench.read(0, 0x0406, note=f"trigger head {i}")
    for board in (0, 1):
        bench.read(board, 0x0403, eob - SOB, note="latched burst count")
        bench.read(board, 0x0404, 2, note="burst number")
        bench.read(board, 0x0408, 1, note="clock losses")
        bench.read(board, 0x0001, 0, mask=0x3, note="no fallback, not standalone")
    bench.finish(second + 60 + 300 + DRAIN + 3000)


def clock_loss_between_bursts(bench):
    """exp_clk stops after end of burst and returns just before the report and the next start of burst."""
    bench.bring_up()
    bench.at(SOB - 20)
    bench.start_of_burst(SOB)
    for board in (0, 1):
        spread_pulses(bench, board, BEFORE[board], SOB + 60 + 7 * board, 30, AMPLITUDES)
    triggers = [SOB + 40, SOB + 41, SOB + 400]
    for tick in triggers:
        bench.trigger(tick)
    eob = SOB + 500
    bench.end_of_burst(eob)

    # LEDs in the burst: no fallback, clock present, links aligned, frames sent
    bench.checks.append({"kind": "frame_led"})
    bench.at(SOB + 100)
    for board in (0, 1):
        bench.wait_led(board, 0xF, LED_CLOCK_PRESENT | LED_LINKS_ALIGNED | LED_FRAME_SENT, SOB + 150)

    stop = eob + 700
    bench.stop_clock(stop, OUTAGE_PS)
    back = stop + 1
    bench.report(back + 15)
    second = back + 60
    bench.start_of_burst(second)
    lost_on_switch(bench, stop, back, second, in_flight=False)
    standalone_in_outage(bench, stop, back)

    # Ticks stand still while the clock is stopped, so these steps run in the
    # outage and fail only when the clock is back.
    bench.at(stop)
    for board in (0, 1):
        bench.wait_led(board, 0xF, LED_FALLBACK | LED_FRAME_SENT, stop + 1)
    for board in (0, 1):
        bench.read(board, 0x0001, STATUS_FALLBACK | STATUS_STANDALONE,
                   mask=STATUS_FALLBACK | STATUS_STANDALONE | STATUS_CLOCK_PRESENT, wait=False,
                   note="no experiment clock: fallback and standalone, clock absent")

    bench.at(back + 20)
    wait_for_return(bench, back + 2000, back + RECOVERY - 200)
    for board in (0, 1):
        bench.wait_led(board, LED_CLOCK_PRESENT | LED_LINKS_ALIGNED | LED_FRAME_SENT,
                       LED_CLOCK_PRESENT | LED_LINKS_ALIGNED | LED_FRAME_SENT, back + RECOVERY - 150)
        bench.read(board, 0x0001, STATUS_CLOCK_PRESENT, mask=STATUS_STANDALONE | STATUS_CLOCK_PRESENT,
                   note="experiment clock back: not standalone, clock present")
    # the clock did not stop inside this burst, so the flag clears at relock
    bench.fallback_window(stop, back + RECOVERY - 200)
    for board in (0, 1):
        spread_pulses(bench, board, AFTER[board], back + RECOVERY + 5 * board, 30, AMPLITUDES)
    bench.expect_status(stop, back + RECOVERY - 200, 0x1)
    bench.expect_switches(2)
    bench.expect_flag_clear(back + 500, back + RECOVERY - 200)

    bench.at(back + RECOVERY + 300 + DRAIN)
    bench.read(0, 0x0405, note="trigger count")
    bench.read(0, 0x0407, note="trigger level")
    for i in range(len(triggers)):
        bench.read(0, 0x0406, note=f"trigger head {i}")
    for board in (0, 1):
        bench.read(board, 0x0403, eob - SOB, note="latched burst count")
        bench.read(board, 0x0404, 2, note="burst number")
        bench.read(board, 0x0408, 1, note="clock losses")
    bench.finish(back + RECOVERY + 300 + DRAIN + 1200)


def clock_return_phase_step(bench):
    """exp_clk returns with a phase step, and one lane of board 0 comes back on the edge of its eye."""
    bench.bring_up()
    bench.at(SOB - 20)
    bench.start_of_burst(SOB)
    for board in (0, 1):
        spread_pulses(bench, board, BEFORE[board], SOB + 60 + 7 * board, 30, AMPLITUDES)

    stop = SOB + 1200
    # 0.37 of a period beyond a whole number of periods
    bench.stop_clock(stop, OUTAGE_PS + int(0.37 * EXP_PERIOD_PS))
    back = stop + 1
    # The senders relock with a new lane phase. The lanes move by up to a
    # fifth of a bit, and lane 2 of link 1 by half a bit less 100 ps, which
    # puts its sampling point (centred on training at power-up) 100 ps from
    # the data edge, 60 ps outside the IDDRX2F setup window.
    bit = EXP_PERIOD_PS / 14.0
    skews = list(bench.skew[0])
    for lane in range(30):
        skews[lane] += int(0.1 * bit * (lane % 3))
    skews[7] = bench.skew[0][7] + int(bit / 2 - 100)
    bench.change_skew(0, back, skews)
    lost_on_switch(bench, stop, back, SOB, in_flight=False)
    standalone_in_outage(bench, stop, back)

    bench.at(back + 20)
    wait_for_return(bench, back + 2000, back + RECOVERY - 200)
    flagged = back + RECOVERY
    for board in (0, 1):
        spread_pulses(bench, board, AFTER[board], flagged + 5 * board, 30, AMPLITUDES)
    second = flagged + 700
    bench.start_of_burst(second)
    bench.fallback_window(stop, second)
    for board in (0, 1):
        spread_pulses(bench, board, AFTER[board], second + 60 + 5 * board, 30, AMPLITUDES[::-1])
    bench.expect_status(stop, second + 100, 0x1)
    bench.expect_switches(2)
    bench.expect_flag_clear(second, second + 30)

    bench.at(second + 60 + 300 + DRAIN)
    bench.read(0, 0x0200 + 16 * 1 + 5, [2], compare="ge", note="acquisitions of link 1")
    for board in (0, 1):
        bench.read(board, 0x0404, 2, note="burst number")
        bench.read(board, 0x0408, 1, note="clock losses")
    bench.finish(second + 60 + 300 + DRAIN + 800)


def standalone_oscillator(bench):
    """Standalone forced by register with senders on their own clock: flagged records, drops counted, no garbage."""
    bench.bring_up()
    bench.at(SOB - 20)
    bench.start_of_burst(SOB)
    for board in (0, 1):
        spread_pulses(bench, board, BEFORE[board], SOB + 60 + 7 * board, 30, AMPLITUDES)

    switch = SOB + 900
    bench.at(switch)
    for board in (0, 1):
        bench.write(board, 0x0002, 1, note="force standalone")
    # the digitizers run from their own oscillators from here on
    bench.senders_own_clock(switch + 100, -150)
    for board in (0, 1):
        bench.wait_led(board, LED_SELECT_OSC, LED_SELECT_OSC, switch + 400)

    # The forced switch sets the fallback flag like a loss, and no start of
    # burst comes to clear it. The boards' axes lose STANDALONE_AXIS_LOST
    # ticks at the switch.
    end = switch + 200 + 5300 + 2200
    bench.fallback_window(switch, end + DRAIN, axis_lost=STANDALONE_AXIS_LOST)

    # Plesiochronous lanes drop and acquire again, so none of these may be
    # relied on, but every primitive that leaves must be the model's.
    standalone = switch + 200
    for board in (0, 1):
        spread_pulses(bench, board, AFTER[board], standalone + 2000 + 5 * board, 150, AMPLITUDES)
        spread_pulses(bench, board, BEFORE[board], standalone + 3600 + 5 * board, 150, AMPLITUDES[::-1])
        bench.may_lose(board, switch - 450, standalone + 6000)
        bench.loose_flag(board, switch, standalone + 8000, FLAG_LATE | FLAG_UNKNOWN)
        bench.loose_flag(board, switch - 450, switch + 1000, FLAG_FALLBACK)
        bench.expect_special(board, RECORD_LOST, SOURCE_SAMPLE_LINKS, occurrences=(1, 200),
                             why="plesiochronous frames dropped")
        bench.expect_special(board, RECORD_LOST, [0, 1, 2, 3, 5], occurrences=(0, 50),
                             why="data discarded by the switch and the neighbour links")
    bench.expect_status(switch, standalone + 8000, 0x2)
    bench.expect_status(switch, standalone + 8000, 0x1)
    bench.expect_switches(1)
    bench.expect_flag_rise(switch, switch + 500)

    # register bus on the oscillator, every domain
    bench.at(standalone + 5300)
    for board in (0, 1):
        bench.read(board, 0x0000, 0xCA100001, note="identification")
        bench.read(board, 0x0001, 0x3, mask=0x3, note="standalone with fallback")
        bench.read(board, 0x0002, 1, note="control")
        bench.write(board, 0x0164, 5, note="spectrum shift")
        bench.read(board, 0x0164, 5, note="spectrum shift read back")
        bench.read(board, 0x0301, 4, note="window")
        bench.read(board, 0x0404, 1, note="burst number")
        bench.read(board, 0x0408, 0, note="no clock loss")
        for link in (0, 3):
            bench.read(board, 0x0200 + 16 * link + 4, [1], compare="ge", note=f"frames dropped, link {link}")
    bench.finish(end)


SCENARIOS = {
    "clock_loss_mid_burst": clock_loss_mid_burst,
    "clock_loss_between_bursts": clock_loss_between_bursts,
    "clock_return_phase_step": clock_return_phase_step,
    "standalone_oscillator": standalone_oscillator,
}
