#!/usr/bin/env python3
"""Group the failing endpoints of a nextpnr timing report by clock and unit."""
import argparse
import collections
import json
import re
import sys


def unit_of(cell):
    # The unit is the instance path down to the second level, without the
    # names that synthesis appends to a cell.
    parts = cell.split(".")
    name = ".".join(parts[:2]) if len(parts) > 1 else parts[0]
    return re.sub(r"(_TRELLIS|_LUT4|_CCU2|_DPR16|\$).*", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--top", type=int, default=25, help="rows per clock")
    args = parser.parse_args()

    report = json.load(open(args.report))
    if "detailed_net_timings" not in report or "fmax" not in report:
        print("failing_endpoints: the report has no detailed net timings or no clocks")
        return 1

    periods = {}
    for clock, figures in report["fmax"].items():
        periods[clock] = 1000.0 / figures["constraint"]

    groups = collections.defaultdict(list)
    for net in report["detailed_net_timings"]:
        for endpoint in net.get("endpoints", []):
            clock = endpoint["event"].replace("posedge ", "").replace("negedge ", "")
            if endpoint["event"] != net.get("event") or clock not in periods:
                continue
            arrival = endpoint["delay"][1]
            if arrival > periods[clock]:
                groups[(clock, unit_of(endpoint["cell"]))].append((arrival, endpoint["port"], net["net"]))

    for clock in sorted(periods):
        rows = [(max(v)[0], len(v), unit, max(v)) for (c, unit), v in groups.items() if c == clock]
        if not rows:
            continue
        rows.sort(reverse=True)
        print(f"{clock}: period {periods[clock]:.3f} ns, {sum(r[1] for r in rows)} endpoints late in {len(rows)} units")
        for worst, count, unit, (_, port, net) in rows[:args.top]:
            print(f"  {worst:6.2f} ns {count:5d}  {unit[:44]:44s} {port:4s} {net[:60]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
