#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unit_sizes.py : cells, flip-flops and area of each unit
# -----------------------------------------------------------------------------
# Cells with a hierarchical name go to the unit of their prefix. A cell with a
# generated name goes to the unit of a hierarchical net that it drives, else
# to the unit that most of its loads belong to, so that glue logic follows
# the registers it feeds. A cell that drives only ports goes to the unit of
# its drivers.
#
#   unit_sizes.py NETLIST LIB_DIR LEF ...
# -----------------------------------------------------------------------------

import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = {
    "u_ingest": "ingest",
    "u_frame_queue": "frame queue",
    "u_moment": "moment",
    "u_similarity": "similarity",
    "u_map": "map",
    "u_solver": "solver",
    "u_summary": "summary",
    "u_host": "host",
    "u_host_core": "host",
    "u_reset_sync": "reset and top level",
}
TOP = "reset and top level"
ORDER = ["ingest", "frame queue", "moment", "similarity", "map", "solver", "summary", "host", TOP]


def fail(message):
    print(f"unit_sizes: {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty(lib_dir):
    """Area, output pins and sequential flag of every cell of the SS views."""
    cells = {}
    files = sorted(Path(lib_dir).glob("*_SS_*.lib*"))
    if not files:
        fail(f"{lib_dir}: no SS Liberty files")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            start = match.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            outputs = set(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output", body))
            cells[match.group(1)] = {
                "area": float(area.group(1)) if area else 0.0,
                "outputs": outputs,
                "sequential": bool(re.search(r"\n\s*(ff|latch)\s*\(", body)),
            }
    return cells


def read_macros(lefs):
    macros = {}
    for path in lefs:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        for match in re.finditer(r"^MACRO\s+(\w+)\s*$(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            outputs = set(pin.group(1) for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", match.group(2), re.S)
                          if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)))
            if size:
                macros[match.group(1)] = {"area": float(size.group(1)) * float(size.group(2)),
                                          "outputs": outputs, "sequential": False}
    if len(macros) < len(lefs):
        fail("a LEF file holds no macro")
    return macros


def unit_of(name):
    name = name.lstrip("\\")
    if "." not in name:
        return None
    return UNITS.get(name.split(".", 1)[0], TOP)


def read_netlist(path):
    """Instances with their cell type and the nets on each pin."""
    instances = []
    current = None
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in text.splitlines():
        if line.startswith("  (*") or not line.strip():
            continue
        head = re.match(r"^  (\w+) (\\\S+|\w+)\s*\($", line)
        if head:
            current = {"cell": head.group(1), "name": head.group(2), "pins": {}}
            instances.append(current)
            continue
        if current is not None:
            pin = re.match(r"^\s+\.(\w+)\((.*)\),?$", line)
            if pin:
                current["pins"][pin.group(1)] = pin.group(2).strip()
            elif line.strip() == ");":
                current = None
    if not instances:
        fail(f"{path}: no instances")
    return instances


def main():
    if len(sys.argv) < 4:
        fail("usage: unit_sizes.py NETLIST LIB_DIR LEF ...")
    library = read_liberty(sys.argv[2])
    library.update(read_macros(sys.argv[3:]))
    instances = read_netlist(sys.argv[1])

    # first pass: names
    drivers = {}
    loads = defaultdict(list)
    for index, instance in enumerate(instances):
        cell = library.get(instance["cell"])
        if cell is None:
            fail(f"no Liberty or LEF view of {instance['cell']}")
        instance["unit"] = unit_of(instance["name"])
        for pin, net in instance["pins"].items():
            if pin in cell["outputs"]:
                drivers[net] = index
                if instance["unit"] is None:
                    instance["unit"] = unit_of(net)
            else:
                loads[net].append(index)

    # then loads, repeated until nothing moves
    changed = True
    while changed:
        changed = False
        for index, instance in enumerate(instances):
            if instance["unit"] is not None:
                continue
            outputs = library[instance["cell"]]["outputs"]
            votes = Counter(instances[load]["unit"] for pin, net in instance["pins"].items()
                            if pin in outputs for load in loads[net] if instances[load]["unit"])
            if votes:
                instance["unit"] = votes.most_common(1)[0][0]
                changed = True

    # cells that drive only ports follow their drivers
    changed = True
    while changed:
        changed = False
        for instance in instances:
            if instance["unit"] is not None:
                continue
            outputs = library[instance["cell"]]["outputs"]
            votes = Counter(instances[drivers[net]]["unit"] for pin, net in instance["pins"].items()
                            if pin not in outputs and net in drivers and instances[drivers[net]]["unit"])
            if votes:
                instance["unit"] = votes.most_common(1)[0][0]
                changed = True

    table = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for instance in instances:
        cell = library[instance["cell"]]
        row = table[instance["unit"] or TOP]
        if instance["cell"] in ("fakeram_256x64", "fakeregfile_64x64"):
            row[3] += cell["area"]
            continue
        row[0] += 1
        row[1] += cell["sequential"]
        row[2] += cell["area"]

    print(f"{'unit':<20} {'cells':>8} {'flip-flops':>11} {'cell um2':>10} {'macro um2':>10}")
    for unit in ORDER:
        cells, flops, area, macro = table[unit]
        print(f"{unit:<20} {cells:>8,} {flops:>11,} {area:>10.1f} {macro:>10.1f}")
    total = [sum(row[i] for row in table.values()) for i in range(4)]
    print(f"{'total':<20} {total[0]:>8,} {total[1]:>11,} {total[2]:>10.1f} {total[3]:>10.1f}")


if __name__ == "__main__":
    main()
