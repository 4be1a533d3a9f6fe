#!/usr/bin/env python3
"""Find every register whose input cone holds a register of another clock domain outside the crossing blocks."""
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RTL_DIRS = ["rtl/common", "rtl/timing", "rtl/link", "rtl/fit", "rtl/cluster", "rtl/sorter", "rtl/eth", "rtl/regs",
            "rtl/top"]

# The blocks of rtl/common that may carry a crossing
CROSSING_BLOCKS = {"sync_bit", "sync_pulse", "gray_sync", "async_fifo", "async_fifo_block", "reset_sync"}

# Registers that cross as a Gray sequence through a multi-bit sync_bit.
# Each step changes one bit, so the bits may be synchronized together.
GRAY_SEQUENCES = {("reg_bridge", "req_seq"), ("reg_bridge", "ack_seq")}

FLIP_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
              "$dffsre"}
# Inputs of a flip-flop that decide its next value (asynchronous resets excluded)
FLIP_FLOP_INPUTS = ("D", "EN", "SRST", "CLR", "SET")

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$bwmux"}
CARRY = {"$add", "$sub", "$neg"}
GATING = {"$and", "$logic_and"}
IGNORED = {"$scopeinfo", "$meminit_v2", "$print", "$check", "$assert", "$assume", "$cover"}

# Clock buffers and dividers: the output is the domain of the input
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO")}
# Device primitives with registers: clock port, inputs captured, outputs launched
CLOCKED_PRIMITIVES = {
    "IDDRX1F": ("SCLK", ("D", "RST"), ("Q0", "Q1")),
    "IDDRX2F": ("SCLK", ("D", "RST", "ALIGNWD"), ("Q0", "Q1", "Q2", "Q3")),
    "ODDRX1F": ("SCLK", ("D0", "D1", "RST"), ("Q",)),
    "ODDRX2F": ("SCLK", ("D0", "D1", "D2", "D3", "RST"), ("Q",)),
    "MULT18X18D": ("CLK0", None, None),
}
BLOCK_RAM_PORT = re.compile(r"^(DI|AD|CE|OCE|WE|CS|RST|DO|CLK)([AB])(\d*)$")
# Primitives that pass data through without a register
PASS_THROUGH = {"DELAYF": (("A",), ("Z",)), "DELAYG": (("A",), ("Z",)),
                "LUT4": (("A", "B", "C", "D"), ("Z",)), "PFUMX": (("ALUT", "BLUT", "C0"), ("Z",)),
                "L6MUX21": (("D0", "D1", "SD"), ("Z",)),
                "CCU2C": (("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"), ("S0", "S1", "COUT"))}
# Primitives that only make clocks
CLOCK_SOURCES = {"EHXPLLL", "CLKDIVF", "DCSC", "OSCG"}


def synthesize(netlist, rtl, cwd, top):
    script = ("read_verilog -lib +/ecp5/cells_bb.v; "
              f"read_verilog -DSYNTHESIS {' '.join(str(f) for f in rtl)}; "
              f"hierarchy -top {top}; setattr -mod -unset keep_hierarchy; proc; flatten; opt_clean; "
              f"memory_collect; opt_clean; write_json {netlist}")
    env = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=env, cwd=cwd)
    if result.returncode != 0:
        raise RuntimeError("yosys failed:\n" + result.stderr[-3000:])


def rtl_files(root):
    files = []
    for folder in RTL_DIRS:
        files += sorted((root / folder).glob("*.v"))
    return files


def block_of(cell):
    """Crossing block that made a cell, from its source attribute."""
    for source in cell.get("attributes", {}).get("src", "").split("|"):
        path = source.split(":")[0]
        if path.startswith("rtl/common/") or "/rtl/common/" in path:
            name = Path(path).stem
            if name in CROSSING_BLOCKS:
                return name
    return None


def instance_of(name):
    """Hierarchical instance path of a flattened cell name."""
    name = name.lstrip("\\")
    if name.startswith("$flatten"):
        name = name[len("$flatten"):].lstrip("\\")
    parts = name.split(".")
    return ".".join(p.lstrip("\\") for p in parts[:-1])


def location(cell):
    return cell.get("attributes", {}).get("src", "?").split("|")[0]


def words(value):
    return int(value, 2) if isinstance(value, str) else int(value)


