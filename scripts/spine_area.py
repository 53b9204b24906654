#!/usr/bin/env python3
"""Cell area of the top's west column and of the spine over each bank column, and where each column's aligners lie."""

import argparse
import importlib.util
import json
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent


def load_floorplan():
    spec = importlib.util.spec_from_file_location("floorplan", ROOT / "flow" / "floorplan.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    if not args.odb.exists():
        sys.exit(f"spine_area: no database {args.odb}")
    floorplan = load_floorplan()
    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == floorplan.BANK_MASTER),
                   key=lambda inst: inst.getName())
    if len(banks) != 6:
        sys.exit(f"spine_area: {len(banks)} banks in {args.odb}")
    boxes = {}
    for inst in banks:
        found = re.search(r"(\d)$", inst.getName())
        box = inst.getBBox()
        boxes[int(found.group(1))] = tuple(v / dbu for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    south = [boxes[column] for column in range(3)]
    spine_low, spine_high = south[0][3], boxes[5][1]
    core = block.getCoreArea()
    regions = {"west column": (core.xMin() / dbu, south[0][0])}
    for column in range(3):
        low = south[column][0] - floorplan.BANK_CHANNEL / 2
        high = south[column][2] + floorplan.BANK_CHANNEL / 2
        regions[f"spine, column {column}"] = (low, high)
    area = {name: 0.0 for name in regions}
    aligners = {column: {name: 0.0 for name in regions} for column in range(3)}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        x, y = (value / dbu for value in inst.getLocation())
        cell = master.getWidth() * master.getHeight() / dbu / dbu
        name = next((key for key, (low, high) in regions.items() if low <= x < high
                     and (key == "west column" or spine_low <= y < spine_high)), None)
        if name is None:
            continue
        area[name] += cell
        found = re.match(r"u_front_end/g_column\\?\[(\d)\\?\]\.u_align_column/", inst.getName())
        if found:
            aligners[int(found.group(1))][name] += cell
    result = {"odb": str(args.odb), "cell_area_um2": {k: round(v) for k, v in area.items()},
              "aligner_area_um2": {f"column {c}": {k: round(v) for k, v in table.items()} for c, table in aligners.items()}}
    for name, value in area.items():
        spread = ", ".join(f"column {c} aligners {aligners[c][name]:.0f}" for c in range(3))
        print(f"spine_area: {name}: {value:.0f} um2 ({spread})")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(json.dumps(result, indent=1) + "\n")


if __name__ == "__main__":
    main()
