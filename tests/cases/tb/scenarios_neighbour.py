import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scenario_common import DRAIN, SOB  # noqa: E402
from calomodel.merger import FLAG_LATE  # noqa: E402

# Sample links and neighbour receivers acquire again within this many ticks
# of the end of a fit_clk or lane_clk reset.
RECOVERY = 1200

# (row, board 0 amplitude, board 1 amplitude, board 1 delay in ticks), every
# pair decided by the neighbour's watermark on both boards
FACING = [(0, 3000, 2500, 0), (3, 1800, 2600, 0), (6, 4000, 4200, 1), (9, 2200, 1500, -1),
          (11, 900, 3000, 0), (2, 5000, 4900, 0), (5, 1200, 1300, 0), (8, 2600, 2000, 1),
          (1, 3500, 3400, 0), (10, 1500, 2500, -1)]

# boundary merger scalers: board 0's right side faces board 1's left side
TIMEOUTS = {0: 0x01A4, 1: 0x01A3}
FLAGGED = {0: 0x01A6, 1: 0x01A5}


def facing_pulses(bench, first):
    tick = first
    for row, amplitude0, amplitude1, delay in FACING:
        bench.pulse(0, 12 + row, tick + 0.31, amplitude0)
        bench.pulse(1, row, tick + delay + 0.31, amplitude1)
        tick += 30
    return tick


def clear_boundary_scalers(bench):
    for board in (0, 1):
        bench.read(board, TIMEOUTS[board], note="clear the facing merger's timeouts")
        bench.read(board, FLAGGED[board], note="clear the facing merger's unknown count")


def read_boundary_scalers(bench, why):
    for board in (0, 1):
        bench.read(board, TIMEOUTS[board], 0, note=f"no timeout {why}")
        bench.read(board, FLAGGED[board], 0, note=f"no cluster flagged unknown {why}")


def neighbour_fit_reset_burst(bench):
    """A fit_clk reset of board 0 between two starts of burst, at both parities of the base crossing's toggle;
    after the next start of burst the facing sides decide by watermark."""
    bench.noise = 0.0
    bench.bring_up()
    bench.at(SOB - 20)
    bench.start_of_burst(SOB)
    tick = SOB
    for round_ in range(2):
        hold = tick + 300
        release = hold + 60
        burst = release + RECOVERY
        for board in (0, 1):
            bench.loose_flag(board, hold - 100, burst + 1200)
            bench.expect_special(board, 3, range(6), occurrences=(0, 8),
                                 why="data discarded by the fit_clk reset")
        # A register access takes about 74 ticks, so the release is planned
        # without waiting for the reply to the hold.
        bench.at(hold)
        held = bench.write(0, 0x0002, 1 << 1, wait=False, note="hold fit_clk")
        bench.at(release)
        bench.write(0, 0x0002, 0, note="release fit_clk")
        bench.wait_tag(0, held)
        bench.at(burst - 500)
        clear_boundary_scalers(bench)
        bench.start_of_burst(burst)
        last = facing_pulses(bench, burst + 60)
        bench.at(last + DRAIN)
        read_boundary_scalers(bench, f"after the start of burst that follows fit_clk reset {round_ + 1}")
        tick = last + DRAIN + 400
    bench.finish(tick)


def neighbour_lane_reset_burst(bench):
    """Board 0's right lanes held in reset across a start of burst, so its own burst frame and the far end's
    are lost; once both receivers are back, the facing sides decide by watermark."""
    bench.noise = 0.0
    bench.bring_up()
    bench.at(SOB - 20)
    bench.start_of_burst(SOB)
    burst = SOB + 600
    hold = burst - 20
    release = burst + 60
    for board in (0, 1):
        bench.loose_flag(board, hold - 100, release + RECOVERY + 1200)
        bench.expect_special(board, 3, range(6), occurrences=(0, 8), why="data discarded by the lane_clk reset")
    bench.at(hold - 500)
    clear_boundary_scalers(bench)
    bench.at(hold)
    held = bench.write(0, 0x0002, 1 << 4, wait=False, note="hold the right lanes")
    bench.start_of_burst(burst)
    bench.at(release)
    bench.write(0, 0x0002, 0, note="release the right lanes")
    bench.wait_tag(0, held)
    bench.poll(0, 0x0001, 0x38 << 8, 0x38 << 8, release + RECOVERY - 50, give_up=False)
    bench.at(release + RECOVERY)
    clear_boundary_scalers(bench)
    last = facing_pulses(bench, release + RECOVERY + 200)
    bench.at(last + DRAIN)
    read_boundary_scalers(bench, "once both receivers are back")
    bench.finish(last + DRAIN + 400)


SCENARIOS = {
    "neighbour_fit_reset_burst": neighbour_fit_reset_burst,
    "neighbour_lane_reset_burst": neighbour_lane_reset_burst,
}