class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.names = {}
        self.every_name = collections.defaultdict(list)
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].startswith("$"), len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int) or name.startswith("$"):
                    continue
                full = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.names.setdefault(bit, full)
                self.every_name[bit].append(full)
        self.top_inputs = set()
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.top_inputs.update(b for b in port["bits"] if isinstance(b, int))

        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)

        self.clock_names = {}
        self.clock_aliases = {}
        self.states = {}        # state element -> (domain, cell, inputs)
        self.state_of = {}      # launched bit -> state element
        self._collect_states()

    def register(self, name):
        """Name of a register as written in its own module."""
        bit = self.cells[name]["connections"].get("Q", [None])[0]
        instance = instance_of(name)
        for full in self.every_name.get(bit, []):
            if instance_of("x." + full if not instance else full) == instance:
                return full
        return self.names.get(bit, name)

    # CLOCK DOMAINS
    def domain(self, bit):
        first = bit
        seen = set()
        while isinstance(bit, int) and bit in self.driver and bit not in seen:
            seen.add(bit)
            name, port, index = self.driver[bit]
            cell = self.cells[name]
            if cell["type"] in CLOCK_BUFFERS and port == CLOCK_BUFFERS[cell["type"]][1]:
                bit = cell["connections"][CLOCK_BUFFERS[cell["type"]][0]][0]
            elif cell["type"] in ("$not", "$pos", "$_NOT_", "$_BUF_"):
                bit = cell["connections"]["A"][index if cell["type"] != "$_NOT_" else 0]
            else:
                break
        if not isinstance(bit, int):
            return None
        names = self.clock_aliases.setdefault(bit, set())
        for alias in (first, bit):
            name = self.names.get(alias)
            if name:
                names.add(name)
        public = sorted(names, key=lambda n: ("." in n or n.startswith("$"), len(n), n))
        self.clock_names[bit] = public[0] if public else f"net{bit}"
        return bit

    def _collect_states(self):
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in FLIP_FLOPS:
                clock = self.domain(connections["CLK"][0])
                width = words(cell["parameters"]["WIDTH"])
                for index in range(width):
                    element = (name, index)
                    inputs = []
                    for port in FLIP_FLOP_INPUTS:
                        bits = connections.get(port)
                        if bits:
                            inputs.append(bits[index] if port in ("D", "CLR", "SET") else bits[0])
                    self.states[element] = (clock, name, inputs)
                    self.state_of[connections["Q"][index]] = element
            elif kind == "$mem_v2":
                self._collect_memory(name, cell)
            elif kind == "DP16KD":
                self._collect_block_ram(name, cell)
            elif kind in CLOCKED_PRIMITIVES:
                clock_port, inputs, outputs = CLOCKED_PRIMITIVES[kind]
                directions = cell.get("port_directions", {})
                clock = self.domain(connections[clock_port][0])
                if inputs is None:
                    inputs = [p for p, d in directions.items() if d == "input" and not p.startswith("CLK")]
                    outputs = [p for p, d in directions.items() if d == "output"]
                captured = [b for p in inputs for b in connections.get(p, [])]
                for port in outputs:
                    for index, bit in enumerate(connections.get(port, [])):
                        element = (name, f"{port}{index}")
                        self.states[element] = (clock, name, captured)
                        self.state_of[bit] = element
            elif kind.startswith("$") and kind not in IGNORED and not kind.startswith("$mem"):
                continue
            elif kind in PASS_THROUGH or kind in CLOCK_BUFFERS or kind in CLOCK_SOURCES or kind in IGNORED:
                continue
            elif not kind.startswith("$"):
                raise RuntimeError(f"no model of primitive {kind} ({name})")

    def _collect_memory(self, name, cell):
        parameters = cell["parameters"]
        connections = cell["connections"]
        width = words(parameters["WIDTH"])
        write_ports = words(parameters["WR_PORTS"])
        read_ports = words(parameters["RD_PORTS"])
        abits = words(parameters["ABITS"])
        write_clocks = {self.domain(connections["WR_CLK"][p]) for p in range(write_ports)}
        if len(write_clocks) > 1:
            raise RuntimeError(f"memory {name} is written from {len(write_clocks)} clocks")
        content = (name, "content")
        write_inputs = connections["WR_ADDR"] + connections["WR_DATA"] + connections["WR_EN"]
        self.states[content] = (next(iter(write_clocks)) if write_clocks else None, name, write_inputs)
        clocked = parameters["RD_CLK_ENABLE"]
        clocked = [c == "1" for c in reversed(clocked)] if isinstance(clocked, str) else [bool(clocked)]
        for port in range(read_ports):
            address = connections["RD_ADDR"][port * abits:(port + 1) * abits]
            data = connections["RD_DATA"][port * width:(port + 1) * width]
            if clocked[port]:
                clock = self.domain(connections["RD_CLK"][port])
                inputs = address + [connections["RD_EN"][port]]
                for index, bit in enumerate(data):
                    element = (name, f"read{port}.{index}")
                    self.states[element] = (clock, name, inputs + [("state", content)])
                    self.state_of[bit] = element
            else:
                for bit in data:
                    self.state_of[bit] = ("async-read", name, tuple(address), content)

    def _collect_block_ram(self, name, cell):
        connections = cell["connections"]
        ports = {"A": [], "B": []}
        outputs = {"A": [], "B": []}
        for port, bits in connections.items():
            match = BLOCK_RAM_PORT.match(port)
            if not match or match.group(1) == "CLK":
                continue
            (outputs if match.group(1) == "DO" else ports)[match.group(2)] += bits
        content = (name, "content")
        writes = [side for side in "AB" if any(b not in ("0", 0) for b in connections.get(f"WE{side}", ["0"]))]
        write_clocks = {self.domain(connections[f"CLK{side}"][0]) for side in writes}
        if len(write_clocks) > 1:
            raise RuntimeError(f"block RAM {name} is written from two clocks")
        self.states[content] = (next(iter(write_clocks), None), name, [b for s in writes for b in ports[s]])
        for side in "AB":
            clock = self.domain(connections[f"CLK{side}"][0])
            for index, bit in enumerate(outputs[side]):
                element = (name, f"DO{side}.{index}")
                self.states[element] = (clock, name, ports[side] + [("state", content)])
                self.state_of[bit] = element


