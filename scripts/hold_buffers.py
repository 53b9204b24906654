#!/usr/bin/env python3
"""Count the hold buffers of a routed level by the path that they sit on."""

import argparse
import json
import sys
from pathlib import Path

import odb

PASS_THROUGH = ("BUF", "HB", "INV")


def is_hold_buffer(inst):
    return inst.getName().startswith("hold") and inst.getMaster().getName().startswith(PASS_THROUGH)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def forward_sinks(net):
    """Pins at the far end of a net, through buffers and inverters."""
    found, queue, seen = [], [net], set()
    while queue:
        net = queue.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        found.extend(("port", bterm.getName()) for bterm in net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(PASS_THROUGH):
                queue.append(output_net(inst))
            else:
                found.append((inst.getMaster().getName(), iterm.getMTerm().getName()))
    return found


def backward_source(net):
    """The driver at the near end of a net, through buffers and inverters."""
    for _ in range(200):
        if net is None:
            return "none"
        if net.getBTerms() and not any(iterm.isOutputSignal() for iterm in net.getITerms()):
            return "port"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return "none"
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith(PASS_THROUGH):
            return "cell"
        net = input_net(inst)
    return "none"


def classify(inst):
    sinks = forward_sinks(output_net(inst))
    if sinks and all(pin == "SI" or (master.startswith("DLL") and pin == "D") for master, pin in sinks):
        return "scan"
    if backward_source(input_net(inst)) == "port":
        return "input"
    return "internal"


def main():
    parser = argparse.ArgumentParser(description="Count hold buffers by class: input, scan and internal.")
    parser.add_argument("odb", type=Path)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    if not args.odb.exists():
        sys.exit(f"hold_buffers: no database {args.odb}")

    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock()
    counts = {"input": 0, "scan": 0, "internal": 0}
    area = {name: 0.0 for name in counts}
    dbu = block.getDbUnitsPerMicron()
    cells = 0
    for inst in block.getInsts():
        cells += 1
        if not is_hold_buffer(inst):
            continue
        kind = classify(inst)
        counts[kind] += 1
        master = inst.getMaster()
        area[kind] += master.getWidth() * master.getHeight() / dbu / dbu
    total = sum(counts.values())
    result = {"odb": str(args.odb), "block": block.getName(), "cells": cells, "hold_buffers": total,
              "by_class": counts, "area_um2": {name: round(value, 1) for name, value in area.items()}}
    print(f"hold_buffers {block.getName()}: {total} of {cells} cells; "
          + ", ".join(f"{name} {counts[name]} ({area[name]:.0f} um2)" for name in counts))
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(json.dumps(result, indent=1) + "\n")


if __name__ == "__main__":
    main()
