#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
SLVT_LIMIT = 28.0
UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 2.5        # points either side, as the floorplan check allows
CHANNEL_PLANNED = 6.0
CHANNEL_LIMIT = 12.0
BANK_MASTER = "esu_bank"
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")


class Report:
    """Items listed in signoff/pending under physical_ITEM (with * allowed) print as OPEN and do not fail the run."""

    def __init__(self, pending):
        self.pending = pending
        self.failed = 0
        self.used = set()
        self.lines = []
        self.items = []

    def key(self, name):
        return "physical_" + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")

    def say(self, text):
        print(text)
        self.lines.append(text)

    def item(self, name, ok, detail=""):
        key = self.key(name)
        rows = [row for row in self.pending if fnmatch.fnmatchcase(key, row)]
        listed = bool(rows)
        self.used.update(rows)
        verdict = "PASS" if ok else ("OPEN" if listed else "FAIL")
        self.say(f"{verdict} {name}{': ' + detail if detail else ''}")
        self.items.append({"name": name, "verdict": verdict, "detail": detail})
        self.failed += not ok and not listed

    def unused(self):
        for key in sorted(self.pending):
            if key.startswith("physical_") and key not in self.used:
                self.say(f"FAIL pending row {key}: nothing under it fails, so the row must go")
                self.failed += 1


