# ----------------------------------------------------------------------------
# check_floorplan.py : placed database against the floorplan targets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import shlex
import sys
import traceback

import odb
import openroad

ASPECT_RATIO   = 1.25
UTILIZATION    = 46.0
UTIL_TOLERANCE = 1.0
TOP_LAYER      = "M7"
BOTTOM_LAYER   = "M2"
ABSENT_LAYERS  = ["V7", "M8", "V8", "M9", "V9", "Pad"]
BANK_MASTER    = "fakeram_256x64"
ACCUM_MASTER   = "fakeregfile_64x64"
CHANNEL_UM     = 20.0
MACRO_GAP_UM   = 14.0
FLUSH_UM       = 0.048
M7_ORIGIN_UM   = 0.016
M7_PITCH_UM    = 0.064
M7_PERIOD      = 3

PIN_EDGES = [
    ("west",  "M4", ["s_src_*", "s_rec0_*", "s_rec1_*", "clk", "rst_n"]),
    ("east",  "M4", ["m_ofs_*"]),
    ("north", "M5", ["HSEL", "HADDR*", "HTRANS*", "HWRITE", "HSIZE*", "HWDATA*", "HREADY",
                     "HRDATA*", "HREADYOUT", "HRESP", "HRESETn", "irq", "HCLK"]),
    ("south", "M5", ["test_mode", "scan_en", "scan_in*", "scan_out*"]),
]

failures = []
passes = []


def check(condition, label, detail):
    if condition:
        passes.append(f"{label}: {detail}")
    else:
        failures.append(f"{label}: {detail}")


def stop(message):
    print(f"check_floorplan: ERROR: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_vars(path):
    if not os.path.isfile(path):
        stop(f"cannot read flow settings {path}")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^export (\w+)=(.*)$", line.strip())
            if match:
                words = shlex.split(match.group(2))
                settings[match.group(1)] = " ".join(words)
    for name in ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
                 "TECH_LEF", "SC_LEF"):
        if name not in settings:
            stop(f"{path} has no {name}")
    return settings


def read_block(args, settings):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    if args.odb:
        if not os.path.isfile(args.odb):
            stop(f"cannot read database {args.odb}")
        design.readDb(args.odb)
    else:
        if not os.path.isfile(args.def_file):
            stop(f"cannot read DEF {args.def_file}")
        lefs = [settings["TECH_LEF"], *settings["SC_LEF"].split(), *settings.get("ADDITIONAL_LEFS", "").split()]
        for lef in lefs:
            if not os.path.isfile(lef):
                stop(f"cannot read LEF {lef}")
            tech.readLef(lef)
        design.readDef(args.def_file)
    # Keep the design alive, since the block belongs to it.
    read_block.design = (tech, design)
    block = design.getBlock()
    if block is None or len(block.getInsts()) == 0:
        stop("input holds no placed design")
    return block


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def um(block, value):
    return value / block.getDbUnitsPerMicron()


def check_outline(block):
    die = block.getDieArea()
    site = block.getRows()[0].getSite().getWidth()
    width, height = die.dx(), die.dy()
    error = abs(width - ASPECT_RATIO * height)
    check(error <= site, "outline",
          f"die {um(block, width):.3f} x {um(block, height):.3f} um, width off 1.25 x height by {um(block, error):.3f} um")


def check_utilization(block):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    percent = 100.0 * area / (core.dx() * core.dy())
    check(abs(percent - UTILIZATION) <= UTIL_TOLERANCE, "utilization",
          f"{percent:.2f}% of the core, target {UTILIZATION:.0f} +/- {UTIL_TOLERANCE:.0f}")


def macros_of(block, master_name):
    """Instances of a master and their indexes, in index order."""
    found = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == master_name:
            match = re.search(r"\[(\d+)\\?\]", inst.getName())
            found.append((int(match.group(1)) if match else -1, inst))
    found.sort(key=lambda entry: entry[0])
    return [inst for _, inst in found], [index for index, _ in found]


