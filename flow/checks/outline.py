# ----------------------------------------------------------------------------
# outline.py : die size and utilization of a database
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from odb_file import read_database  # noqa: E402


def read_block(path):
    database = read_database(path)
    block = database.getChip().getBlock()
    if not block.getInsts() or block.getDieArea().area() == 0:
        raise ValueError(f"{path} holds no placed design")
    # The database owns the block, so it is kept with it.
    return block, database


def main():
    parser = argparse.ArgumentParser(description="Report die, core and cell areas and check them against bounds.")
    parser.add_argument("odb_file", metavar="ODB")
    parser.add_argument("--die-width", type=float, help="expected die width in um")
    parser.add_argument("--die-height", type=float, help="expected die height in um")
    parser.add_argument("--tolerance", type=float, default=0.1, help="allowed die size error in um (0.1)")
    parser.add_argument("--max-util", type=float, help="largest utilization in percent")
    args = parser.parse_args()

    try:
        block, _ = read_block(args.odb_file)
    except ValueError as error:
        print(f"outline: ERROR: {error}")
        sys.exit(2)

    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    core_area = core.dx() * core.dy() / dbu ** 2
    if core_area == 0:
        print(f"outline: ERROR: {args.odb_file} has no rows, so no core area")
        sys.exit(2)

    # Fillers only take up what is left, so they stay out of the cell area.
    # The flow places decaps only as filler, so they are left out with them.
    std_area = macro_area = 0.0
    std_count = macro_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            macro_area += area
            macro_count += 1
        elif not master.getName().startswith(("FILLER", "DECAP")):
            std_area += area
            std_count += 1
    utilization = 100.0 * (std_area + macro_area) / core_area

    print(f"outline: {args.odb_file}")
    print(f"  {'die width':<15} {width:>10.3f} um")
    print(f"  {'die height':<15} {height:>10.3f} um")
    print(f"  {'die area':<15} {width * height:>10.2f} um2")
    print(f"  {'core area':<15} {core_area:>10.2f} um2")
    print(f"  {'std-cell area':<15} {std_area:>10.2f} um2  {std_count} cells")
    print(f"  {'macro area':<15} {macro_area:>10.2f} um2  {macro_count} macros")
    print(f"  {'utilization':<15} {utilization:>10.2f} %")

    # Bounds
    failures = []
    if args.die_width is not None and abs(width - args.die_width) > args.tolerance:
        failures.append(f"die width {width:.3f} um is not {args.die_width:.3f} +- {args.tolerance:g} um")
    if args.die_height is not None and abs(height - args.die_height) > args.tolerance:
        failures.append(f"die height {height:.3f} um is not {args.die_height:.3f} +- {args.tolerance:g} um")
    if args.max_util is not None and utilization > args.max_util:
        failures.append(f"utilization {utilization:.2f} % is above {args.max_util:g} %")

    for failure in failures:
        print(f"  FAIL  {failure}")
    if failures:
        print(f"outline: FAIL, {len(failures)} bounds not met")
        sys.exit(1)
    print("outline: PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"outline: ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
