import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scenario_common import DRAIN, SOB  # noqa: E402
from calomodel.merger import FLAG_LATE  # noqa: E402
from calomodel.sorter import RECORD_LOST  # noqa: E402

# Board 0 carries the traffic on its column 0, whose side has no neighbour,
# so no candidate waits in a merger. Board 1 sees a few pulses on its own
# row end (column 1) and is never reset.
COLUMN_0 = list(range(12))
COLUMN_1 = list(range(12, 24))

# The counter reads after bring-up take about 350 ticks, so the burst starts
# later than usual.
BURST = SOB + 400

# Cluster counters, read once after bring-up and once after the drain (RC)
COUNTERS = [(0x01A0, "clusters"), (0x0310, "clusters accepted"), (0x0311, "late clusters"),
            (0x0313, "clusters lost during a clear"), (0x0315, "clusters refused by a full lane FIFO")]

# The links acquire again after a reset of fit_clk, and the sorter clears its
# rings for 2048 ticks after a reset of sort_clk. No pulse is placed in that
# time, because the sets of a link that is acquiring are not watched and a
# window cut short by the end of the clear would differ from the model's.
FIT_RECOVERY = 1000
SORT_RECOVERY = 2300


def pulses(bench, first, last, spacing, seed, board=0, channels=COLUMN_0):
    """One pulse every ``spacing`` ticks on a random channel, at a random phase."""
    rng = random.Random(seed)
    tick = first
    while tick <= last:
        bench.pulse(board, rng.choice(channels), tick + rng.random() * 0.9, rng.randrange(600, 9000))
        tick += spacing
    return tick


def read_counters(bench, when):
    for address, name in COUNTERS:
        bench.read(0, address, note=f"{name} {when}")


def hold_domain(bench, bit, hold, release):
    bench.at(hold)
    bench.write(0, 0x0002, 1 << bit, note=f"hold domain bit {bit}")
    bench.at(release)
    bench.write(0, 0x0002, 0, note=f"release domain bit {bit}")


def fit_reset_discards(bench):
    """fit_clk held in reset in mid-traffic: every discarded cluster reported and counted."""
    bench.bring_up(config_writes=[(0x0301, 1, {"wc": 1})])
    read_counters(bench, "before")
    bench.at(BURST - 20)
    bench.start_of_burst(BURST)
    pulses(bench, BURST + 60, BURST + 400, 40, 5, board=1, channels=COLUMN_1)

    hold = BURST + 900
    release = hold + 200
    pulses(bench, BURST + 60, release, 6, 1)
    restart = release + FIT_RECOVERY
    end = pulses(bench, restart, restart + 400, 20, 2)

    # Anything from the oldest candidate that can still be in the fit
    # pipelines, the finder or the lane FIFOs up to the end of the reset may
    # be lost, and the record must open no later than the first loss.
    first = hold - 500
    bench.may_lose(0, first, release)
    bench.loose_flag(0, hold - 100, restart + 100, FLAG_LATE)
    bench.expect_special(0, RECORD_LOST, range(6), value=(first - BURST, release - BURST), occurrences=(1, 12),
                         why="clusters discarded by the fit_clk reset")
    hold_domain(bench, 1, hold, release)

    bench.at(end + DRAIN)
    read_counters(bench, "after")
    bench.checks.append({"kind": "reset_discards", "boards": [0], "first": first, "last": release,
                         "record_first": first - BURST, "record_last": release - BURST,
                         "counters": [f"{name} after" for _, name in COUNTERS],
                         "balance": ["clusters after", "clusters accepted after", "late clusters after",
                                     "clusters lost during a clear after",
                                     "clusters refused by a full lane FIFO after"]})
    bench.finish(end + DRAIN + 800)


def sort_reset_window(bench):
    """sort_clk reset while a coincidence window is open: its clusters counted at 0x0313 and reported."""
    # With Wc = 15 and a pulse every 4 ticks (8 bins), a window is open in
    # all but one bin of 16, so the reader holds an open window at the reset.
    bench.bring_up(config_writes=[(0x0301, 15, {"wc": 15})])
    read_counters(bench, "before")
    bench.at(BURST - 20)
    bench.start_of_burst(BURST)
    pulses(bench, BURST + 60, BURST + 400, 40, 5, board=1, channels=COLUMN_1)

    hold = BURST + 1000
    release = hold + 100
    pulses(bench, BURST + 60, hold + 60, 4, 3)
    restart = release + SORT_RECOVERY
    end = pulses(bench, restart, restart + 400, 20, 4)

    # The reader trails the current bin by 802 bins (401 ticks), so the
    # window open at the reset holds clusters of about hold - 401.
    first = hold - 600
    bench.may_lose(0, first, restart - 100)
    bench.loose_flag(0, hold - 600, restart + 700, FLAG_LATE)
    bench.expect_special(0, RECORD_LOST, range(6), value=(first - BURST, restart - BURST), occurrences=(1, 40),
                         why="clusters discarded by the sort_clk reset and its clear")
    hold_domain(bench, 2, hold, release)

    bench.at(end + DRAIN)
    read_counters(bench, "after")
    bench.checks.append({"kind": "reset_discards", "boards": [0], "first": first, "last": restart - 100,
                         "record_first": first - BURST, "record_last": restart - BURST,
                         "counters": ["clusters lost during a clear after"],
                         "lost_counter": "clusters lost during a clear after"})
    bench.finish(end + DRAIN + 800)


