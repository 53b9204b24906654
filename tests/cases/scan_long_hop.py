#!/usr/bin/env python3
import argparse
import os
from pathlib import Path

import odb

LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
PITCH = 5.0
LONG_HOP = 45.0
CHAINS = 4
FLOPS = 3


def port(block, layer, name, direction, x, y):
    net = odb.dbNet_create(block, name)
    bterm = odb.dbBTerm_create(net, name)
    bterm.setIoType(direction)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, x - 10, y, x + 10, y + 40)
    pin.setPlacementStatus("FIRM")
    return net


def cell(block, master, name, x, y):
    inst = odb.dbInst_create(block, master, name)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return inst


def main():
    parser = argparse.ArgumentParser(description="A small stitched level of four equal chains, one of which has "
                                     f"a {LONG_HOP:g} um hop between two flops, for scripts/scan_chains.py to reject.")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_lef(db, str(LEF / "asap7_tech_1x_201209.lef"))
    odb.read_lef(db, str(LEF / "asap7sc7p5t_28_L_1x_220121a.lef"))
    block = odb.dbBlock_create(odb.dbChip_create(db, db.getTech()), "esu_bank")
    units = block.getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(0, 0, int(120 * units), int(40 * units)))
    layer = db.getTech().findLayer("M4")
    flop = db.findMaster("SDFHx1_ASAP7_75t_L")
    latch = db.findMaster("DLLx1_ASAP7_75t_L")

    clock = port(block, layer, "clk", "INPUT", 0, 0)
    for chain in range(CHAINS):
        row = int((5 + 8 * chain) * units)
        net = port(block, layer, f"scan_in[{chain}]", "INPUT", int(units), 0)
        x = 2.0
        for index in range(FLOPS):
            inst = cell(block, flop, f"chain{chain}_flop{index}", int(x * units), row)
            inst.findITerm("CLK").connect(clock)
            inst.findITerm("SI").connect(net)
            net = odb.dbNet_create(block, f"chain{chain}_q{index}")
            inst.findITerm("QN").connect(net)
            x += LONG_HOP if chain == 2 and index == 0 else PITCH
        lockup = cell(block, latch, f"scan_lockup_chain{chain}", int(x * units), row)
        lockup.findITerm("CLK").connect(clock)
        lockup.findITerm("D").connect(net)
        lockup.findITerm("Q").connect(port(block, layer, f"scan_out[{chain}]", "OUTPUT", int(units), 0))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    odb.write_db(db, str(args.out))


if __name__ == "__main__":
    main()
