import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scenario_common import DRAIN, SOB, spread_pulses  # noqa: E402
from calomodel.merger import FLAG_LATE  # noqa: E402
from calomodel.ethernet import OP_READ  # noqa: E402
from calomodel.sorter import RECORD_LOST, SOURCE_SAMPLE_LINKS  # noqa: E402

FAST_LINK = 1
OTHER_LATENCY = {0: 8, 2: 11, 3: 14, 4: 9, 5: 12}   # ticks behind the fast link
OUTAGE = 200
RECOVERY = 1200             # lanes live again to the first pulse on the link, as after a lane reset

EVERY_CHANNEL = [(7 * i) % 24 for i in range(24)]
AMPLITUDES = [900, 2500, 600, 4000, 1500, 7000, 350, 3000, 12000, 800, 5200, 2100]


def fast_link_low(bench):
    """The fastest sample link held low for 200 ticks while the other five arrive 8 to 14 ticks later."""
    for link, ticks in OTHER_LATENCY.items():
        bench.sender_latency(0, link, ticks)
    bench.bring_up()
    for board in (0, 1):
        bench.set_config(board, 0x0163, 3, no_left=True, no_right=True)
    bench.at(SOB - 20)
    bench.start_of_burst(SOB)

    # Every channel, then one pulse on each channel of the fast link whose
    # last fit sample (d3) comes 5 or 2 ticks before its first zero word.
    # Rows 0 and 2 of the link peak together, as do rows 1 and 3, so no two
    # neighbouring rows peak within the finder's window.
    last = spread_pulses(bench, 0, EVERY_CHANNEL, SOB + 200, 9, AMPLITUDES * 2)
    spread_pulses(bench, 1, EVERY_CHANNEL[::-1], SOB + 204, 9, AMPLITUDES * 2)
    low = last + 40
    own = [4 * FAST_LINK + k for k in range(4)]
    for channel, peak, amplitude in zip(own, (low - 6.4, low - 3.3, low - 6.2, low - 3.2), (3000, 5200, 1400, 9000)):
        bench.pulse(0, channel, peak, amplitude)

    back = low + OUTAGE + RECOVERY
    bench.lanes_low(0, FAST_LINK, low, low + OUTAGE, back - 50)
    others = [c for c in EVERY_CHANNEL if c not in own]
    tick = low + 5
    while tick < back + 400:
        for channel in others:
            bench.pulse(0, channel, tick + 0.37 * (channel % 3), AMPLITUDES[channel % 12])
            tick += 10
    end = max(tick, spread_pulses(bench, 0, own * 3, back + 50, 10, AMPLITUDES))

    def fast_link_peaks(row):
        found = {c.channel for c in row.boards[0].candidates if c.channel in own and low - 7 <= c.tick <= low - 3}
        if len(found) == 4:
            return []
        return [f"peaks on channels {sorted(found)} of link {FAST_LINK} just before the outage, expected {own}"]
    bench.model_checks.append(fast_link_peaks)

    # The base of the start of burst reaches the aligner before the slow
    # links' restart frames, and the step from the senders' own count to
    # that first base is no loss, so every record comes from the outage. It
    # starts at the first zero word, and a second one follows only if the
    # link stays out for more than 4095 fit_clk cycles.
    bench.expect_special(0, RECORD_LOST, SOURCE_SAMPLE_LINKS, count=(OUTAGE, 0xFFFF), value=(low - SOB, low - SOB),
                         why="lanes of the fast link held low, from its first zero word")
    bench.expect_special(0, RECORD_LOST, SOURCE_SAMPLE_LINKS, value=(low - SOB + 1, back - SOB), occurrences=(0, 1),
                         why="the fast link still out after 4095 fit_clk cycles")
    bench.loose_flag(0, low, back + 600, FLAG_LATE)

    bench.at(low + OUTAGE)
    bench.poll(0, 0x0001, 1 << (8 + FAST_LINK), 1 << (8 + FAST_LINK), back - 50, give_up=False)
    bench.read(0, 0x0200 + 16 * FAST_LINK + 5, [2], compare="ge", note="acquisitions of the fast link")
    bench.finish(end + DRAIN)


