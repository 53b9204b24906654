#!/usr/bin/env python3
"""Measured cell and macro areas of both levels, and the outline that 53% utilization gives."""
import argparse
import importlib.util
import json
import math
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
FILL = ("FILLER", "FILLERxp5", "DECAP")


def load_floorplan():
    spec = importlib.util.spec_from_file_location("floorplan", ROOT / "flow" / "floorplan.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def areas(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None:
        sys.exit(f"outline: cannot read {path}")
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron() ** 2
    cells = macros = fill = 0.0
    counts = {"cells": 0, "macros": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale
        if master.isBlock():
            macros += area
            counts["macros"] += 1
        elif master.getName().startswith(FILL):
            fill += area
        else:
            cells += area
            counts["cells"] += 1
    core = block.getCoreArea()
    die = block.getDieArea()
    um = block.getDbUnitsPerMicron()
    return {"cells_um2": round(cells, 1), "macros_um2": round(macros, 1), "cell_count": counts["cells"],
            "macro_count": counts["macros"], "core_um": [core.dx() / um, core.dy() / um],
            "die_um": [die.dx() / um, die.dy() / um],
            "utilization": round((cells + macros) / (core.dx() * core.dy() / scale), 4)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bank_odb", type=Path)
    parser.add_argument("top_odb", type=Path)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    plan = load_floorplan()
    bank = areas(args.bank_odb)
    top = areas(args.top_odb)

    # Bank: cells and SRAMs over the core at the plan's utilization, at the fixed core's aspect ratio
    core_area = (bank["cells_um2"] + bank["macros_um2"]) / plan.UTILIZATION
    aspect = plan.BANK_CORE[0] / plan.BANK_CORE[1]
    core_width = plan.snap(math.sqrt(core_area * aspect), plan.SITE_WIDTH)
    core_height = plan.snap(core_area / core_width, plan.ROW_HEIGHT)
    bank_die = (core_width + 2 * plan.BANK_MARGIN, core_height + 2 * plan.BANK_MARGIN)

    # Top: the floorplan generator's rule with that bank, twice as wide as tall
    height = plan.snap(2 * bank_die[1] + plan.SPINE_HEIGHT + 2 * plan.TOP_MARGIN, plan.ROW_HEIGHT)
    width = plan.snap(2 * height, plan.SITE_WIDTH)
    west = width - 2 * plan.TOP_MARGIN - 3 * bank_die[0] - 2 * plan.BANK_CHANNEL - plan.EAST_MARGIN
    if west < plan.WEST_COLUMN_MIN:
        width = plan.snap(width + plan.WEST_COLUMN_MIN - west, plan.SITE_WIDTH)
        height = plan.snap(width / 2, plan.ROW_HEIGHT)
        west = width - 2 * plan.TOP_MARGIN - 3 * bank_die[0] - 2 * plan.BANK_CHANNEL - plan.EAST_MARGIN
    top_free = (width - 2 * plan.TOP_MARGIN) * (height - 2 * plan.TOP_MARGIN) - 6 * bank_die[0] * bank_die[1]
    result = {"esu_bank": bank, "elorn_esu": top,
              "outline": {"bank_core_um": [round(core_width, 3), round(core_height, 3)],
                          "bank_die_um": [round(bank_die[0], 3), round(bank_die[1], 3)],
                          "top_die_um": [round(width, 3), round(height, 3)],
                          "top_west_column_um": round(west, 3),
                          "top_cell_utilization_outside_banks": round(top["cells_um2"] / top_free, 4)}}
    text = json.dumps(result, indent=1)
    print(text)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text + "\n")


if __name__ == "__main__":
    main()