def read_pending(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


# CELL COUNTS

def survey(block):
    """Standard cells by flavour (count and area) without taps, fill and decap, and the area that utilization counts."""
    flavours = {name: {"cells": 0, "area_um2": 0.0} for name in FLAVOURS.values()}
    other = {"cells": 0, "area_um2": 0.0}
    used, banks = 0.0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        name = master.getName()
        area = area_um2(block, master)
        if master.isBlock():
            used += area
            banks += name == BANK_MASTER
            continue
        if kind in ("CORE_SPACER", "CORE_ANTENNACELL") or name.startswith(("FILLER", "DECAP")):
            continue
        used += area
        if kind in PHYSICAL_ONLY or name.startswith("TAPCELL"):
            continue
        found = FLAVOUR.search(name)
        bucket = flavours[FLAVOURS[found.group(1)]] if found else other
        bucket["cells"] += 1
        bucket["area_um2"] += area
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return {"flavours": flavours, "unflavoured": other, "used_um2": used, "core_um2": core_area, "banks": banks}


def slvt_share(counts):
    cells = sum(bucket["cells"] for bucket in counts["flavours"].values()) + counts["unflavoured"]["cells"]
    area = sum(bucket["area_um2"] for bucket in counts["flavours"].values()) + counts["unflavoured"]["area_um2"]
    slvt = counts["flavours"]["SLVT"]
    return {"cells": cells, "slvt_cells": slvt["cells"],
            "cells_pct": 100 * slvt["cells"] / cells if cells else 0.0,
            "area_um2": area, "slvt_area_um2": slvt["area_um2"],
            "area_pct": 100 * slvt["area_um2"] / area if area else 0.0}


def check_slvt(report, name, share):
    report.item(f"{name} SLVT share", share["cells_pct"] <= SLVT_LIMIT,
                f"{share['slvt_cells']} of {share['cells']} cells, {share['cells_pct']:.1f}% (limit {SLVT_LIMIT:g}%), "
                f"{share['area_pct']:.1f}% of the cell area")


def flatten(top, bank, copies):
    flat = {"flavours": {}, "unflavoured": {}}
    for flavour in top["flavours"]:
        flat["flavours"][flavour] = {field: top["flavours"][flavour][field] + copies * bank["flavours"][flavour][field]
                                     for field in ("cells", "area_um2")}
    flat["unflavoured"] = {field: top["unflavoured"][field] + copies * bank["unflavoured"][field]
                           for field in ("cells", "area_um2")}
    return flat


# BANK COLUMNS

def channels(block):
    """Gaps between neighbouring bank columns, row by row, from the placed bank instances."""
    die = box_um(block, block.getDieArea())
    middle = (die[1] + die[3]) / 2
    rows = {"south": [], "north": []}
    for inst in block.getInsts():
        if inst.getMaster().getName() == BANK_MASTER:
            box = box_um(block, inst.getBBox())
            rows["south" if (box[1] + box[3]) / 2 < middle else "north"].append((box, inst.getName()))
    gaps = []
    for row, banks in rows.items():
        banks.sort()
        for (west, west_name), (east, east_name) in zip(banks, banks[1:]):
            gaps.append({"row": row, "between": [west_name, east_name], "width_um": round(east[0] - west[2], 3)})
    return gaps


def main():
    parser = argparse.ArgumentParser(
        description="SLVT share, partition utilization and bank channels of the final databases.")
    results = ROOT / "build" / "flow" / "{0}" / "results" / "asap7" / "{0}" / "base" / "6_final.odb"
    parser.add_argument("--bank-odb", type=Path, default=Path(str(results).format("esu_bank")))
    parser.add_argument("--top-odb", type=Path, default=Path(str(results).format("elorn_esu")))
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "physical.json")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    args = parser.parse_args()

    report = Report(read_pending(args.pending))
    figures = {}
    for level, path in (("esu_bank", args.bank_odb), ("elorn_esu", args.top_odb)):
        if not path.exists():
            report.item(f"{level} database", False, f"{path} does not exist")

    # BANK

    bank = None
    if args.bank_odb.exists():
        bank_db, block = read_block(args.bank_odb)
        bank = survey(block)
        share = slvt_share(bank)
        check_slvt(report, "esu_bank", share)
        utilization = 100 * bank["used_um2"] / bank["core_um2"]
        report.item("esu_bank utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                    f"{utilization:.1f}% of {bank['core_um2']:.0f} um2 core (cells, taps and SRAMs), "
                    f"target {UTILIZATION_TARGET:g}% +/- {UTILIZATION_TOLERANCE:g}")
        figures["esu_bank"] = {"database": str(args.bank_odb), "slvt": share, "flavours": bank["flavours"],
                               "utilization_pct": round(utilization, 2), "core_um2": round(bank["core_um2"], 1)}

    # TOP

    top = None
    if args.top_odb.exists():
        top_db, block = read_block(args.top_odb)
        top = survey(block)
        share = slvt_share(top)
        check_slvt(report, "elorn_esu", share)
        utilization = 100 * top["used_um2"] / top["core_um2"]
        report.say(f"INFO elorn_esu utilization: {utilization:.1f}% of {top['core_um2']:.0f} um2 core, "
                   "no target at the top")
        gaps = channels(block)
        for gap in gaps:
            report.item(f"channel {gap['between'][0]}-{gap['between'][1]}", gap["width_um"] <= CHANNEL_LIMIT,
                        f"{gap['width_um']:.2f} um in the {gap['row']} row, "
                        f"planned {CHANNEL_PLANNED:g}, limit {CHANNEL_LIMIT:g}")
        if not gaps:
            report.item("channels", False, f"no two {BANK_MASTER} instances side by side")
        figures["elorn_esu"] = {"database": str(args.top_odb), "slvt": share, "flavours": top["flavours"],
                                "utilization_pct": round(utilization, 2), "banks": top["banks"], "channels": gaps}

    # FLAT

    if bank and top:
        flat = slvt_share(flatten(top, bank, top["banks"]))
        check_slvt(report, "flat", flat)
        figures["flat"] = {"bank_copies": top["banks"], "slvt": flat}

    report.say("The SLVT limit counts cells, as the specification states it. Taps, fill and decap are left out "
               "of the count, and flat is the top's own cells plus one copy of the bank's for each bank instance.")
    report.unused()
    verdict = "FAIL" if report.failed else "PASS"
    report.say(f"check_physical: {verdict} ({report.failed} failed)")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps({"verdict": verdict, "items": report.items, "figures": figures}, indent=1) + "\n")
    args.out.with_suffix(".txt").write_text("\n".join(report.lines) + "\n")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
