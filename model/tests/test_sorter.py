from calomodel.merger import FLAG_LATE, FLAG_UNKNOWN, Cluster
from calomodel.sorter import (ENERGY_MAX, RECORD_LATE, RECORD_LOST, SOURCE_SORTER, Primitive,
                              Sorter, SpecialRecord)
from calomodel.timebase import TimeBase


def cluster(b, energy=100, fine_low=0, lane=0, flags=0):
    """Cluster whose bin is ``b``; the fine time keeps bit 7 = b & 1."""
    fine = ((b & 1) << 7) | fine_low
    return Cluster(lane, 3 * lane, b >> 1, fine, energy, flags, b >> 1, 0)


def run(clusters, d_bins=802, wc=4, energy_shift=0, arrival=None, timebase=None, events=(), end=None):
    """Clusters arrive at their tick + 5 unless ``arrival`` gives the tick; returns records in order."""
    sorter = Sorter(d_bins, wc, energy_shift, timebase)
    arrivals = {}
    for i, c in enumerate(clusters):
        arrivals.setdefault(arrival[i] if arrival else c.tick + 5, []).append(c)
    start = min(arrivals) - 1
    end = end or max(arrivals) + d_bins // 2 + 20
    records = []
    for now in range(start, end):
        for tick, action in events:
            if tick == now:
                records.extend(action(sorter, now) or [])
        for c in arrivals.get(now, ()):
            sorter.accept(c, now)
        records.extend(sorter.step(now))
    return sorter, records


def primitives(records):
    return [r for r in records if isinstance(r, Primitive)]


def test_single_cluster_timing():
    sorter, records = run([cluster(2001, energy=321, fine_low=17)])
    [p] = records
    assert (p.tick, p.fine, p.count, p.energy, p.flags) == (1000, 128 + 17, 1, 321, 0)
    # the window closes on bin 2004, read when 2*now - 802 == 2004
    assert p.emitted == 1403
    assert sorter.accepted == 1 and sorter.built == 1


def test_adjacent_bins_one_primitive():
    p = primitives(run([cluster(2000, 10, 40, lane=1), cluster(2001, 20, 3, lane=2)])[1])
    assert [(x.tick, x.fine, x.count, x.energy) for x in p] == [(1000, 40, 2, 30)]


def test_window_edges():
    # Wc = 4: bins 2000 and 2003 share a window, 2004 opens the next one
    p = primitives(run([cluster(2000), cluster(2003), cluster(2004, 7)])[1])
    assert [(x.tick, x.fine >> 7, x.count, x.energy) for x in p] == [(1000, 0, 2, 200), (1002, 0, 1, 7)]
    p = primitives(run([cluster(2001), cluster(2004, 9), cluster(2005, 1)], wc=4)[1])
    assert [(x.count, x.energy) for x in p] == [(2, 109), (1, 1)]
    p = primitives(run([cluster(2001), cluster(2002)], wc=1)[1])
    assert [(x.tick, x.fine >> 7, x.count) for x in p] == [(1000, 1, 1), (1001, 0, 1)]


def test_earliest_fine_time_and_flags():
    # same bin on two lanes, smallest fine wins; flags are ORed
    p = primitives(run([cluster(2000, fine_low=90, lane=0), cluster(2000, fine_low=12, lane=5, flags=FLAG_UNKNOWN),
                        cluster(2000, fine_low=50, lane=0)])[1])
    assert [(x.fine, x.count, x.flags) for x in p] == [(12, 3, FLAG_UNKNOWN)]


def test_count_and_energy_saturate():
    # 20 clusters of 60000 in one window: 15 counted, 1.2 M saturates at 2^20 - 1
    many = [cluster(2000 + (i % 4), 60000, lane=i % 8) for i in range(20)]
    [p] = primitives(run(many)[1])
    assert p.count == 15 and p.energy_sum == ENERGY_MAX and p.energy == 65535
    [p] = primitives(run(many, energy_shift=4)[1])
    assert p.energy == 65535
    # one lane alone also saturates its own ring bin
    [p] = primitives(run([cluster(2000, 5, lane=3) for _ in range(18)])[1])
    assert p.count == 15 and p.energy == 90
    # shift applied to the sum
    [p] = primitives(run([cluster(2000, 1000), cluster(2001, 999)], energy_shift=3)[1])
    assert p.energy == 1999 >> 3


def test_late_rule():
    # at now = 1400 the reader is at 2800 - 802 = 1998; bins up to 2006 are late
    sorter, records = run([cluster(2006), cluster(2007, 55), cluster(2200, 44)], arrival=[1400, 1400, 1401])
    assert sorter.late == 1 and sorter.accepted == 2
    p = primitives(records)
    assert [(x.energy, x.flags & FLAG_LATE) for x in p] == [(55, FLAG_LATE), (44, 0)]
    specials = [r for r in records if isinstance(r, SpecialRecord)]
    assert specials == [SpecialRecord(RECORD_LATE, SOURCE_SORTER, 1, 1003)]
    # the record follows the flagged primitive
    assert isinstance(records[0], Primitive) and records[1] == specials[0]