def check_macros(block):
    core = block.getCoreArea()
    flush = round(FLUSH_UM * block.getDbUnitsPerMicron())
    channel = round(CHANNEL_UM * block.getDbUnitsPerMicron())
    gap = round(MACRO_GAP_UM * block.getDbUnitsPerMicron())

    all_macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in all_macros:
        box = inst.getBBox()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        check(inside and inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"),
              "macro", f"{inst.getName()} inside the core and fixed ({inst.getPlacementStatus()})")

    banks, indexes = macros_of(block, BANK_MASTER)
    check(indexes == list(range(8)), "banks", f"{BANK_MASTER} indexes {indexes}")
    if indexes == list(range(8)):
        for row_name, row in (("north", banks[:4]), ("south", banks[4:])):
            boxes = [inst.getBBox() for inst in row]
            if row_name == "north":
                edge_ok = all(0 <= core.yMax() - box.yMax() < flush for box in boxes)
            else:
                edge_ok = all(0 <= box.yMin() - core.yMin() < flush for box in boxes)
            check(edge_ok, "banks", f"{row_name} row flush with the {row_name} core edge")
            check(boxes[3].xMax() == core.xMax(), "banks", f"{row_name} row flush with the east core edge")
            orients = [inst.getOrient() for inst in row]
            check(orients == ["MY", "R0", "MY", "R0"], "banks", f"{row_name} row orientations {orients}")
            spacing = [boxes[i + 1].xMin() - boxes[i].xMax() for i in range(3)]
            check(spacing == [channel, 0, channel], "banks",
                  f"{row_name} row gaps {[round(um(block, s), 3) for s in spacing]} um, expected channel, abutted, channel")

    accums, indexes = macros_of(block, ACCUM_MASTER)
    check(indexes == list(range(4)), "accumulators", f"{ACCUM_MASTER} indexes {indexes}")
    if indexes == list(range(4)):
        boxes = sorted((inst.getBBox() for inst in accums), key=lambda box: box.yMin())
        check(all(inst.getOrient() == "MY" for inst in accums), "accumulators", "orientation MY, pins east")
        check(len({box.xMin() for box in boxes}) == 1, "accumulators", "one column")
        gaps = [boxes[i + 1].yMin() - boxes[i].yMax() for i in range(3)]
        check(all(0 <= g < flush for g in gaps), "accumulators",
              f"stacked, gaps {[round(um(block, g), 3) for g in gaps]} um, each under {FLUSH_UM} um")
        bottom, top = boxes[0].yMin(), boxes[-1].yMax()
        middle = abs((bottom + top) - (core.yMin() + core.yMax())) // 2
        check(middle < flush, "accumulators", f"column centered on the core height, off by {um(block, middle):.3f} um")
        west = boxes[0].xMin() - core.xMin()
        check(west >= gap, "accumulators", f"{um(block, west):.2f} um from the west core edge")
        check(bottom - core.yMin() >= gap and core.yMax() - top >= gap, "accumulators",
              f"{um(block, bottom - core.yMin()):.2f} and {um(block, core.yMax() - top):.2f} um from the south and north core edges")
        third = core.xMin() + core.dx() // 3
        center = (boxes[0].xMin() + boxes[0].xMax()) // 2
        check(center <= third + flush, "accumulators",
              f"column center {um(block, center - core.xMin()):.2f} um from the west core edge, a third is {um(block, third - core.xMin()):.2f}")

    before = len(failures)
    for first in all_macros:
        for second in all_macros:
            if first.getName() >= second.getName():
                continue
            a, b = first.getBBox(), second.getBBox()
            dx = max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), 0)
            dy = max(b.yMin() - a.yMax(), a.yMin() - b.yMax(), 0)
            distance = max(dx, dy)
            same_column = first.getMaster() == second.getMaster()
            stacked = same_column and first.getMaster().getName() == ACCUM_MASTER and dx == 0 and dy < flush
            touching = (dx == 0 and dy == 0) or stacked
            if touching and not same_column:
                failures.append(f"macros: {first.getName()} and {second.getName()} overlap or touch")
            elif not touching and distance < gap:
                failures.append(f"macros: {first.getName()} and {second.getName()} are {um(block, distance):.2f} um apart")
    if len(all_macros) != 12:
        failures.append(f"macros: {len(all_macros)} macros, expected 12")
    if len(failures) == before:
        passes.append(f"macros: {len(all_macros)} apart by 14 um or more, or abutted in their column")


