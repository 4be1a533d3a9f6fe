#!/usr/bin/env python3
"""Place and route the whole design with nextpnr-ecp5 for one seed and summarise the report."""
import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


# These clocks feed only a PLL or I/O registers (IDDRX2F, ODDRX2F, the TXC
# output), which nextpnr does not time, so they never appear in the report.
UNTIMED_CLOCKS = {"eth_ref_clk", "lane_eclk_left", "lane_eclk_right", "eth_clk90"}
DEFAULT_TARGET = 12.0
LOG_CLOCK = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
LPF_CLOCK = re.compile(r'^\s*FREQUENCY\s+(?:NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*MHz', re.I)


def lpf_clocks(paths):
    clocks = {}
    for path in paths:
        for text in open(path):
            match = LPF_CLOCK.match(text)
            if match:
                clocks[match.group(1)] = float(match.group(2))
    return clocks


def base_name(clock):
    name = clock[len("$glbnet$"):] if clock.startswith("$glbnet$") else clock
    return name[:-len("$TRELLIS_IO_IN")] if name.endswith("$TRELLIS_IO_IN") else name


def check_clocks(report, log_text, constrained):
    """Judge every clock of the report; returns the table rows and the failures."""
    rows, failed = [], []
    fmax = report.get("fmax")
    if not isinstance(fmax, dict) or not fmax:
        return rows, ["(no fmax section in the report)"]
    for clock, figures in sorted(fmax.items()):
        target = figures.get("constraint") if isinstance(figures, dict) else None
        reached = figures.get("achieved") if isinstance(figures, dict) else None
        if not isinstance(target, (int, float)) or not isinstance(reached, (int, float)):
            failed.append(f"{clock} (no target or no result)")
            rows.append(f"| {clock} | ? | ? | NO |")
            continue
        # nextpnr checks a clock that no constraint reached at its 12 MHz default
        unconstrained = abs(target - DEFAULT_TARGET) < 1e-3
        met = reached >= target and not unconstrained
        if unconstrained:
            failed.append(f"{clock} (checked at the {DEFAULT_TARGET:.0f} MHz default)")
        elif not met:
            failed.append(f"{clock} ({reached:.2f} MHz against {target:.2f})")
        note = "NO, unconstrained" if unconstrained else ("yes" if met else "NO")
        rows.append(f"| {clock} | {target:.2f} | {reached:.2f} | {note} |")

    logged = {match.group(1): float(match.group(4)) for match in LOG_CLOCK.finditer(log_text)}
    if not logged:
        failed.append("(no clock result in the log)")
    # The report rounds the reached frequency, so a path a few picoseconds
    # late can read as equal to the target there; the log's own verdict of
    # the last timing pass is kept too.
    verdicts = {match.group(1): match.group(3) for match in LOG_CLOCK.finditer(log_text)}
    for clock in sorted(clock for clock, verdict in verdicts.items() if verdict == "FAIL"):
        if not any(entry.startswith(clock + " ") for entry in failed):
            failed.append(f"{clock} (FAIL in the log)")
    for clock in sorted(set(logged) ^ set(fmax)):
        failed.append(f"{clock} (in only one of the log and the report)")

    timed = {base_name(clock) for clock in fmax}
    for clock in sorted(set(constrained) - timed - UNTIMED_CLOCKS):
        failed.append(f"{clock} (constrained but not in the report)")
    return rows, failed


