import collections
import json
import math
import os
import re

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
SLACK = 1.3  # logic tiles per tile of the unit's own logic
# A region alone in the middle of the device is given more room. The heap
# placer seeds every cell on a free site at random, so other cells take
# about the device's utilisation of the region's sites before the aligner's
# are seeded; at 2.5 three of four seeds found no free site for some of them.
REGION_SLACK = {"aligner": 6.0}
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")


# UNITS
LEFT_LANES = [f"lane[{lane}]." for lane in range(15)]
RIGHT_LANES = [f"lane[{lane}]." for lane in range(15, 30)]


def sorter_rings(lanes):
    return [f"u_sorter.g_lane[{lane}].u_{part}." for lane in lanes for part in ("ring", "rmw")]


# Regions are built in this order, and a rule may start from an earlier
# region's edge. Each region grows from its anchor until it holds SLACK times
# the logic tiles its cells need and at least their block RAMs and multipliers.
# The fit engines take the bands around the multiplier rows, with engines 0 to 3
# (the channels of links 0 to 2) on the left and 4 to 7 on the right. The top
# band leaves room for the Ethernet unit under bank 1. Four sorter rings with
# their read-modify-write take each of the two middle block RAM rows.
FULL_PLAN = [
    ("links_left", ["link[0].", "link[1].", "link[2].", *LEFT_LANES],
     ("edge", "left", [f"sample_rx[{pin}]" for pin in range(15)])),
    ("links_right", ["link[3].", "link[4].", "link[5].", *RIGHT_LANES],
     ("edge", "right", [f"sample_rx[{pin}]" for pin in range(15, 30)])),
    ("neighbour_left", ["u_nb_phy_left.", "u_nb_tx_left.", "u_nb_ser_left.",
                        "nb_lane[0].u_left_", "nb_lane[1].u_left_"],
     ("floor", "left", "links_left")),
    ("neighbour_right", ["u_nb_phy_right.", "u_nb_tx_right.", "u_nb_ser_right.",
                         "nb_lane[0].u_right_", "nb_lane[1].u_right_"],
     ("floor", "right", "links_right")),
    ("ethernet", ["u_eth."], ("band", 0, "right", "links_right")),
    ("engine0", ["engine[0]."], ("band", 0, "left", "links_left")),
    ("engine1", ["engine[1]."], ("band", 1, "left", "links_left")),
    ("engine2", ["engine[2]."], ("band", 1, "left", "engine1")),
    ("engine3", ["engine[3]."], ("band", 2, "left", "links_left")),
    ("engine4", ["engine[4]."], ("band", 1, "right", "links_right")),
    ("engine5", ["engine[5]."], ("band", 1, "right", "engine4")),
    ("engine6", ["engine[6]."], ("band", 2, "right", "links_right")),
    ("engine7", ["engine[7]."], ("band", 2, "right", "engine6")),
    ("sorter_rings_0_3", sorter_rings(range(4)), ("ram_row", 1, "links_left", "links_right")),
    ("sorter_rings_4_7", sorter_rings(range(4, 8)), ("ram_row", 2, "links_left", "links_right")),
]

# The aligner pops the six link buffers, which sit at both edges, and
# registers their block RAM outputs, in a round of three clocks. Placed by
# itself it is pulled towards the fit engines, so this plan holds it in the
# middle of the device, between the two sides' buffers.
ALIGNER_PLAN = [
    ("aligner", ["u_aligner."], ("centre",)),
]

PLAN = {"full": FULL_PLAN, "aligner": ALIGNER_PLAN}[os.environ.get("FLOORPLAN_PLAN", "full")]


# DEVICE
def cell_names():
    # The cell map of the Python API has an iterator without __iter__.
    iterator = ctx.cells.__iter__()
    names = []
    while True:
        try:
            names.append(iterator.__next__().first)
        except StopIteration:
            return names


slices, rams, mults = set(), set(), set()
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    location = ctx.getBelLocation(bel)
    if kind == "TRELLIS_COMB":
        slices.add((location.x, location.y))
    elif kind == "DP16KD":
        rams.add((location.x, location.y))
    elif kind == "MULT18X18D":
        mults.add((location.x, location.y))
x_min, x_max = min(x for x, _ in slices), max(x for x, _ in slices)
y_min, y_max = min(y for _, y in slices), max(y for _, y in slices)
ram_rows = sorted({y for _, y in rams})
mult_rows = sorted({y for _, y in mults})