# LATE LINK AFTER A DROP
# One link of each board is later than its other five, which lie within two
# ticks of each other. Its lag is the skew that the other links' buffers
# take up, and they hold about four entries more than the skew. At 27 ticks
# they overflow on one board even before the drop, so the lags stay within
# the 24 ticks that the sample link buffer covers here.
LATE_LINKS = {0: 0, 1: 5}
NEAR_LATENCY = [0, 1, 2, 1, 0]
BAD_FRAMES = 4


def late_link_rejoin(bench, lag):
    """Every link drops on four bad frames while one link of each board is ``lag`` ticks later than the others.

    The early links lock again first and are joined, so the late link's
    heads are behind theirs and it joins only while they wait for it, one
    round a tick. A lag above 15 ticks needs more than 15 such rounds. A link
    that never joins again gives no peaks and a lost-data record every 34 us,
    so the run goes on for more than one of those periods after the drop.
    """
    for board, late in LATE_LINKS.items():
        others = [link for link in range(6) if link != late]
        for link, ticks in zip(others, NEAR_LATENCY):
            bench.sender_latency(board, link, ticks)
        bench.sender_latency(board, late, lag)
    bench.bring_up()
    for board in (0, 1):
        bench.set_config(board, 0x0163, 3, no_left=True, no_right=True)
    bench.at(SOB - 20)
    bench.start_of_burst(SOB)

    last = spread_pulses(bench, 0, EVERY_CHANNEL, SOB + 200, 9, AMPLITUDES * 2)
    spread_pulses(bench, 1, EVERY_CHANNEL[::-1], SOB + 204, 9, AMPLITUDES * 2)

    # Two flipped bits in every frame of four sample ticks on every link
    bad = last + 100
    for board in (0, 1):
        for tick in range(bad, bad + BAD_FRAMES):
            for link in range(6):
                bench.flip(board, tick, link, [3 + 7 * link, 40 + 3 * link])
        bench.expect_special(board, RECORD_LOST, SOURCE_SAMPLE_LINKS, count=(BAD_FRAMES, 200),
                             value=(bad - SOB - 2, bad - SOB + BAD_FRAMES), why="every link dropped on the bad frames")
        bench.loose_flag(board, bad, bad + 1200, FLAG_LATE)

    again = bad + 500
    last = spread_pulses(bench, 0, EVERY_CHANNEL, again, 9, AMPLITUDES * 2)
    spread_pulses(bench, 1, EVERY_CHANNEL[::-1], again + 4, 9, AMPLITUDES * 2)

    def every_channel_peaks(row):
        faults = []
        for board in (0, 1):
            found = {c.channel for c in row.boards[board].candidates if again <= c.tick <= last + 10}
            if len(found) != 24:
                faults.append(f"board {board} peaks after the drop on {len(found)} channels, expected 24")
        return faults
    bench.model_checks.append(every_channel_peaks)

    bench.at(bad + 200)
    for board in (0, 1):
        bench.poll(board, 0x0001, 0x3F << 8, 0x3F << 8, bad + 400, give_up=False)
    for board in (0, 1):
        bench.read(board, 0x01A7, note="skew drops once back")
    end = max(last + DRAIN, bad + 1900)
    bench.at(end)
    for board in (0, 1):
        bench.access(board, OP_READ, 0x01A7, words=[[0, 0]], compare="range", note="skew drops from then on")
        bench.replies[board][-1].update(base="skew drops once back")
    bench.finish(end + 300)


# FIRST START OF BURST
# Each draw: how many ticks the senders' count runs behind its usual phase
# from power-up, and the sender latencies of links 0 to 5 (board 1 takes
# them in reverse order). The usual phase is itself one tick behind the
# board's exp_clk count, so the steps run from 1 to 22 ticks.
FIRST_BURST_DRAWS = {
    "first_burst_step_a": (0, (3, 17, 9, 0, 20, 12)),
    "first_burst_step_b": (6, (14, 2, 20, 8, 5, 11)),
    "first_burst_step_c": (13, (20, 16, 4, 19, 0, 7)),
    "first_burst_step_d": (21, (9, 0, 13, 20, 6, 18)),
    "first_burst_step_e": (9, (0, 2, 1, 3, 0, 1)),
}


