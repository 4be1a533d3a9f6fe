#!/usr/bin/env python3
"""Check the routed delay of every clock-domain crossing against the shorter of the two clock periods."""
import argparse
import collections
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--bound-scale", type=float, default=1.0,
                        help="fraction of the bound to check against (1.0 is the specification's bound)")
    args = parser.parse_args()

    report = json.load(open(args.report))
    if not report.get("detailed_net_timings") or not report.get("fmax"):
        print("check_crossings: the report has no detailed net timings or no clocks")
        return 1
    periods = {f"posedge {clock}": 1000.0 / figures["constraint"] for clock, figures in report["fmax"].items()}

    worst = {}
    count = collections.Counter()
    for net in report["detailed_net_timings"]:
        source = net.get("event", "")
        for endpoint in net.get("endpoints", []):
            sink = endpoint["event"]
            if sink == source:
                continue
            # Pads are not crossings: the outputs have no sink clock and the
            # inputs are synchronized by registers of their own domain.
            if "<async>" in (source, sink):
                continue
            if source not in periods or sink not in periods:
                print(f"check_crossings: clock of {net['net']} -> {endpoint['cell']} not in the report")
                return 1
            pair = (source, sink)
            count[pair] += 1
            arrival = endpoint["delay"][1]
            if pair not in worst or arrival > worst[pair][0]:
                worst[pair] = (arrival, net["net"], endpoint["cell"], endpoint["port"])

    if not worst:
        print("check_crossings: no crossing found in the report")
        return 1

    failed = 0
    print("| From | To | Endpoints | Worst ns | Bound ns | Met |")
    print("|---|---|---|---|---|---|")
    for pair, (arrival, net, cell, port) in sorted(worst.items(), key=lambda item: -item[1][0]):
        bound = min(periods[pair[0]], periods[pair[1]]) * args.bound_scale
        met = arrival <= bound
        failed += not met
        print(f"| {pair[0][8:]} | {pair[1][8:]} | {count[pair]} | {arrival:.2f} | {bound:.2f} | "
              f"{'yes' if met else 'NO: ' + net[:40] + ' -> ' + cell[:40] + '.' + port} |")
    print(f"{len(worst) - failed} of {len(worst)} clock pairs within the bound")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
