#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_currents.py : supply current per pin edge from sign-off drop analysis
# -----------------------------------------------------------------------------
# A pin's current is the sum over the strap segments that meet the grid node
# nearest to its source point, since every such segment carries current away
# from the pin. The sum over all pins must match the current of the
# instances' power, else the script exits with 1.
#
#   pin_currents.py SOURCES_TOML IR_DIR
# -----------------------------------------------------------------------------

import csv
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.001


def fail(message):
    print(f"pin_currents: {message}", file=sys.stderr)
    sys.exit(1)


def edge_of(layer, x, y, die):
    if layer == "M7":
        return "south" if y < die[1] / 2 else "north"
    return "west" if x < die[0] / 2 else "east"


def read_segments(path):
    """Current of each segment, indexed by its end nodes."""
    nodes = defaultdict(list)
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if not header or header[-1].strip() != "Current":
                fail(f"{path}: no Current column")
            for number, row in enumerate(rows, 2):
                if len(row) != 7:
                    fail(f"{path}:{number}: {len(row)} fields")
                try:
                    ends = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
                    amps = abs(float(row[6]))
                except ValueError:
                    fail(f"{path}:{number}: unreadable line")
                for end in ends:
                    nodes[end].append(amps)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not nodes:
        fail(f"{path}: no segments")
    return nodes


def total_power(path):
    """Sum of the instance powers that the drop analysis was given, in W."""
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    watts = re.search(r"set ::so::watts \[list (.*?)\]\n", text)
    volts = re.search(r'set ::so::volts "([0-9.]+)"', text)
    if not watts or not volts:
        fail(f"{path}: no instance powers or no supply voltage")
    values = re.findall(r'"[^"]*" "([0-9.eE+-]+)"', watts.group(1))
    if not values:
        fail(f"{path}: empty instance power list")
    return sum(float(v) for v in values), float(volts.group(1))


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_currents.py SOURCES_TOML IR_DIR")
    try:
        sources = tomllib.loads(Path(sys.argv[1]).read_text())["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"{sys.argv[1]}: {error}")
    ir_dir = Path(sys.argv[2])

    # die extent from the outermost source points
    points = [(x, y) for pins in sources.values() for _, x, y in pins]
    die = (max(x for x, _ in points) + min(x for x, _ in points),
           max(y for _, y in points) + min(y for _, y in points))

    print(f"{'net':<5} {'edge':<6} {'layer':<6} {'pins':>6} {'mA':>9} {'largest pin mA':>15}  at (um)")
    for net, pins in sources.items():
        nodes = read_segments(ir_dir / f"{net}.current.csv")
        by_strap = defaultdict(list)
        for layer, x, y in nodes:
            by_strap[(layer, round(y if layer == "M6" else x, 4))].append((layer, x, y))

        edges = defaultdict(lambda: [0, 0.0, 0.0, None])
        for layer, x, y in pins:
            strap = by_strap.get((layer, round(y if layer == "M6" else x, 4)))
            if not strap:
                fail(f"{net}: no grid node on the strap of the pin at {layer} ({x}, {y})")
            node = min(strap, key=lambda n: abs(n[1] - x) + abs(n[2] - y))
            if abs(node[1] - x) + abs(node[2] - y) > 0.1:
                fail(f"{net}: nearest node {node} is over 0.1 um from the pin at ({x}, {y})")
            amps = sum(nodes[node])
            edge = edges[(edge_of(layer, x, y, die), layer)]
            edge[0] += 1
            edge[1] += amps
            if amps > edge[2]:
                edge[2], edge[3] = amps, (x, y)

        for (edge, layer), (count, amps, largest, at) in sorted(edges.items()):
            print(f"{net:<5} {edge:<6} {layer:<6} {count:>6} {1e3 * amps:>9.2f} {1e3 * largest:>15.4f}  ({at[0]:.3f}, {at[1]:.3f})")
        pins_amps = sum(e[1] for e in edges.values())
        watts, volts = total_power(ir_dir / f"{net}.tcl")
        print(f"{net:<5} {'all':<6} {'':<6} {sum(e[0] for e in edges.values()):>6} {1e3 * pins_amps:>9.2f}"
              f"   instances {1e3 * watts:.2f} mW at {volts} V = {1e3 * watts / volts:.2f} mA")
        if abs(pins_amps - watts / volts) > TOLERANCE * watts / volts:
            fail(f"{net}: pin currents sum to {1e3 * pins_amps:.2f} mA, the instances draw {1e3 * watts / volts:.2f} mA")


if __name__ == "__main__":
    main()