class Cones:
    """Sources in the combinational cone of every bit, with the paths that a synchronized qualifier gates."""

    def __init__(self, design):
        self.design = design
        self.memo = {}
        self.qualifiers = {}    # state element of a crossing block -> domains it is synchronized from
        self.labels = {}

    def label(self, element):
        if element in self.labels:
            return self.labels[element]
        clock, name, _ = self.design.states[element]
        block = block_of(self.design.cells[name])
        label = (clock, block, name, element[1] if block else None)
        self.labels[element] = label
        return label

    def sources(self, bit):
        """(all, unqualified) source labels of one bit."""
        if not isinstance(bit, int):
            if isinstance(bit, tuple) and bit[0] == "state":
                label = self.label(bit[1])
                return frozenset([label]), frozenset([label])
            return frozenset(), frozenset()
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            inputs = self._inputs(current)
            pending = [b for _, b in inputs if isinstance(b, int) and b not in self.memo]
            if pending:
                if len(stack) > 1_000_000:
                    raise RuntimeError("combinational loop")
                stack.extend(pending)
                continue
            stack.pop()
            self.memo[current] = self._combine(current, inputs)
        return self.memo[bit]

    def _inputs(self, bit):
        """(role, bit) pairs that drive a combinational bit; None roles are states."""
        design = self.design
        if bit in design.state_of:
            element = design.state_of[bit]
            if element[0] == "async-read":
                return [("data", b) for b in element[2]]
            return []
        if bit not in design.driver:
            return []
        name, port, index = design.driver[bit]
        cell = design.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]
        if kind in PASS_THROUGH:
            return [("data", b) for p in PASS_THROUGH[kind][0] for b in connections.get(p, [])]
        if kind in CLOCK_SOURCES or kind in CLOCK_BUFFERS or not kind.startswith("$"):
            return []
        if kind == "$mux":
            return [("data", connections["A"][index]), ("data", connections["B"][index]),
                    ("select", connections["S"][0])]
        if kind == "$pmux":
            width = words(parameters["WIDTH"])
            cases = words(parameters["S_WIDTH"])
            return ([("data", connections["A"][index])]
                    + [("data", connections["B"][k * width + index]) for k in range(cases)]
                    + [("select", b) for b in connections["S"]])
        if kind in BITWISE:
            result = []
            for port_name in ("A", "B", "S"):
                bits = connections.get(port_name)
                if not bits:
                    continue
                if kind == "$bwmux" or port_name != "S":
                    signed = words(parameters.get(f"{port_name}_SIGNED", 0))
                    if index < len(bits):
                        result.append(("data", bits[index]))
                    elif signed:
                        result.append(("data", bits[-1]))
            return result
        if kind in CARRY:
            result = []
            for port_name in ("A", "B"):
                bits = connections.get(port_name, [])
                signed = words(parameters.get(f"{port_name}_SIGNED", 0))
                result += [("data", b) for b in bits[:index + 1]]
                if signed and index >= len(bits) and bits:
                    result.append(("data", bits[-1]))
            return result
        return [("data", b) for p, bits in connections.items()
                if cell.get("port_directions", {}).get(p) == "input" for b in bits]

    def _combine(self, bit, inputs):
        design = self.design
        if bit in design.state_of:
            element = design.state_of[bit]
            if element[0] == "async-read":
                _, name, address, content = element
                label = self.label(content)
                everything = {label}
                unqualified = {label}
                for _, b in inputs:
                    if isinstance(b, int):
                        a, u = self.memo[b]
                        everything |= a
                        unqualified |= u
                return frozenset(everything), frozenset(unqualified)
            label = self.label(element)
            return frozenset([label]), frozenset([label])
        everything = set()
        unqualified = set()
        select_domains = set()
        for role, b in inputs:
            if role == "select" and isinstance(b, int):
                select_domains |= self.qualified_domains(self.memo[b][0])
        name = design.driver[bit][0] if bit in design.driver else None
        gating = name is not None and design.cells[name]["type"] in GATING
        for position, (role, b) in enumerate(inputs):
            if not isinstance(b, int):
                continue
            a, u = self.memo[b]
            everything |= a
            qualified = set(select_domains) if role == "data" else set()
            if gating:
                for other, (_, c) in enumerate(inputs):
                    if other != position and isinstance(c, int):
                        qualified |= self.qualified_domains(self.memo[c][0])
            unqualified |= {label for label in u if label[0] not in qualified or label[1] is not None}
        return frozenset(everything), frozenset(unqualified)

    def qualified_domains(self, labels):
        """Domains whose held data a select or gate built from these sources may capture."""
        domains = set()
        for label in labels:
            if label[1] in ("sync_pulse", "sync_bit"):
                domains |= self.qualifiers.get(label, set())
        return domains


