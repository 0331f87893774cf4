# ----------------------------------------------------------------------------
# odb_file.py : guarded read of an OpenDB database
# ----------------------------------------------------------------------------

from pathlib import Path


def read_database(path):
    """Return the database of PATH, or raise ValueError when it cannot be read."""
    try:
        import odb
    except ImportError:
        raise ValueError("no odb module, run under 'openroad -python'")
    if not Path(path).is_file():
        raise ValueError(f"cannot read {path}")
    # A damaged database aborts openroad itself, so the header is read first.
    with open(path, "rb") as handle:
        if handle.read(8) != b"EHTABDAN":
            raise ValueError(f"{path} is not an OpenDB database")

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    return database
