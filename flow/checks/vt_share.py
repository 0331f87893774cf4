#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py : SLVT share of the standard cells
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from odb_file import read_database  # noqa: E402

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Taps, fillers and decaps are left out, because their number follows the
# placement and filling rather than the logic that the share is meant for.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?)\s*\(", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "function", "task"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def masters_from_odb(path):
    try:
        database = read_database(path)
    except ValueError as error:
        raise CheckError(str(error))
    return Counter(inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts())


def masters_from_verilog(path, top):
    try:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    cells, children = {}, {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        masters = Counter()
        for statement in body.split(";")[1:]:
            found = INSTANCE.match(statement.strip())
            if found and found.group(1) not in KEYWORDS:
                masters[found.group(1)] += 1
        cells[name] = masters
    if not cells:
        raise CheckError(f"{path} holds no module")

    # Modules that are instantiated below another are flattened into it.
    for name, masters in cells.items():
        children[name] = {child: count for child, count in masters.items() if child in cells}
    used = {child for kids in children.values() for child in kids}
    tops = [name for name in cells if name not in used]
    if top is None:
        if len(tops) != 1:
            raise CheckError(f"{path} has top modules {', '.join(tops)}, choose one with --top")
        top = tops[0]
    if top not in cells:
        raise CheckError(f"{path} has no module {top}")

    def flatten(name):
        total = Counter({master: count for master, count in cells[name].items() if master not in cells})
        for child, count in children[name].items():
            for master, number in flatten(child).items():
                total[master] += count * number
        return total

    return flatten(top)


# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fail when SLVT cells exceed a share of the standard cells.")
    parser.add_argument("design", help="database (.odb, under openroad -python) or netlist (.v, .v.gz)")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share in percent (32)")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    args = parser.parse_args()

    try:
        if args.design.endswith(".odb"):
            kind, masters = "odb", masters_from_odb(args.design)
        else:
            kind, masters = "verilog", masters_from_verilog(args.design, args.top)
    except CheckError as error:
        print(f"vt_share: ERROR: {error}")
        sys.exit(2)

    counts = Counter({flavour: 0 for flavour in FLAVOURS})
    physical = other = 0
    for master, number in masters.items():
        flavour = SUFFIX.search(master)
        if flavour is None:
            other += number
        elif master.startswith(PHYSICAL):
            physical += number
        else:
            counts[flavour.group(1)] += number
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: ERROR: {args.design} holds no ASAP7 standard cells")
        sys.exit(2)

    print(f"vt_share: {kind} {args.design}")
    print(f"  {'flavour':<8} {'instances':>10} {'share':>8}")
    for flavour, name in FLAVOURS.items():
        print(f"  {name:<8} {counts[flavour]:>10} {100.0 * counts[flavour] / total:>7.1f}%")
    print(f"  {'total':<8} {total:>10}")
    print(f"  left out: {physical} taps, fillers and decaps, {other} other instances (macros)")

    share = 100.0 * counts["SL"] / total
    if share > args.max_slvt:
        print(f"vt_share: FAIL, SLVT {share:.1f}% is above {args.max_slvt:.1f}%")
        sys.exit(1)
    print(f"vt_share: PASS, SLVT {share:.1f}% is within {args.max_slvt:.1f}%")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"vt_share: ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
