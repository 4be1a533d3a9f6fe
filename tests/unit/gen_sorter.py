import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
from calomodel.merger import Cluster  # noqa: E402
from calomodel.sorter import Sorter  # noqa: E402

RESET_TICK = 1000
FIRST_TICK = 3300          # after the 2048-tick clear that follows the reset
CROSSING = 2               # ticks from presentation on fit_clk to the late check


class Scenario:
    """Clusters presented to the sorter at given ticks, with configuration events."""

    def __init__(self, rng):
        self.rng = rng
        self.clusters = []        # (present tick, lane, tick, fine, energy, flags)
        self.events = []          # (tick, kind, value)
        self.notes = {}

    def cluster(self, present, lane, bin_, energy=None, flags=0, fine_low=None):
        tick, half = bin_ >> 1, bin_ & 1
        fine = (half << 7) | (self.rng.randrange(128) if fine_low is None else fine_low)
        energy = self.rng.randrange(1, 65536) if energy is None else energy
        self.clusters.append((present, lane, tick, fine, energy, flags))

    def event(self, tick, kind, value=0):
        self.events.append((tick, kind, value))


def build(rng):
    s = Scenario(rng)
    d = 802
    t = FIRST_TICK

    def ahead(present, bins=30):
        return 2 * present + bins

    def count(name, n=1):
        s.notes[name] = s.notes.get(name, 0) + n

    # back-to-back hits on one bin of one lane, and on one bin over lanes
    for k in range(6):
        b = ahead(t, 40)
        for i in range(4):
            s.cluster(t, k % 8, b, flags=rng.choice([0, 1, 4, 8]))
        for lane in range(8):
            s.cluster(t + 1, lane, b + 20)
        count("back-to-back on one bin", 4)
        t += 25

    # windows: adjacent bins, window edges, gaps of exactly Wc
    for k in range(8):
        b = ahead(t, 30)
        s.cluster(t, 0, b)
        s.cluster(t, 1, b + 1)               # adjacent, same window
        s.cluster(t, 2, b + 3)               # last bin of the window
        s.cluster(t, 3, b + 4)               # first bin after it: a new window
        s.cluster(t, 4, b + 8)               # first bin after the second window
        s.cluster(t, 5, b + 13)              # one bin after the third window would close
        count("windows on edges", 6)
        t += 20

    # more than 15 clusters in one window, energies saturating
    for k in range(3):
        b = ahead(t, 34)
        for i in range(20):
            s.cluster(t + i // 8, i % 8, b + (i % 3), energy=rng.choice([65535, 60000, 1000]))
        count("more than 15 in one window", 20)
        t += 30

    # a cluster on the bin being read: late, then a primitive long after
    for k in range(3):
        s.cluster(t, k, 2 * t - d + 2 * k)
        count("late (bin at or behind the reader)")
        t += 150
        s.cluster(t, 7, ahead(t))
        t += 450
    # too far ahead
    for k in range(2):
        s.cluster(t, 6, 2 * t + 200 + 50 * k)
        count("too far ahead")
        t += 150
        s.cluster(t, 7, ahead(t))
        t += 450

    # start of burst with clusters in the ring
    for k in range(5):
        s.cluster(t, k, ahead(t, 20 + 4 * k))
    s.event(t + 5, "sob", t + 8)
    for k in range(5):
        s.cluster(t + 6, k + 3, ahead(t + 6, 4 * k))
    count("start of burst with clusters pending", 10)
    t += 40

    # steady traffic for more than a full lap of the ring (4096 bins, 2048 ticks)
    lap_start = t
    while t < lap_start + 2600:
        lane = rng.randrange(8)
        s.cluster(t, lane, ahead(t, rng.randrange(12, 60)), flags=rng.choice([0, 0, 0, 1, 2, 4, 8]))
        count("full lap traffic")
        t += rng.choice([1, 2, 3, 5, 9])
    t += 500

    # write of D: clusters during the clear are lost, later ones use the new D
    s.event(t, "write_d", 700)
    d = 700
    for k in range(4):
        s.cluster(t + 100 + 400 * k, k, ahead(t + 100 + 400 * k))
        count("lost during the clear")
    t += 2048 + 60
    for k in range(30):
        s.cluster(t, k % 8, ahead(t, rng.randrange(12, 60)))
        count("after the clear")
        t += 3

    # energy shift 2 and a window of 1 bin
    t += 500
    s.event(t, "config", (2 << 8) | 1)
    t += 10
    for k in range(40):
        s.cluster(t, k % 8, ahead(t, 20 + (k % 3)))
        count("energy shift 2, window of 1")
        t += 2
    t += 500
    s.event(t, "config", (0 << 8) | 15)
    t += 10
    for k in range(12):
        s.cluster(t, k % 8, ahead(t, 20 + 2 * k))
        count("window of 15")
    t += 500
    s.event(t, "config", (0 << 8) | 4)

    # reset of sort_clk with a cluster waiting on every lane: the lanes are held off while the
    # reset is asserted, and the clusters taken after it are lost in the clear, not dropped
    t += 700
    release = t + 40
    s.event(t, "hold")
    b = ahead(t + 10)
    for lane in range(8):
        s.cluster(t + 10, lane, b, energy=100 + lane)
    count("waiting through a reset, lost in the clear", 8)
    s.event(release, "release")
    return s, release + 300


def expected(scenario, end):
    sorter = Sorter()
    # A cluster presented while the sorter is held in reset waits and reaches it at the release.
    holds = [(tick, next(r for r, k, _ in sorted(scenario.events) if k == "release" and r > tick))
             for tick, kind, _ in scenario.events if kind == "hold"]
    by_tick = {}
    for c in scenario.clusters:
        arrival = c[0] + CROSSING
        for first, release in holds:
            if first <= c[0] < release:
                arrival = max(arrival, release)
        by_tick.setdefault(arrival, []).append(c)
    events = {}
    for tick, kind, value in scenario.events:
        events.setdefault(tick, []).append((kind, value))

    out = []
    sorter.reset(RESET_TICK)
    for now in range(RESET_TICK, end):
        for kind, value in events.get(now, ()):
            if kind == "sob":
                sorter.timebase.start_of_burst(value)
            elif kind == "write_d":
                out.extend(sorter.write_d(now, value))
            elif kind == "release":
                out.extend(sorter.reset(now))
            elif kind == "config":
                sorter.energy_shift, sorter.wc = value >> 8, value & 15
        for present, lane, tick, fine, energy, flags in by_tick.get(now, ()):
            sorter.accept(Cluster(lane, 3 * lane, tick, fine, energy, flags, tick, now), now)
        out.extend(sorter.step(now))
    # records still pending after the last primitive are sent on their own
    out.extend(sorter.flush_records(end))
    return out, sorter


def main():
    build_dir = Path(sys.argv[1])
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 17)
    scenario, end = build(rng)
    records, sorter = expected(scenario, end)

    stim = ["# generated by tests/unit/gen_sorter.py",
            f"# reset {RESET_TICK} end {end}"]
    lines = [(present, f"C {present} {lane} {tick:x} {fine} {energy} {flags}")
             for present, lane, tick, fine, energy, flags in scenario.clusters]
    for tick, kind, value in scenario.events:
        if kind == "sob":
            lines.append((tick, f"B {tick} {value:x}"))
        elif kind == "write_d":
            lines.append((tick, f"D {tick} {value}"))
        elif kind == "hold":
            lines.append((tick, f"H {tick}"))
        elif kind == "release":
            lines.append((tick, f"L {tick}"))
        else:
            lines.append((tick, f"W {tick} {value >> 8} {value & 15}"))
    stim += [text for _, text in sorted(lines, key=lambda item: item[0])]
    stim.append(f"K {sorter.accepted} {sorter.late} {sorter.ahead} {sorter.lost}")
    stim.append(f"E {end}")

    prims = ["# generated by tests/unit/gen_sorter.py from calomodel.sorter"]
    specials = ["# generated by tests/unit/gen_sorter.py from calomodel.sorter"]
    for record in records:
        word = int.from_bytes(record.to_bytes(), "big")
        if hasattr(record, "record_type"):
            specials.append(f"{word:016x}")
        else:
            prims.append(f"{word:016x}")
    (build_dir / "sorter.stim").write_text("\n".join(stim) + "\n")
    (build_dir / "sorter.prims").write_text("\n".join(prims) + "\n")
    (build_dir / "sorter.specials").write_text("\n".join(specials) + "\n")
    summary = ", ".join(f"{name} {n}" for name, n in scenario.notes.items())
    print(f"{len(scenario.clusters)} clusters ({summary}); model: {len(prims) - 1} primitives, "
          f"{len(specials) - 1} special records, accepted {sorter.accepted}, late {sorter.late}, "
          f"ahead {sorter.ahead}, lost {sorter.lost}")


if __name__ == "__main__":
    main()
