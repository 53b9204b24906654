#!/usr/bin/env python3
"""Feed points of the top's supply for sign-off: one for each bump of the package's 50 um grid.

Bumps alternate VDD and VSS in both directions, and each feeds the nearest M9 strap of its own net
under it. Prints the [power] sources of signoff/elorn_esu.toml.
"""
import sys

import odb

BUMP_PITCH = 50.0
LAYER = "M9"


def main():
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        sys.exit(f"bump_sources: cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    straps = {"VDD": [], "VSS": []}
    for name in straps:
        net = block.findNet(name)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER:
                    straps[name].append([value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])
        if not straps[name]:
            sys.exit(f"bump_sources: {name} has no {LAYER} strap")

    points = {"VDD": [], "VSS": []}
    columns = int(die.dx() / scale // BUMP_PITCH)
    rows = int(die.dy() / scale // BUMP_PITCH)
    for column in range(columns):
        for row in range(rows):
            x = BUMP_PITCH / 2 + column * BUMP_PITCH
            y = BUMP_PITCH / 2 + row * BUMP_PITCH
            name = "VDD" if (column + row) % 2 == 0 else "VSS"
            strap = min(straps[name], key=lambda box: abs((box[0] + box[2]) / 2 - x))
            feed_x = round((strap[0] + strap[2]) / 2, 3)
            feed_y = round(min(max(y, strap[1] + 1.0), strap[3] - 1.0), 3)
            points[name].append(f'["{LAYER}", {feed_x}, {feed_y}]')
    for name, feeds in points.items():
        print(f"sources.{name} = [{', '.join(feeds)}]")


if __name__ == "__main__":
    main()