def check_macro_pins(block):
    """Every macro pin on a horizontal layer lies centered on one of its tracks."""
    tech = block.getTech()
    off_track = []
    count = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    layer = geometry.getTechLayer()
                    if layer is None or layer.getDirection() != "HORIZONTAL":
                        continue
                    grid = block.findTrackGrid(layer)
                    if grid is None:
                        stop(f"no track grid on {layer.getName()}")
                    tracks = grid.getGridY()
                    if len(tracks) < 2:
                        stop(f"track grid on {layer.getName()} has under two tracks")
                    corners = [odb.Point(geometry.xMin(), geometry.yMin()),
                               odb.Point(geometry.xMax(), geometry.yMax())]
                    for corner in corners:
                        inst.getTransform().apply(corner)
                    center = (corners[0].y() + corners[1].y()) // 2
                    count += 1
                    if (center - tracks[0]) % (tracks[1] - tracks[0]) != 0:
                        off_track.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(count > 0 and not off_track, "macro pins",
          f"{count - len(off_track)} of {count} horizontal macro pin shapes on track"
          + (f", off track: {', '.join(off_track[:6])}{' ...' if len(off_track) > 6 else ''}" if off_track else ""))


def check_pins(block):
    before = len(failures)
    die = block.getDieArea()
    tech = block.getTech()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rules = [rule for rule in PIN_EDGES if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule[2])]
        if len(rules) != 1:
            failures.append(f"pins: {name} matches {len(rules)} edge rules")
            continue
        edge, layer_name, _ = rules[0]
        bpins = bterm.getBPins()
        if len(bpins) != 1 or len(bpins[0].getBoxes()) != 1:
            failures.append(f"pins: {name} has {len(bpins)} pins")
            continue
        box = bpins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                   "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}[edge]
        if not on_edge or layer != layer_name:
            failures.append(f"pins: {name} on {layer}, expected the {edge} edge on {layer_name}")
            continue
        across = box.getDY() if edge in ("west", "east") else box.getDX()
        if across != tech.findLayer(layer_name).getWidth():
            failures.append(f"pins: {name} is {um(block, across):.3f} um wide along the {edge} edge, not one wire")
            continue
        grid = block.findTrackGrid(tech.findLayer(layer_name))
        if edge in ("west", "east"):
            center, tracks = (box.yMin() + box.yMax()) // 2, grid.getGridY()
        else:
            center, tracks = (box.xMin() + box.xMax()) // 2, grid.getGridX()
        if center not in tracks:
            failures.append(f"pins: {name} at {um(block, center):.3f} um is off the {layer_name} tracks")

    positions = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or not bterm.getBPins():
            continue
        boxes = bterm.getBPins()[0].getBoxes()
        if not boxes:
            continue
        box = boxes[0]
        positions[bterm.getName()] = (box.xMin() + box.yMin(), box)
    buses = {}
    for name in positions:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append((positions[name][0], int(match.group(2)), name))
    for base, bits in buses.items():
        bits.sort()
        order = [bit for _, bit, _ in bits]
        ordered = order == sorted(order) or order == sorted(order, reverse=True)
        low, high = bits[0][0], bits[-1][0]
        edge_of = {name: rule[0] for name in positions for rule in PIN_EDGES
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule[2])}
        intruders = [name for name, (place, _) in positions.items()
                     if low < place < high and not name.startswith(base + "[")
                     and edge_of.get(name) == edge_of.get(bits[0][2])]
        if not ordered:
            failures.append(f"pins: bus {base} out of bit order along its edge")
        if intruders:
            failures.append(f"pins: bus {base} split by {' '.join(intruders[:3])}")
    if len(failures) == before:
        passes.append(f"pins: {len(positions)} ports on their edges, layers and tracks, {len(buses)} buses in order")


