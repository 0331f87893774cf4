#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_layer_gds.py : clean and bad GDS cases for layer_check
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow/checks"))

import layer_check    # noqa: E402

DBU_UM = 0.00025

# Layer numbers come from the platform map, as in the check itself.
NUMBERS = {name: number for number, name in layer_check.read_layer_map(
    layer_check.platform_file(layer_check.LAYER_MAP)).items()}
PIN_DATATYPE = 251


def um_box(x1, y1, x2, y2):
    return kdb.Box(*[round(value / DBU_UM) for value in (x1, y1, x2, y2)])


def layout(name):
    result = kdb.Layout()
    result.dbu = DBU_UM
    return result, result.create_cell(name)


def write_clean(path):
    result, top = layout("layer_clean")
    m7 = result.layer(NUMBERS["M7"], 0)
    top.shapes(m7).insert(um_box(0.064, 0, 0.096, 1.92))
    top.shapes(result.layer(NUMBERS["M7"], PIN_DATATYPE)).insert(um_box(0.128, 0, 0.16, 0.5))

    # A label on a reserved track is text, not metal, and must pass.
    top.shapes(m7).insert(kdb.Text("VDD", kdb.Trans(round(0.208 / DBU_UM), 0)))

    strap = result.create_cell("strap")
    strap.shapes(m7).insert(um_box(-0.016, 0, 0.016, 1.0))
    top.insert(kdb.CellInstArray(strap.cell_index(), kdb.Trans(round(0.272 / DBU_UM), round(0.5 / DBU_UM))))
    result.write(str(path))


def write_bad(path):
    result, top = layout("layer_bad")
    m7 = result.layer(NUMBERS["M7"], 0)
    top.shapes(m7).insert(um_box(0.064, 0, 0.096, 1.92))
    top.shapes(result.layer(NUMBERS["M7"], PIN_DATATYPE)).insert(um_box(0.192, 0, 0.224, 0.5))
    top.shapes(m7).insert(um_box(0.556, 1.0, 0.576, 1.2))
    top.shapes(result.layer(NUMBERS["M8"], 0)).insert(um_box(0, 1.5, 1.92, 1.532))
    top.shapes(result.layer(NUMBERS["V7"], 0)).insert(um_box(0.064, 1.5, 0.096, 1.532))

    strap = result.create_cell("strap")
    strap.shapes(m7).insert(um_box(-0.016, 0, 0.016, 1.0))
    top.insert(kdb.CellInstArray(strap.cell_index(), kdb.Trans(round(0.400 / DBU_UM), round(0.5 / DBU_UM))))
    result.write(str(path))


def main():
    parser = argparse.ArgumentParser(description="Write layer_clean.gds and layer_bad.gds.")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()
    folder = Path(args.out_dir)
    folder.mkdir(parents=True, exist_ok=True)
    write_clean(folder / "layer_clean.gds")
    write_bad(folder / "layer_bad.gds")
    print(f"make_layer_gds: wrote layer_clean.gds and layer_bad.gds in {folder}")


if __name__ == "__main__":
    main()
