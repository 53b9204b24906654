#!/usr/bin/env python3
import argparse
from pathlib import Path

import odb

SHIFT = 8.0
BANKS = ("u_bank0", "u_bank5")


def main():
    parser = argparse.ArgumentParser(
        description=f"A copy of a top database with {' and '.join(BANKS)} moved {SHIFT:g} um west, which widens "
        "the first channel of each row past the limit, for scripts/check_physical.py to reject.")
    parser.add_argument("top_odb", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.top_odb))
    block = db.getChip().getBlock()
    for name in BANKS:
        inst = block.findInst(name)
        status = inst.getPlacementStatus()
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x - int(SHIFT * block.getDbUnitsPerMicron()), y)
        inst.setPlacementStatus(status)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    odb.write_db(db, str(args.out))


if __name__ == "__main__":
    main()