# Every outcome of a cluster taken by a lane input
BALANCE = [(0x01A0, "clusters"), (0x0310, "clusters accepted"), (0x0311, "late clusters"),
           (0x0312, "clusters too far ahead"), (0x0313, "clusters lost during a clear"),
           (0x0315, "clusters refused by a full lane FIFO")]


def fit_reset_count(bench, resets, seed):
    """fit_clk held in reset once per entry of ``resets`` (ticks of pulses before it, ticks held), with no
    neighbour on either side: every cluster counted at 0x01A0 ends in exactly one outcome counter."""
    bench.bring_up(config_writes=[(0x0301, 1, {"wc": 1}),
                                  (0x0163, 3, {"no_left": True, "no_right": True})])
    for address, name in BALANCE:
        bench.read(0, address, note=f"{name} before")
    bench.at(BURST - 20)
    bench.start_of_burst(BURST)
    pulses(bench, BURST + 60, BURST + 400, 40, seed + 100, board=1, channels=COLUMN_1)

    # Each reset meets the clusters of a pulse every 6 ticks at its own
    # phase, since the register write that sets it is timed by eth_clk.
    windows = []
    start = BURST + 60
    for number, (before, held) in enumerate(resets):
        hold = start + before
        release = hold + held
        pulses(bench, start, release, 6, seed + number, channels=COLUMN_0 + COLUMN_1)
        first = hold - 500
        bench.may_lose(0, first, release)
        # The first primitive after the range record is flagged too, and
        # after a long reset that is the first pulse after the recovery.
        bench.loose_flag(0, hold - 100, release + FIT_RECOVERY + 700, FLAG_LATE)
        bench.expect_special(0, RECORD_LOST, range(6), value=(first - BURST, release - BURST),
                             occurrences=(1, 12), why=f"clusters discarded by fit_clk reset {number}")
        # The hold is not answered before the release is sent, so a reset
        # shorter than a reply (about 75 ticks) keeps its length.
        bench.at(hold)
        bench.write(0, 0x0002, 1 << 1, wait=False, note=f"hold fit_clk, reset {number}")
        bench.at(release)
        bench.write(0, 0x0002, 0, note=f"release fit_clk, reset {number}")
        windows.append({"first": first, "last": release, "record_first": first - BURST,
                        "record_last": release - BURST})
        start = release + FIT_RECOVERY
    end = pulses(bench, start, start + 400, 6, seed + len(resets), channels=COLUMN_0 + COLUMN_1)

    bench.at(end + DRAIN)
    for address, name in BALANCE:
        bench.read(0, address, note=f"{name} after")
    bench.checks.append({"kind": "reset_discards", "boards": [0], "windows": windows,
                         "counters": [f"{name} after" for _, name in BALANCE],
                         "balance": [f"{name} after" for _, name in BALANCE]})
    bench.finish(end + DRAIN + 800)


# Ticks of pulses before each reset and ticks held (401 ticks is 10 us)
COUNT_SHORT = [(700, 120)]
COUNT_SWEEP_A = [(600, 401), (250, 40), (420, 240), (730, 160), (300, 320), (520, 120), (200, 401), (350, 200)]
COUNT_SWEEP_B = [(650, 25), (300, 401), (480, 160), (220, 280), (760, 120), (330, 240), (560, 100), (270, 360)]
COUNT_SWEEP_C = [(800, 200), (210, 140), (640, 401), (390, 60), (280, 300), (700, 180), (240, 120), (450, 260)]


SCENARIOS = {
    "fit_reset_discards": fit_reset_discards,
    "sort_reset_window": sort_reset_window,
    "fit_reset_count": lambda bench: fit_reset_count(bench, COUNT_SHORT, 11),
    "fit_reset_count_sweep_a": lambda bench: fit_reset_count(bench, COUNT_SWEEP_A, 21),
    "fit_reset_count_sweep_b": lambda bench: fit_reset_count(bench, COUNT_SWEEP_B, 31),
    "fit_reset_count_sweep_c": lambda bench: fit_reset_count(bench, COUNT_SWEEP_C, 41),
}
