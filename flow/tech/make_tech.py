#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_tech.py : seven-layer copy of the asap7 platform
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys

# The product has no M8 or M9. V9 goes with them because it only joins
# M9 to Pad.
REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
TOP_LAYER      = "M7"


def fail(message):
    sys.exit(f"make_tech: error: {message}")


def names_removed_layer(text):
    pattern = r"\b(" + "|".join(REMOVED_LAYERS) + r")\b"
    return re.search(pattern, text) is not None


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def split_lef(lines):
    """Cut the LEF into top-level statements: (kind, name, lines)."""
    statements = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", lines[index])
        if not match:
            statements.append((None, None, [lines[index]]))
            index += 1
            continue
        kind, name = match.groups()
        end = index + 1
        while end < len(lines) and not re.match(rf"^\s*END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            fail(f"no END for {kind} {name}")
        statements.append((kind, name, lines[index:end + 1]))
        index = end + 1
    return statements


def edit_tech_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)

    statements = split_lef(lines)
    layers = [name for kind, name, _ in statements if kind == "LAYER"]
    missing = [name for name in REMOVED_LAYERS if name not in layers]
    if missing:
        fail(f"{os.path.basename(path)} has no layer {' '.join(missing)}")

    routing = []
    kept = []
    dropped = []
    for kind, name, body in statements:
        text = "".join(body)
        if kind == "LAYER" and re.search(r"^\s*TYPE\s+ROUTING\s*;", text, re.M):
            routing.append(name)
        if kind == "LAYER" and name in REMOVED_LAYERS:
            dropped.append(f"LAYER {name}")
            continue
        if kind in ("VIA", "VIARULE"):
            via_layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M)
            if any(layer in REMOVED_LAYERS for layer in via_layers):
                dropped.append(f"{kind} {name}")
                continue
        kept.extend(body)

    for line in kept:
        if names_removed_layer(line.split("#")[0]):
            fail(f"removed layer still named in {os.path.basename(path)}: {line.strip()}")

    with open(path, "w") as handle:
        handle.writelines(kept)
    print(f"make_tech: {os.path.basename(path)}: dropped {', '.join(dropped)}")
    return routing


# ----------------------------------------------------------------------------
# Router, track and parasitic scripts
# ----------------------------------------------------------------------------

def drop_lines(path):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    kept = [line for line in lines if not names_removed_layer(line)]
    with open(path, "w") as handle:
        handle.writelines(kept)
    print(f"make_tech: {os.path.basename(path)}: dropped {len(lines) - len(kept)} lines")


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

def edit_rcx_rules(path, routing_layers):
    """Keep the tables of routing layers 1..top, named in tech LEF order."""
    top_number = routing_layers.index(TOP_LAYER) + 1
    if set(routing_layers[top_number:]) - set(REMOVED_LAYERS):
        fail("a kept routing layer lies above " + TOP_LAYER)

    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)

    count = [line for line in lines if line.startswith("LayerCount")]
    if len(count) != 1 or int(count[0].split()[1]) != len(routing_layers):
        fail(f"{os.path.basename(path)}: LayerCount does not match the {len(routing_layers)} routing layers")

    # Tables start at a 'Metal' line and run to the next one.
    header = []
    tables = []
    trailer = []
    for line in lines:
        if line.startswith("Metal "):
            tables.append([line])
        elif line.startswith("END DensityModel"):
            trailer.append(line)
        elif trailer:
            trailer.append(line)
        elif tables:
            tables[-1].append(line)
        else:
            header.append(line)
    if not tables or not trailer:
        fail(f"{os.path.basename(path)}: no tables or no END DensityModel")

    def parse(table):
        words = table[0].split()
        metal = int(words[1])
        others = [int(word) for word in words[2:] if word.isdigit()]
        return metal, words[2], others

    # The kit's top layer shows which empty tables a top layer keeps.
    old_top = len(routing_layers)
    top_kinds = {parse(t)[1] for t in tables if parse(t)[0] == old_top and len(t[0].split()) == 3}

    kept = []
    for position, table in enumerate(tables):
        metal, kind, others = parse(table)
        if metal > top_number or any(other > top_number for other in others):
            continue
        is_summary = len(table[0].split()) == 3
        if is_summary and metal == top_number:
            following = tables[position + 1:]
            live = [t for t in following
                    if parse(t)[0] == metal and parse(t)[1] == kind and len(t[0].split()) > 3
                    and all(other <= top_number for other in parse(t)[2])]
            if not live:
                if kind not in top_kinds:
                    continue
                table = [table[0], "WIDTH Table 0 entries: \n", "\n"]
        kept.append(table)

    header = [f"LayerCount {top_number}\n" if line.startswith("LayerCount") else line for line in header]
    with open(path, "w") as handle:
        handle.writelines(header)
        for table in kept:
            handle.writelines(table)
        handle.writelines(trailer)
    print(f"make_tech: {os.path.basename(path)}: LayerCount {top_number}, kept {len(kept)} of {len(tables)} tables")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the seven-layer asap7 platform copy.")
    parser.add_argument("--source", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    source = os.path.abspath(args.source)
    output = os.path.abspath(args.output)
    if not os.path.isfile(os.path.join(source, "config.mk")):
        fail(f"no platform at {source}")

    staging = output + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    shutil.copytree(source, staging)

    tech_lef = os.path.join(staging, "lef", "asap7_tech_1x_201209.lef")
    routing_layers = edit_tech_lef(tech_lef)
    drop_lines(os.path.join(staging, "openRoad", "make_tracks.tcl"))
    drop_lines(os.path.join(staging, "fastroute.tcl"))
    drop_lines(os.path.join(staging, "setRC.tcl"))
    edit_rcx_rules(os.path.join(staging, "rcx_patterns.rules"), routing_layers)

    for name in ("KLayout/asap7.lyt", "KLayout/asap7.lyp"):
        if not os.path.isfile(os.path.join(staging, name)):
            fail(f"platform has no {name}")

    # The copy keeps the kit's file times, so its config.mk is touched for
    # make to see the copy as new.
    os.utime(os.path.join(staging, "config.mk"))
    shutil.rmtree(output, ignore_errors=True)
    os.rename(staging, output)
    print(f"make_tech: platform written to {output}")


if __name__ == "__main__":
    main()
