# Run by nextpnr-ecp5 before routing a placed netlist (--pre-route).
# The clock constraints of the LPF files name the nets before global
# promotion; a placed netlist read back has them only there, so each
# promoted net ($glbnet$<name>) gets its constraint again here.
import os
import re

LINE = re.compile(r'^\s*FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*MHz', re.I)

frequencies = {}
for path in os.environ["PNR_CLOCK_LPF"].split(os.pathsep):
    for text in open(path):
        match = LINE.match(text)
        if match:
            frequencies[match.group(2)] = float(match.group(3))

# The net map of the Python API answers "in" but cannot be iterated here.
for base, frequency in frequencies.items():
    for name in ("$glbnet$" + base, "$glbnet$" + base + "$TRELLIS_IO_IN"):
        if name in ctx.nets:
            ctx.addClock(name, frequency)
