#!/usr/bin/env python3
"""Logic levels and a rough full-device delay of the register inputs of a synth_ecp5 netlist."""
import argparse
import json
import re
import sys
from functools import lru_cache

# Every hop is charged the average full-device route, so the estimate ranks
# paths and does not predict a routed result.
ROUTE = 0.6
CLOCK_TO_Q = 0.4
LUT = 0.18
CARRY_ENTRY = 0.35
CARRY_STEP = 0.06
DPR_READ = 0.4
MULT_COMB = 3.07
MULT_CLOCK_TO_P = 0.58

ENDPOINT_PORTS = {
    "TRELLIS_FF": {"DI", "CE", "LSR", "M"},
    "TRELLIS_DPR16X4": {"DI", "WAD", "WRE"},
}


def port_base(name):
    return re.sub(r"\d+$", "", name)


def mult_registered(cell):
    return str(cell["parameters"].get("REG_INPUTA_CLK", "NONE")).strip() != "NONE"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default=None)
    parser.add_argument("--limit", type=float, default=0.0, help="list groups at or above this estimate (ns)")
    args = parser.parse_args()

    with open(args.netlist) as f:
        modules = json.load(f)["modules"]
    top = args.top or next(n for n, m in modules.items() if int(m.get("attributes", {}).get("top", 0)))
    cells = modules[top]["cells"]

    # driver of every net bit
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    driver[bit] = (name, port)

    unknown = set()

    @lru_cache(maxsize=None)
    def arrival(bit):
        """(estimate, LUT levels, carry bits, source) of the latest path into a net bit."""
        if not isinstance(bit, int) or bit not in driver:
            return (0.0, 0, 0, "constant or input")
        name, port = driver[bit]
        cell = cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return (CLOCK_TO_Q + ROUTE, 0, 0, name)
        if kind == "MULT18X18D":
            if mult_registered(cell):
                return (MULT_CLOCK_TO_P + ROUTE, 0, 0, name)
            inputs = [b for p, bits in cell["connections"].items() if port_base(p) in ("A", "B") for b in bits]
            worst = max((arrival(b) for b in inputs), default=(0.0, 0, 0, "constant"))
            return (worst[0] + MULT_COMB + ROUTE, worst[1] + 1, worst[2], worst[3])
        if kind == "LUT4":
            inputs = [b for p in "ABCD" for b in cell["connections"].get(p, [])]
            worst = max((arrival(b) for b in inputs), default=(0.0, 0, 0, "constant"))
            return (worst[0] + LUT + ROUTE, worst[1] + 1, worst[2], worst[3])
        if kind == "TRELLIS_DPR16X4":
            inputs = cell["connections"].get("RAD", [])
            worst = max((arrival(b) for b in inputs), default=(0.0, 0, 0, "constant"))
            return (worst[0] + DPR_READ + ROUTE, worst[1] + 1, worst[2], worst[3])
        if kind == "CCU2C":
            # Entry through a LUT input costs a level, the ripple from CIN two bits.
            best = (0.0, 0, 0, "constant")
            for p in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"):
                for b in cell["connections"].get(p, []):
                    a = arrival(b)
                    candidate = (a[0] + CARRY_ENTRY, a[1] + 1, a[2] + 2, a[3])
                    best = max(best, candidate)
            for b in cell["connections"].get("CIN", []):
                a = arrival(b)
                best = max(best, (a[0] + CARRY_STEP, a[1], a[2] + 2, a[3]))
            hop = 0.0 if port == "COUT" else ROUTE
            return (best[0] + hop, best[1], best[2], best[3])
        unknown.add(kind)
        return (0.0, 0, 0, "unmodelled " + kind)

    groups = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "MULT18X18D" and mult_registered(cell):
            ports = {"A", "B"}
        else:
            ports = ENDPOINT_PORTS.get(kind)
        if not ports:
            continue
        for port, bits in cell["connections"].items():
            if port_base(port) not in ports or cell["port_directions"].get(port) != "input":
                continue
            for bit in bits:
                a = arrival(bit)
                group = re.sub(r"(_TRELLIS_FF_Q|\$).*$", "", name) + "." + port_base(port)
                entry = groups.setdefault(group, [0.0, 0, 0, "", 0])
                entry[4] += 1
                if a[:3] > tuple(entry[:3]):
                    entry[:4] = list(a)

    if unknown:
        print("unmodelled cell types: " + ", ".join(sorted(unknown)), file=sys.stderr)
        sys.exit(1)

    print(f"{'endpoint group':60s} {'bits':>5s} {'est ns':>7s} {'LUTs':>5s} {'carry':>6s}  from")
    for group, (estimate, luts, carry, source, count) in sorted(groups.items(), key=lambda g: -g[1][0]):
        if estimate < args.limit:
            continue
        print(f"{group[:60]:60s} {count:5d} {estimate:7.2f} {luts:5d} {carry:6d}  {source[:50]}")


if __name__ == "__main__":
    main()