def first_burst_step(bench, lag, latencies):
    """The senders count on their own phase from power-up and restart at the board's first start of burst.

    The board switches from its oscillator to the experiment clock after
    power-up with no burst base to take again, so the axis steps from the
    senders' own count to the first base. That step is no loss, so neither
    a lost-data record nor the loss flag may follow, while the tick step
    counter may count it.
    """
    bench.sender_count_lag(lag)
    for board in (0, 1):
        order = latencies if board == 0 else latencies[::-1]
        for link, ticks in enumerate(order):
            bench.sender_latency(board, link, ticks)
    bench.bring_up()
    for board in (0, 1):
        bench.set_config(board, 0x0163, 3, no_left=True, no_right=True)
    bench.at(SOB - 20)
    bench.start_of_burst(SOB)
    last = spread_pulses(bench, 0, EVERY_CHANNEL, SOB + 60, 9, AMPLITUDES * 2)
    spread_pulses(bench, 1, EVERY_CHANNEL[::-1], SOB + 64, 9, AMPLITUDES * 2)
    bench.finish(last + DRAIN)



# RESTARTS AFTER A COUNT OF 63
# The senders' count before the first start of burst runs 53 ticks behind
# its usual phase, so it reaches 0 at tick 309 anyway and their restart
# there is not flagged. The pulses come long after the base's decision point.
UNFLAGGED_LAG = 53
UNFLAGGED_SOB = 309
UNFLAGGED_LATENCIES = (3, 0, 19, 9, 12, 20)
RANDOM_SPAN = 200


def random_pulses(bench, first, span):
    """Pulses on every channel of both boards at random phases over ``span`` ticks; returns the last tick."""
    for board in (0, 1):
        for channel in range(24):
            tick = first + 4
            while tick < first + span:
                tick += int(bench.rng.integers(9, 30)) + float(bench.rng.random())
                bench.pulse(board, channel, tick, float(bench.rng.integers(300, 9000)))
    return first + span + 30


def unflagged_first_burst(bench):
    """The senders' first restart follows their count of 63, so only the base can move the axis to the board's.

    The board must count that step once and place every primitive on its own
    burst ticks, and the step at the first start of burst is no loss.
    """
    bench.sender_count_lag(UNFLAGGED_LAG)
    for board in (0, 1):
        order = UNFLAGGED_LATENCIES if board == 0 else UNFLAGGED_LATENCIES[::-1]
        for link, ticks in enumerate(order):
            bench.sender_latency(board, link, ticks)
    if (UNFLAGGED_SOB - UNFLAGGED_LAG) % 64:
        raise ValueError("the senders' count does not reach 0 at the first start of burst")
    bench.bring_up()
    for board in (0, 1):
        bench.set_config(board, 0x0163, 3, no_left=True, no_right=True)
        bench.read(board, 0x01A8, 0, note="tick steps before the first start of burst")
    bench.at(UNFLAGGED_SOB - 20)
    bench.start_of_burst(UNFLAGGED_SOB)

    last = random_pulses(bench, UNFLAGGED_SOB + 3500, RANDOM_SPAN)
    bench.at(last)
    for board in (0, 1):
        bench.read(board, 0x01A8, 1, note="tick steps after the first start of burst")
    bench.finish(last + DRAIN)


# Two starts of burst 23 or 46 ticks apart, the first 35 count periods after
# the burst before, so that only the second restart is flagged. A pulse on
# channel 0 every 8 ticks runs from just after the first to well after the
# second. With the first 5 ticks off the count period both are flagged.
CLOSE_FIRST = SOB + 35 * 64