def check_supply_pins(block):
    die = block.getDieArea()
    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        if bterm is None:
            failures.append(f"supply: no {net_name} port")
            continue
        edges = {"north": 0, "south": 0, "east": 0, "west": 0}
        seen = set()
        for bpin in bterm.getBPins():
            boxes = bpin.getBoxes()
            if len(boxes) != 1:
                failures.append(f"supply: a {net_name} pin has {len(boxes)} shapes")
            for box in boxes:
                key = (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if key in seen:
                    failures.append(f"supply: {net_name} pin {key} is doubled")
                seen.add(key)
                layer = box.getTechLayer().getName()
                if layer == "M7" and box.yMax() == die.yMax():
                    edges["north"] += 1
                elif layer == "M7" and box.yMin() == die.yMin():
                    edges["south"] += 1
                elif layer == "M6" and box.xMax() == die.xMax():
                    edges["east"] += 1
                elif layer == "M6" and box.xMin() == die.xMin():
                    edges["west"] += 1
                else:
                    failures.append(f"supply: {net_name} pin on {layer} away from its edges")
        check(all(edges.values()), "supply", f"{net_name} pins {edges}")


def check_layers(block, settings):
    tech = block.getTech()
    names = [layer.getName() for layer in tech.getLayers()]
    present = [name for name in ABSENT_LAYERS if name in names]
    check(not present, "layers", f"technology without {' '.join(ABSENT_LAYERS)} (found {present or 'none'})")
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    check(routing[-1] == TOP_LAYER, "layers", f"top routing layer {routing[-1]}")
    check(settings["MAX_ROUTING_LAYER"] == TOP_LAYER, "layers", f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}")
    check(settings["MIN_ROUTING_LAYER"] == BOTTOM_LAYER, "layers", f"MIN_ROUTING_LAYER {settings['MIN_ROUTING_LAYER']}")


def m7_shapes(block):
    """Every M7 shape of the block as (x1, x2, what)."""
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    if via is not None and TOP_LAYER in (via.getTopLayer().getName(), via.getBottomLayer().getName()):
                        shapes.append((sbox.xMin(), sbox.xMax(), f"{net.getName()} via"))
                elif sbox.getTechLayer().getName() == TOP_LAYER:
                    shapes.append((sbox.xMin(), sbox.xMax(), f"{net.getName()} strap"))
        wire = net.getWire()
        if wire is not None:
            iterator = odb.dbWireShapeItr()
            iterator.begin(wire)
            shape = odb.dbShape()
            while iterator.next(shape):
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layers = (via.getTopLayer().getName(), via.getBottomLayer().getName())
                    if TOP_LAYER in layers:
                        shapes.append((shape.xMin(), shape.xMax(), f"{net.getName()} via"))
                elif shape.getTechLayer().getName() == TOP_LAYER:
                    shapes.append((shape.xMin(), shape.xMax(), f"{net.getName()} wire"))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == TOP_LAYER:
                    shapes.append((box.xMin(), box.xMax(), f"{bterm.getName()} pin"))
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        for box in boxes:
            if box.getTechLayer() is not None and box.getTechLayer().getName() == TOP_LAYER:
                rect = box.getBox()
                transform.apply(rect)
                shapes.append((rect.xMin(), rect.xMax(), f"{inst.getName()} macro"))
    return shapes


def check_reservation(block):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    origin = round(M7_ORIGIN_UM * dbu)
    period = round(M7_PERIOD * M7_PITCH_UM * dbu)
    half = block.getTech().findLayer(TOP_LAYER).getWidth() // 2
    reserved = list(range(origin, die.xMax() - half + 1, period))

    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != TOP_LAYER:
            continue
        if box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            for x in reserved:
                if box.xMin() <= x - half and box.xMax() >= x + half:
                    covered.add(x)
    missing = [x for x in reserved if x not in covered]
    check(not missing, "reservation",
          f"{len(reserved) - len(missing)} of {len(reserved)} reserved M7 tracks obstructed over the full die height")

    hits = []
    shapes = m7_shapes(block)
    for x1, x2, what in shapes:
        first = max(0, (x1 - half - origin) // period)
        for index in range(first, first + 3):
            x = origin + index * period
            if x - half < x2 and x1 < x + half:
                hits.append(f"{what} over x = {um(block, x):.3f}")
    check(not hits, "reservation", f"no shape on a reserved M7 track ({len(shapes)} M7 shapes, {len(hits)} on reserved tracks{': ' + '; '.join(hits[:5]) if hits else ''})")


def check_keepouts(block, settings):
    dbu = block.getDbUnitsPerMicron()
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    intrusions = []
    for row in block.getRows():
        box = row.getBBox()
        for inst in macros:
            keepout = inst.getBBox()
            if (box.xMin() < keepout.xMax() + halo_x and keepout.xMin() - halo_x < box.xMax()
                    and box.yMin() < keepout.yMax() + halo_y and keepout.yMin() - halo_y < box.yMax()):
                intrusions.append(f"{row.getName()} in the halo of {inst.getName()}")
    check(not intrusions, "keepouts",
          f"no row within {settings['MACRO_ROWS_HALO_X']} x {settings['MACRO_ROWS_HALO_Y']} um of a macro"
          f"{' (' + '; '.join(intrusions[:3]) + ')' if intrusions else ''}")


SCAN_CHAINS    = 8
SCAN_DOMAINS   = ("clk", "hclk")
SCAN_MASTER    = re.compile(r"^SDFHx\d+_ASAP7_75t_")
SYNC_STAGE     = re.compile(r"stage[12]_q")


def read_chains(path):
    if not os.path.isfile(path):
        stop(f"cannot read scan chain report {path}")
    chains = {}
    flops = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 5:
                chains[int(words[1])] = (words[2], int(words[3]))
            elif words[0] == "flop" and len(words) == 4:
                flops.setdefault(int(words[1]), []).append(words[3])
            else:
                stop(f"{path}: unparsed line '{line.strip()}'")
    return chains, flops


def check_chains(block, path):
    chains, flops = read_chains(path)
    check(sorted(chains) == list(range(SCAN_CHAINS)), "chains", f"{SCAN_CHAINS} chains reported ({sorted(chains)})")
    for index, (domain, length) in sorted(chains.items()):
        members = flops.get(index, [])
        check(domain in SCAN_DOMAINS and length == len(members) and length > 0, "chains",
              f"chain {index} in {domain}, {length} flip-flops listed as {len(members)}")
        if members:
            check(not SYNC_STAGE.search(members[-1]), "chains", f"chain {index} ends on {members[-1]}, not a synchronizer stage")

    listed = [name.replace("\\", "") for members in flops.values() for name in members]
    scan_flops = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()
                  if SCAN_MASTER.match(inst.getMaster().getName())}
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                   and not SCAN_MASTER.match(inst.getMaster().getName())
                   and not inst.getMaster().getName().startswith("ICG")]
    check(not plain_flops, "chains", f"no flip-flop without scan ({len(plain_flops)} found{': ' + ', '.join(plain_flops[:3]) if plain_flops else ''})")
    check(len(listed) == len(set(listed)) and set(listed) == set(scan_flops), "chains",
          f"every one of the {len(scan_flops)} scan flip-flops on exactly one chain ({len(listed)} listed)")

    tied = []
    for name, inst in scan_flops.items():
        pin = inst.findITerm("SI")
        net = pin.getNet() if pin else None
        drivers = [term.getInst().getMaster().getName() for term in net.getITerms()
                   if term.isOutputSignal()] if net else []
        if net is None or any(master.startswith("TIE") for master in drivers):
            tied.append(name)
    check(not tied, "chains", f"no scan input left tied ({len(tied)} tied{': ' + ', '.join(tied[:3]) if tied else ''})")