# PINS
def pin_rows(ports):
    sites = {}
    for path in os.environ["PNR_LPF"].split(os.pathsep):
        for text in open(path):
            match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', text)
            if match:
                sites[match.group(1)] = match.group(2)
    package = json.load(open(IODB))["packages"]["CABGA381"]
    missing = [port for port in ports if port not in sites]
    if missing:
        raise RuntimeError(f"floorplan: no LOCATE for {missing}")
    return [package[sites[port]]["row"] for port in ports]


# SIZING
def capacity(rect):
    x0, y0, x1, y1 = rect
    counts = {}
    for key, sites in (("tiles", slices), ("rams", rams), ("mults", mults)):
        counts[key] = sum(1 for x, y in sites if x0 <= x <= x1 and y0 <= y <= y1)
    return counts


def fits(rect, need):
    have = capacity(rect)
    return all(have[key] >= need[key] for key in need)


def grow(rect, need, steps):
    # Apply the steps in turn until the rectangle holds the unit.
    for count in range(400):
        if fits(rect, need):
            return rect
        x0, y0, x1, y1 = rect
        dx0, dy0, dx1, dy1 = steps[count % len(steps)]
        rect = (max(x0 + dx0, x_min), max(y0 + dy0, y_min), min(x1 + dx1, x_max), min(y1 + dy1, y_max))
    raise RuntimeError(f"floorplan: no room for {need} from {rect}")


def band(index, with_rams):
    # Slice rows between the block RAM rows on either side of a multiplier row,
    # and the RAM row below it for a unit that has block RAM.
    row = mult_rows[index]
    above = max([y for y in ram_rows if y < row], default=y_min - 1)
    below = min([y for y in ram_rows if y > row], default=y_max + 1)
    return above + 1, below if with_rams else below - 1


def region_rect(rule, need, built):
    kind = rule[0]
    if kind == "edge":
        _, side, ports = rule
        rows = pin_rows(ports)
        y0, y1 = max(min(rows), y_min), min(max(rows), y_max)
        if side == "left":
            return grow((x_min, y0, x_min, y1), need, [(0, 0, 1, 0)])
        return grow((x_max, y0, x_max, y1), need, [(-1, 0, 0, 0)])
    if kind == "floor":
        # Slice rows below the block RAM row under the last multiplier band.
        _, side, beside = rule
        y0 = min(y for y in ram_rows if y > mult_rows[-1]) + 1
        if side == "left":
            x = built[beside][2] + 1
            return grow((x, y0, x, y_max), need, [(0, 0, 1, 0)])
        x = built[beside][0] - 1
        return grow((x, y0, x, y_max), need, [(-1, 0, 0, 0)])
    if kind == "band":
        _, index, side, beside = rule
        y0, y1 = band(index, need["rams"] > 0)
        if side == "left":
            x = built[beside][2] + 1
            return grow((x, y0, x, y1), need, [(0, 0, 1, 0)])
        x = built[beside][0] - 1
        return grow((x, y0, x, y1), need, [(-1, 0, 0, 0)])
    if kind == "centre":
        x, y = (x_min + x_max) // 2, (y_min + y_max) // 2
        return grow((x, y, x, y), need, [(-1, 0, 1, 0), (0, -1, 0, 1)])
    if kind == "ram_row":
        # Two slice rows either side of one block RAM row.
        _, index, left, right = rule
        rect = (built[left][2] + 1, ram_rows[index] - 2, built[right][0] - 1, ram_rows[index] + 2)
        if not fits(rect, need):
            raise RuntimeError(f"floorplan: {rect} holds {capacity(rect)}, needs {need}")
        return rect
    raise RuntimeError(f"floorplan: unknown rule {rule}")


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def union_tiles(a, b):
    return sum(1 for x, y in slices
               if (a[0] <= x <= a[2] and a[1] <= y <= a[3]) or (b[0] <= x <= b[2] and b[1] <= y <= b[3]))


# OWNERS
# A cell belongs to the first region whose prefix starts its name. Cells that
# are placed as one macro go whole to the region most of them belong to,
# because the legaliser can neither split nor rip up a macro. The cells that
# the packer left without a hierarchical name follow their nets.
prefixes = [(tuple(members), name) for name, members, _ in PLAN]


def owner_of(text):
    for members, name in prefixes:
        if text.startswith(members):
            return name
    return None