def test_too_far_ahead():
    sorter, _ = run([cluster(2864), cluster(2865)], arrival=[1400, 1400])
    assert sorter.ahead == 1 and sorter.accepted == 1


def test_clear_after_d_write():
    events = [(1000, lambda s, now: s.write_d(now, 600))]
    # clearing lasts 2048 ticks, until 3048; afterwards bins 5505 to 6160 are legal at tick 3048
    clusters = [cluster(1990, 11), cluster(6000, 22), cluster(6000, 33)]
    sorter, records = run(clusters, arrival=[1000, 1000 + 2047, 1000 + 2048], events=events)
    assert sorter.lost == 2 and sorter.accepted == 1
    p = primitives(records)
    assert [(x.energy, x.flags & FLAG_LATE) for x in p] == [(33, FLAG_LATE)]
    lost = [r for r in records if isinstance(r, SpecialRecord)]
    assert lost == [SpecialRecord(RECORD_LOST, SOURCE_SORTER, 2, 995)]
    # the new D applies: the window closes on bin 6003, read at 2*now + 1 - 600 == 6003
    assert p[0].emitted == 3301


def test_reset_clears_ring_contents():
    # the cluster accepted before the reset is erased by the clear, counted as lost and
    # reported with its tick; the counters keep their values through the reset
    events = [(1100, lambda s, now: s.reset(now))]
    clusters = [cluster(2100, 5), cluster(2101, 6, lane=3), cluster(2200, 7), cluster(6420, 9)]
    sorter, records = run(clusters, arrival=[1060, 1060, 1090, 3200], events=events, end=4000)
    assert (sorter.accepted, sorter.lost) == (4, 3)
    p = primitives(records)
    assert [(x.energy, x.flags & FLAG_LATE) for x in p] == [(9, FLAG_LATE)]
    lost = [r for r in records if isinstance(r, SpecialRecord)]
    assert lost == [SpecialRecord(RECORD_LOST, SOURCE_SORTER, 3, 1050)]


def test_reset_drops_open_window():
    # the window that opened on bin 2000 is still open at the reset and is not sent
    events = [(1402, lambda s, now: s.reset(now))]
    sorter, records = run([cluster(2000, 5), cluster(2003, 6)], arrival=[1005, 1005], events=events,
                          end=4000)
    assert primitives(records) == [] and sorter.lost == 1 and sorter.built == 0


def test_d_write_closes_open_window():
    # the window opened on bin 2000 (read at tick 1401) is closed and sent by the write of D at
    # tick 1402; bin 2003 is still in the ring and is lost in the clear
    events = [(1402, lambda s, now: s.write_d(now, 600))]
    sorter, records = run([cluster(2000, 5), cluster(2003, 6)], arrival=[1005, 1005], events=events,
                          end=4000)
    p = primitives(records)
    assert [(x.tick, x.count, x.energy, x.flags, x.emitted) for x in p] == [(1000, 1, 5, 0, 1402)]
    assert (sorter.accepted, sorter.lost, sorter.built, sorter.d_bins) == (2, 1, 1, 600)
    # no primitive follows, so the record is still pending
    assert sorter.flush_records(4000) == [SpecialRecord(RECORD_LOST, SOURCE_SORTER, 1, 1001)]


def test_start_of_burst_with_clusters_pending():
    # clusters at ticks 1000 and 1010 are in the ring when the start of burst takes effect at 1005
    timebase = TimeBase()
    events = [(1005, lambda s, now: timebase.start_of_burst(1005))]
    p = primitives(run([cluster(2000, 1), cluster(2020, 2)], events=events, timebase=timebase)[1])
    assert p[0].emitted > 1005
    assert [(x.energy, x.relative_tick) for x in p] == [(1, 1000), (2, 5)]
    # a second start of burst keeps the previous base for data before it
    timebase.start_of_burst(3000)
    assert timebase.relative(2999) == 1994 and timebase.relative(3000) == 0


def test_ring_address_is_low_twelve_bits():
    # with D above 4040 the legal span exceeds the ring, and bins one lap apart share an address
    sorter = Sorter(d_bins=4090, wc=1)
    assert sorter.accept(cluster(5950, 1), 5000) == "accepted"
    assert sorter.accept(cluster(5950 + 4096, 2), 5000) == "accepted"
    assert sorter.rings[0] == {5950 % 4096: (2, 3, 0, 0)}
