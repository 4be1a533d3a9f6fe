import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scenario_common import DRAIN, SOB, spread_pulses  # noqa: E402
from calomodel.merger import FLAG_LATE  # noqa: E402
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


SCENARIOS = {
    "fast_link_low": fast_link_low,
}