def analyse(design):
    cones = Cones(design)

    # Domains each synchronizer register is synchronized from
    block_elements = [e for e, (clock, name, _) in design.states.items() if block_of(design.cells[name])]
    for element in block_elements:
        cones.qualifiers[cones.label(element)] = set()
    changed = True
    while changed:
        changed = False
        for element in block_elements:
            clock, name, inputs = design.states[element]
            label = cones.label(element)
            found = set()
            for bit in inputs:
                for source in cones.sources(bit)[0]:
                    if source[0] != clock:
                        found.add(source[0])
                    elif source[1] is not None and instance_of(source[2]) == instance_of(name):
                        found |= cones.qualifiers.get(source, set())
            if not found <= cones.qualifiers[label]:
                cones.qualifiers[label] |= found
                changed = True

    # Source register of every synchronized bit of a sync_bit
    sync_source = {}
    for element in block_elements:
        clock, name, inputs = design.states[element]
        if block_of(design.cells[name]) != "sync_bit":
            continue
        origins = set()
        for bit in inputs:
            for source in cones.sources(bit)[0]:
                if source[0] != clock and source[1] is None:
                    origins.add(source[2])
                elif source[0] == clock and source[1] == "sync_bit" and instance_of(source[2]) == instance_of(name):
                    origins |= sync_source.get(source, set())
        sync_source[cones.label(element)] = origins
    # Second pass so that the last stage sees the first one
    for element in block_elements:
        clock, name, inputs = design.states[element]
        if block_of(design.cells[name]) != "sync_bit":
            continue
        for bit in inputs:
            for source in cones.sources(bit)[0]:
                if source[0] == clock and source[1] == "sync_bit" and instance_of(source[2]) == instance_of(name):
                    sync_source[cones.label(element)] |= sync_source.get(source, set())

    violations = collections.OrderedDict()
    accepted = collections.Counter()
    for element, (clock, name, inputs) in sorted(design.states.items(), key=lambda item: str(item[0])):
        cell = design.cells[name]
        block = block_of(cell)
        everything = set()
        unqualified = set()
        for bit in inputs:
            a, u = cones.sources(bit)
            everything |= a
            unqualified |= u
        foreign = {s for s in everything if s[0] != clock and s[0] is not None}
        if block:
            for source in foreign:
                accepted[(block, design.clock_names[source[0]], design.clock_names[clock])] += 1
            continue

        for source in sorted(foreign, key=str):
            if source[1] is not None:
                accepted[(source[1], design.clock_names[source[0]], design.clock_names[clock])] += 1
            elif source in unqualified:
                key = ("raw", source[2], name)
                violations.setdefault(key, (source, clock))
            else:
                accepted[("held data", design.clock_names[source[0]], design.clock_names[clock])] += 1

        # Bits of one register through separate synchronizer bits that meet again
        meeting = collections.defaultdict(set)
        for source in everything:
            if source[1] == "sync_bit" and source[0] == clock:
                for origin in sync_source.get(source, ()):
                    meeting[origin].add((instance_of(source[2]), source[3]))
        for origin, synchronizers in meeting.items():
            if len(synchronizers) < 2:
                continue
            origin_cell = design.cells[origin]
            if words(origin_cell["parameters"].get("WIDTH", 1)) < 2:
                continue
            register = design.register(origin)
            register = register.split(".")[-1].split("[")[0].lstrip("\\")
            module_file = Path(location(origin_cell).split(":")[0]).stem
            if (module_file, register) in GRAY_SEQUENCES:
                accepted[("gray sequence", module_file, register)] += 1
                continue
            entry = violations.setdefault(("multibit", origin, None), (origin, set(), clock, set()))
            entry[1].update(synchronizers)
            entry[3].add(name)

    return violations, accepted