def close_burst(bench, gap, offset=0):
    """Neither start of burst may move the axis, count a tick step or lose a tick."""
    bench.bring_up()
    for board in (0, 1):
        bench.set_config(board, 0x0163, 3, no_left=True, no_right=True)
    bench.at(SOB - 20)
    bench.start_of_burst(SOB)
    spread_pulses(bench, 0, EVERY_CHANNEL, SOB + 200, 9, AMPLITUDES * 2)
    spread_pulses(bench, 1, EVERY_CHANNEL[::-1], SOB + 204, 9, AMPLITUDES * 2)

    first = CLOSE_FIRST + offset
    second = first + gap
    bench.at(first - 200)
    for board in (0, 1):
        bench.read(board, 0x01A8, note="tick steps before the close starts of burst")
    bench.at(first - 20)
    bench.start_of_burst(first)
    bench.start_of_burst(second)
    tick = first + 4
    while tick < second + 200:
        for board in (0, 1):
            bench.pulse(board, 0, tick + 0.3, 2000)
        tick += 8

    bench.at(second + 300)
    for board in (0, 1):
        bench.access(board, OP_READ, 0x01A8, words=[[0, 0]], compare="range", note="tick steps from then on")
        bench.replies[board][-1].update(base="tick steps before the close starts of burst")
    bench.finish(second + 200 + DRAIN)



# At one start of burst the senders restart 5 ticks after the board's, and
# the axis steps 5 ticks back with their flagged restart. At the next they
# restart 8 ticks after it, 34 count periods after their last restart, so
# after a count of 63 and not flagged. The base must then move the axis 3
# ticks back at its decision point. A step back loses nothing.
OFF_FIRST = SOB + 15 * 64 + 40
OFF_SENDERS = OFF_FIRST + 5
OFF_SECOND = OFF_SENDERS + 34 * 64 - 8


def unflagged_off_burst(bench):
    """Each start of burst whose senders restart off the board's moves the axis and counts one tick step."""
    bench.bring_up()
    for board in (0, 1):
        bench.set_config(board, 0x0163, 3, no_left=True, no_right=True)
    bench.at(SOB - 20)
    bench.start_of_burst(SOB)
    spread_pulses(bench, 0, EVERY_CHANNEL, SOB + 200, 9, AMPLITUDES * 2)
    spread_pulses(bench, 1, EVERY_CHANNEL[::-1], SOB + 204, 9, AMPLITUDES * 2)

    bench.at(OFF_FIRST - 200)
    for board in (0, 1):
        bench.read(board, 0x01A8, note="tick steps before the senders restart off")
    bench.at(OFF_FIRST - 20)
    bench.start_of_burst(OFF_FIRST, senders=OFF_SENDERS)
    random_pulses(bench, OFF_FIRST + 200, RANDOM_SPAN)

    bench.at(OFF_SECOND - 200)
    for board in (0, 1):
        bench.access(board, OP_READ, 0x01A8, words=[[1, 1]], compare="range",
                     note="tick steps after a flagged restart 5 ticks late")
        bench.replies[board][-1].update(base="tick steps before the senders restart off")
    bench.at(OFF_SECOND - 20)
    bench.start_of_burst(OFF_SECOND, senders=OFF_SECOND + 8)
    last = random_pulses(bench, OFF_SECOND + 100, 2 * RANDOM_SPAN)

    bench.at(last)
    for board in (0, 1):
        bench.access(board, OP_READ, 0x01A8, words=[[1, 1]], compare="range",
                     note="tick steps after a restart after a count of 63, 8 ticks late")
        bench.replies[board][-1].update(base="tick steps after a flagged restart 5 ticks late")
    bench.finish(last + DRAIN)


SCENARIOS = {
    "fast_link_low": fast_link_low,
    "late_link_rejoin_18": lambda bench: late_link_rejoin(bench, 18),
    "late_link_rejoin_24": lambda bench: late_link_rejoin(bench, 24),
}
for name, (lag, latencies) in FIRST_BURST_DRAWS.items():
    SCENARIOS[name] = lambda bench, lag=lag, latencies=latencies: first_burst_step(bench, lag, latencies)
SCENARIOS["unflagged_first_burst"] = unflagged_first_burst
SCENARIOS["close_burst_unflagged"] = lambda bench: close_burst(bench, 23)
SCENARIOS["close_burst_unflagged_46"] = lambda bench: close_burst(bench, 46)
SCENARIOS["close_burst_flagged"] = lambda bench: close_burst(bench, 23, offset=5)
SCENARIOS["unflagged_off_burst"] = unflagged_off_burst
