"""Parameter list of one instance in calo_top as the production build elaborates it, as a Verilog include."""
import argparse
import json
import os
import subprocess
import sys
import tempfile


def walk(node):
    if isinstance(node, dict):
        yield node
        for value in node.values():
            yield from walk(value)
    elif isinstance(node, list):
        for value in node:
            yield from walk(value)


def constant(node):
    """Verilog literal of a parameter value, which Verilator has folded to one constant."""
    values = node.get("valuep") or []
    if len(values) != 1 or values[0].get("type") != "CONST":
        raise ValueError(f"parameter {node.get('name')} has no constant value")
    return values[0]["name"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="directory of the include file")
    parser.add_argument("--top", default="calo_top")
    parser.add_argument("--module", default="timing_unit")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # The defaults of calo_top are those of the production build, so no -G is given.
    os.makedirs(args.out, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=args.out) as work:
        command = ["verilator", "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "-Wno-TIMESCALEMOD", "--top-module", args.top, "-Mdir", work] + args.sources
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if run.returncode != 0:
            print(run.stdout[-3000:])
            sys.exit(f"verilator could not elaborate {args.top}")
        with open(os.path.join(work, f"V{args.top}.tree.json")) as f:
            tree = json.load(f)

    modules = {m["addr"]: m for m in tree["modulesp"]}
    tops = [m for m in tree["modulesp"] if m.get("origName") == args.top]
    if len(tops) != 1:
        sys.exit(f"{args.top} elaborated {len(tops)} times")
    top = tops[0]
    for node in top.get("stmtsp", []):
        if node.get("type") == "VAR" and node.get("varType") == "GPARAM":
            print(f"{args.top}: {node['name']} = {constant(node)}")

    cells = [c for c in walk(top.get("stmtsp", [])) if c.get("type") == "CELL"
             and modules.get(c.get("modp"), {}).get("origName") == args.module]
    if len(cells) != 1:
        sys.exit(f"{args.top} holds {len(cells)} instances of {args.module}, expected one")
    instance = modules[cells[0]["modp"]]
    parameters = [(v["name"], constant(v)) for v in instance.get("stmtsp", [])
                  if v.get("type") == "VAR" and v.get("varType") == "GPARAM"]
    if not parameters:
        sys.exit(f"no parameters found on {cells[0]['name']}")

    path = os.path.join(args.out, f"{args.module}_params.vh")
    with open(path, "w") as f:
        f.write(",\n".join(f".{name}({value})" for name, value in parameters) + "\n")
    for name, value in parameters:
        print(f"{args.top}.{cells[0]['name']}: {name} = {value}")


if __name__ == "__main__":
    main()