def describe(design, violations):
    lines = []
    for (kind, source, sink), detail in violations.items():
        if kind == "raw":
            label, clock = detail
            source_name = design.register(source)
            sink_name = design.register(sink)
            lines.append(f"RAW CROSSING {design.clock_names[label[0]]} -> {design.clock_names[clock]}: "
                         f"{source_name} ({location(design.cells[source])}) into {sink_name} "
                         f"({location(design.cells[sink])})")
        else:
            origin, synchronizers, clock, sinks = detail
            bits = ", ".join(f"{i}[{b}]" for i, b in sorted(synchronizers, key=str))
            register = design.register(origin)
            first = sorted(sinks)[0]
            lines.append(f"MULTI-BIT SYNC_BIT into {design.clock_names[clock]}: bits of {register} "
                         f"({location(design.cells[origin])}) cross separately ({bits}) and meet in "
                         f"{len(sinks)} registers, first {design.register(first)} ({location(design.cells[first])})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=ROOT, help="tree whose rtl/ is checked")
    parser.add_argument("--json", type=Path, help="flattened netlist written by an earlier run")
    parser.add_argument("--top", default="calo_top")
    parser.add_argument("--rtl", type=Path, nargs="+", help="files to read instead of the tree's rtl/")
    parser.add_argument("--keep", type=Path, help="write the netlist here")
    parser.add_argument("--min-domains", type=int, default=2,
                        help="fail unless at least this many clock domains are found")
    args = parser.parse_args()

    start = time.time()
    if args.json:
        netlist = args.json
    else:
        netlist = args.keep or Path(tempfile.mkdtemp(prefix="crossings")) / "netlist.json"
        root = args.root.resolve()
        files = [f.resolve() for f in args.rtl] if args.rtl else rtl_files(root)
        files = [f.relative_to(root) if f.is_relative_to(root) else f for f in files]
        synthesize(netlist.resolve(), files, root, args.top)
    with open(netlist) as f:
        modules = json.load(f)["modules"]
    if args.top not in modules:
        print(f"crossing_structure: no module {args.top} in the netlist")
        return 1
    design = Design(modules[args.top])
    violations, accepted = analyse(design)

    domains = {clock for clock, _, _ in design.states.values() if clock is not None}
    print(f"{len(design.states)} registers and memories in {len(domains)} clock domains: "
          + ", ".join(sorted(design.clock_names[d] for d in domains)))
    print("| Through | From | To | Registers |")
    print("|---|---|---|---|")
    for (through, source, sink), count in sorted(accepted.items()):
        print(f"| {through} | {source} | {sink} | {count} |")
    for line in describe(design, violations):
        print(line)
    print(f"{len(violations)} crossings outside the crossing blocks ({time.time() - start:.0f} s)")
    if len(domains) < args.min_domains:
        print(f"crossing_structure: only {len(domains)} clock domains found, expected {args.min_domains}")
        return 1
    if not accepted:
        print("crossing_structure: no crossing found at all")
        return 1
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
