#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_models.py : worst arcs of the timing models with and without the
#                     feedthrough wires
# -----------------------------------------------------------------------------
# Reads the Liberty models that make views writes, paq_<mode>_<corner>.lib and
# paq_<mode>_<corner>_nofeed.lib, and prints for each pair the worst
# clock-to-output delay (rising_edge arcs, cell_rise and cell_fall) and the
# largest setup and hold constraint of any input (setup_rising and
# hold_rising), each the largest entry of its tables over every slew and
# load index, in ps, with the change that the wires make. It reports; it
# judges nothing. It exits with 1 if a file is missing, has no time unit or
# has no arc of one of the three kinds, so that a changed model format is
# not read as an empty one.
#
#   compare_models.py VIEWS_DIR [MODE ...]
# -----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

KINDS = {
    "rising_edge": ("clock to output", ("cell_rise", "cell_fall")),
    "setup_rising": ("input setup", ("rise_constraint", "fall_constraint")),
    "hold_rising": ("input hold", ("rise_constraint", "fall_constraint")),
}
CORNERS = ("slow", "typical", "fast")


def worst_arcs(path):
    """Largest table entry of each arc kind in one Liberty file, in ps."""
    text = path.read_text()
    unit = re.search(r"time_unit\s*:\s*\"1(ps|ns)\"", text)
    if not unit:
        return {}
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    worst = {}
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        # The timing group ends where its braces balance.
        depth, end = 1, match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        group = text[match.end():end]
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", group)
        if not kind or kind.group(1) not in KINDS:
            continue
        for table in KINDS[kind.group(1)][1]:
            for block in re.finditer(table + r"\s*\([^)]*\)\s*\{(.*?)\}", group, re.S):
                values = re.search(r"values\s*\((.*?)\)\s*;", block.group(1), re.S)
                if not values:
                    continue
                numbers = [scale * float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", values.group(1))]
                if numbers:
                    worst[kind.group(1)] = max(worst.get(kind.group(1), -1e9), max(numbers))
    return worst


def main():
    if len(sys.argv) < 2:
        print("usage: compare_models.py VIEWS_DIR [MODE ...]", file=sys.stderr)
        return 2
    views = Path(sys.argv[1])
    modes = sys.argv[2:] or ["func", "shift"]
    failed = False
    print(f"{'model':<22}{'arc':<18}{'nofeed ps':>11}{'feed ps':>10}{'change':>9}")
    for mode in modes:
        for corner in CORNERS:
            name = f"paq_{mode}_{corner}"
            pair = [views / f"{name}_nofeed.lib", views / f"{name}.lib"]
            missing = [str(p) for p in pair if not p.is_file()]
            if missing:
                print(f"compare_models: missing {', '.join(missing)}", file=sys.stderr)
                failed = True
                continue
            nofeed, feed = (worst_arcs(p) for p in pair)
            for kind, (label, _) in KINDS.items():
                if kind not in nofeed or kind not in feed:
                    print(f"compare_models: no {kind} arc in {name}", file=sys.stderr)
                    failed = True
                    continue
                a, b = nofeed[kind], feed[kind]
                print(f"{name:<22}{label:<18}{a:>11.1f}{b:>10.1f}{b - a:>+9.1f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