def net_votes(cell):
    votes = []
    for port in ("A", "B", "C", "D", "F", "Q", "DI"):
        try:
            net = cell.ports[port].net
        except (KeyError, IndexError):
            continue
        if net is not None:
            votes.append(owner_of(net.name))
    return [vote for vote in votes if vote]


logic = [cell for cell in cell_names() if ctx.cells[cell].type in LOGIC_TYPES]
owner = {cell: owner_of(cell) for cell in logic}

chain_of = {}


def root(cell):
    while chain_of.get(cell, cell) != cell:
        chain_of[cell] = chain_of.get(chain_of[cell], chain_of[cell])
        cell = chain_of[cell]
    return cell


# The packer ties a carry chain through FCI, an LUT to the flip-flop on its DI
# and a RAM write port to its LUTs, and such a pair must share a region.
TIES = {"TRELLIS_COMB": ("FCI", "WAD0"), "TRELLIS_FF": ("DI",)}
for cell in logic:
    for port in TIES.get(ctx.cells[cell].type, ()):
        try:
            net = ctx.cells[cell].ports[port].net
        except KeyError:
            continue
        if net is not None and net.driver.cell is not None and net.driver.cell.name in owner:
            first, second = root(cell), root(net.driver.cell.name)
            if first != second:
                chain_of[first] = second

chains = {}
for cell in list(chain_of):
    chains.setdefault(root(cell), set()).add(cell)
for cell in list(chains):
    chains[cell].add(cell)
moved = 0
for members in chains.values():
    # Sorted, so that a tie goes the same way in every run.
    members = sorted(members)
    votes = collections.Counter(owner[cell] for cell in members if owner[cell])
    if not votes:
        for cell in members:
            votes.update(net_votes(ctx.cells[cell]))
    winner = votes.most_common(1)[0][0] if votes else None
    moved += sum(1 for cell in members if owner[cell] != winner)
    for cell in members:
        owner[cell] = winner
in_chain = {cell for members in chains.values() for cell in members}
for cell in logic:
    if owner[cell] is None and cell.startswith("$") and cell not in in_chain:
        votes = collections.Counter(net_votes(ctx.cells[cell]))
        if votes:
            owner[cell] = votes.most_common(1)[0][0]
            moved += 1
print(f"floorplan: {len(chains)} macros, {moved} cells assigned by macro or net")


# REGIONS
built, needs, summary = {}, {}, []
for name, _, rule in PLAN:
    members = [cell for cell in logic if owner[cell] == name]
    if not members:
        raise RuntimeError(f"floorplan: region {name} matches no cell")
    kinds = collections.Counter(ctx.cells[cell].type for cell in members)
    # A distributed RAM tile gives its third slice to the write port (RAMW).
    lookups = kinds["TRELLIS_COMB"] + 2 * kinds["TRELLIS_RAMW"]
    need = {"tiles": math.ceil(REGION_SLACK.get(name, SLACK) * max(lookups, kinds["TRELLIS_FF"]) / 8),
            "rams": kinds["DP16KD"], "mults": kinds["MULT18X18D"]}
    rect = region_rect(rule, need, built)
    # Two regions may share tiles as long as together they hold both units.
    for other, other_rect in built.items():
        if overlaps(rect, other_rect):
            shared = union_tiles(rect, other_rect)
            if shared < need["tiles"] + needs[other]:
                raise RuntimeError(f"floorplan: {name} {rect} and {other} {other_rect} hold {shared} tiles "
                                   f"for {need['tiles'] + needs[other]}")
            print(f"floorplan: {name} shares tiles with {other}")
    built[name] = rect
    needs[name] = need["tiles"]
    ctx.createRectangularRegion(name, *rect)
    for cell in members:
        ctx.constrainCellToRegion(cell, name)
    have = capacity(rect)
    print(f"floorplan: {name} X{rect[0]}-{rect[2]} Y{rect[1]}-{rect[3]}: {len(members)} cells, "
          f"{have['tiles']} tiles for {need['tiles']}, {have['rams']} DP16KD for {need['rams']}, "
          f"{have['mults']} MULT18X18D for {need['mults']}")
    summary.append({"name": name, "rect": list(rect), "cells": len(members), "need": need, "have": have})

if os.environ.get("PNR_FLOORPLAN_OUT"):
    json.dump(summary, open(os.environ["PNR_FLOORPLAN_OUT"], "w"), indent=1)
