#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def ps(value):
    return f"{int(value + 0.5)} ps"


def rows(record, clock):
    found = {}
    for result in record["results"]:
        figures = result.get("clocks", {}).get(clock)
        if figures and result["mode"] == "func":
            found[result["corner"]] = figures
    missing = [corner for corner in CORNERS if corner not in found]
    if missing:
        raise KeyError(f"no {clock} figures at {', '.join(missing)}")
    return [(CORNERS[corner], found[corner]) for corner in CORNERS]


def main():
    parser = argparse.ArgumentParser(description="The clock insertion table of the integration notes, "
                                                 "from the flat timing record.")
    parser.add_argument("record", type=Path, nargs="?", default=ROOT / "build" / "flat_timing" / "flat_timing.json")
    args = parser.parse_args()
    try:
        record = json.loads(args.record.read_text())
        if record.get("parasitics") == "none":
            raise KeyError("the record was timed without parasitics")
        table = rows(record, "clk")
    except (OSError, json.JSONDecodeError, KeyError) as error:
        sys.exit(f"handoff_clock_table: {args.record}: {error}")

    lines = [".. list-table::", "   :header-rows: 1", "", "   * - corner", "     - earliest register",
             "     - latest register", "     - skew", "     - top registers, mean", "     - bank registers, mean"]
    for corner, figures in table:
        levels = figures["levels"]
        banks = [value["mean_ps"] for name, value in levels.items() if name != "top"]
        lines += [f"   * - {corner}", f"     - {ps(figures['min_insertion_ps'])}", f"     - {ps(figures['max_insertion_ps'])}",
                  f"     - {ps(figures['skew_ps'])}", f"     - {ps(levels['top']['mean_ps'])}",
                  f"     - {ps(min(banks))[:-3]} to {ps(max(banks))}"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