def summarise(report_path, log_path, out, lpf_paths=()):
    report = json.load(open(report_path))
    log_text = open(log_path).read() if os.path.exists(log_path) else ""
    rows, failed = check_clocks(report, log_text, lpf_clocks(lpf_paths))
    lines = ["| Clock | Target MHz | Reached MHz | Met |", "|---|---|---|---|", *rows]
    lines += ["", "Clocks judged failing: " + ("; ".join(failed) if failed else "none")]
    lines += ["", "| Resource | Used | Available |", "|---|---|---|"]
    for name, figures in sorted(report.get("utilization", {}).items()):
        if figures.get("used"):
            lines.append(f"| {name} | {figures['used']} | {figures['available']} |")
    lines += ["", "Worst paths:"]
    for path in report.get("critical_paths", [])[:12]:
        steps = path.get("path", [])
        delay = sum(step.get("delay", 0.0) for step in steps)
        start = steps[0].get("from", {}).get("cell", "?") if steps else "?"
        end = steps[-1].get("to", {}).get("cell", "?") if steps else "?"
        lines.append(f"- {path.get('from')} -> {path.get('to')}: {delay:.2f} ns, "
                     f"{len(steps)} steps, {start[:70]} -> {end[:70]}")
    open(out, "w").write("\n".join(lines) + "\n")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lpf", action="append",
                        default=[os.path.join(HERE, "..", "constraints", name)
                                 for name in ("board.lpf", "clocks.lpf")])
    parser.add_argument("--placer", default="heap")
    parser.add_argument("--router", default="router1")
    parser.add_argument("--parallel-refine", action="store_true",
                        help="refine the placement on several threads")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--route-only", action="store_true",
                        help="route the placed netlist already in the seed folder")
    parser.add_argument("--place-only", action="store_true",
                        help="stop after placement and its picture")
    parser.add_argument("--heap-timeout", type=int, default=None,
                        help="nextpnr's --placer-heap-cell-placement-timeout (0 lifts the limit)")
    parser.add_argument("--floorplan", default=None,
                        help="nextpnr pre-place script that sets the placement regions")
    args = parser.parse_args()

    folder = os.path.join(args.build, f"seed{args.seed}")
    os.makedirs(folder, exist_ok=True)
    device = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
              *[item for name in args.lpf for item in ("--lpf", name)],
              # nextpnr stops before writing its outputs when a clock fails; the
              # clocks are judged below from the report instead
              "--timing-allow-fail"]

    # PLACE
    placed = os.path.join(folder, "placed.json")
    regions = os.path.join(folder, "floorplan.json")
    place = [*device, "--json", args.json, "--seed", str(args.seed),
             "--placer", args.placer, "--router", args.router,
             *(["--parallel-refine", "--threads", str(args.threads)] if args.parallel_refine else []),
             *(["--pre-place", os.path.abspath(args.floorplan)] if args.floorplan else []),
             *(["--placer-heap-cell-placement-timeout", str(args.heap_timeout)]
               if args.heap_timeout is not None else []),
             "--no-route", "--write", placed, "--log", os.path.join(folder, "place.log")]
    if args.route_only:
        if not os.path.exists(placed):
            print(f"run_pnr: no placed netlist in {folder}")
            return 1
    else:
        for stale in (placed, regions):
            if os.path.exists(stale):
                os.remove(stale)
        start = time.time()
        environment = dict(os.environ, PNR_LPF=os.pathsep.join(args.lpf), PNR_FLOORPLAN_OUT=regions)
        # The pre-place script reports its regions and errors on stdout.
        with open(os.path.join(folder, "place.out"), "w") as console:
            result = subprocess.run(place, stdout=console, stderr=subprocess.STDOUT, env=environment)
        print(f"placement: nextpnr exit {result.returncode} after {(time.time() - start) / 60:.1f} min")
        if result.returncode != 0 or not os.path.exists(placed):
            print("run_pnr: placement failed")
            return 1
        if args.floorplan and not os.path.exists(regions):
            print("run_pnr: the floorplan script wrote no regions")
            return 1
        subprocess.run([sys.executable, os.path.join(HERE, "plot_placement.py"), placed,
                        os.path.join(folder, "placement.png"),
                        *(["--regions", regions] if args.floorplan else []),
                        "--title", f"calo_top, {args.placer} placer seed {args.seed}"
                        + (", floorplan" if args.floorplan else "")], check=False)
        if args.place_only:
            return 0

    # ROUTE
    # The placed netlist carries the placer's settings, and its router setting
    # wins over the command line, so another router gets a copy with it changed.
    with open(placed) as netlist:
        text = netlist.read()
    setting = '"router": "%s"'
    stored = next((name for name in ("router1", "router2") if setting % name in text[:20000]), None)
    if stored is None:
        print("run_pnr: the placed netlist names no router")
        return 1
    if stored != args.router:
        placed = os.path.join(folder, f"placed_{args.router}.json")
        with open(placed, "w") as netlist:
            netlist.write(text.replace(setting % stored, setting % args.router, 1))
    del text

    log = os.path.join(folder, "nextpnr.log")
    report = os.path.join(folder, "report.json")
    route = [*device, "--json", placed, "--no-pack", "--no-place", "--router", args.router,
             "--pre-route", os.path.join(HERE, "pnr_clocks.py"),
             "--report", report, "--detailed-timing-report",
             "--write", os.path.join(folder, "routed.json"),
             "--textcfg", os.path.join(folder, "calo_top.config"), "--log", log]
    start = time.time()
    environment = dict(os.environ, PNR_CLOCK_LPF=os.pathsep.join(args.lpf))
    with open(os.path.join(folder, "route.out"), "w") as console:
        result = subprocess.run(route, stdout=console, stderr=subprocess.STDOUT, env=environment)
    print(f"routing: nextpnr exit {result.returncode} after {(time.time() - start) / 60:.1f} min, log {log}")
    if not os.path.exists(report):
        print("run_pnr: no timing report was written")
        return 1
    failed = summarise(report, log, os.path.join(folder, "summary.md"), args.lpf)
    print(open(os.path.join(folder, "summary.md")).read())

    # CROSSINGS
    crossings = os.path.join(folder, "crossings.md")
    with open(crossings, "w") as out:
        checked = subprocess.run([sys.executable, os.path.join(HERE, "check_crossings.py"), report], stdout=out)
    print(open(crossings).read())
    if checked.returncode != 0:
        failed.append("clock crossings (crossings.md)")
    if result.returncode != 0 or failed:
        print("run_pnr: timing not met on " + (", ".join(failed) or "(nextpnr failed)"))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