def check_supply_connections(block):
    loose = []
    for inst in block.getInsts():
        for term in inst.getITerms():
            kind = term.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = term.getNet()
            if net is None or net.getSigType() != kind:
                loose.append(f"{inst.getName()}/{term.getMTerm().getName()}")
    check(not loose, "supply", f"every power and ground pin on a supply net of its kind ({len(loose)} loose"
          f"{': ' + ', '.join(loose[:3]) if loose else ''})")


def check_macro_overlap(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    overlaps = []
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a = macros[first].getBBox()
            b = macros[second].getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append(f"{macros[first].getName()} and {macros[second].getName()}")
    check(not overlaps, "macro", f"no two macros overlap{' (' + '; '.join(overlaps[:3]) + ')' if overlaps else ''}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the placed paq against its floorplan targets.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--vars", required=True, help="vars.sh written by the flow's 'make vars'")
    parser.add_argument("--chains", required=True, help="scan chain report written by scan_stitch.tcl")
    args = parser.parse_args()

    settings = read_vars(args.vars)
    block = read_block(args, settings)

    check_outline(block)
    check_utilization(block)
    check_macros(block)
    check_macro_pins(block)
    check_pins(block)
    check_supply_pins(block)
    check_layers(block, settings)
    check_reservation(block)
    check_keepouts(block, settings)
    check_macro_overlap(block)
    check_supply_connections(block)
    check_chains(block, args.chains)

    for line in passes:
        print(f"check_floorplan: ok    {line}")
    for line in failures:
        print(f"check_floorplan: FAIL  {line}")
    if failures:
        print(f"check_floorplan: {len(failures)} failed, {len(passes)} passed")
        sys.exit(1)
    print(f"check_floorplan: all {len(passes)} passed")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        traceback.print_exc()
        stop(f"{type(error).__name__}: {error}")
