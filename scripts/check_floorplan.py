#!/usr/bin/env python3
import argparse
import fnmatch
import importlib.util
import re
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
BANK_UTILIZATION_TOLERANCE = 2.5   # points either side of the target
CHANNEL_LIMIT = 12.0
SCAN_HOP_LIMIT = 30.0
SCAN_BALANCE = 0.02
SCAN_CELLS = ("SDFH", "SDFL")
LOCKUP_CELLS = ("DLL", "DHL")
PASS_THROUGH = ("BUF", "INV", "HB")
UNPLACED = ("NONE", "UNPLACED")


class Report:
    """Items listed in signoff/pending under floorplan_LEVEL_ITEM print as OPEN and do not fail the run."""

    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed = 0
        self.used = set()

    def key(self, name):
        return f"floorplan_{self.level}_" + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")

    def item(self, name, ok, detail=""):
        key = self.key(name)
        rows = [row for row in self.pending if fnmatch.fnmatchcase(key, row)]
        listed = bool(rows)
        if listed and not ok:
            self.used.update(rows)
        verdict = "PASS" if ok else ("OPEN" if listed else "FAIL")
        print(f"{verdict} {name}{': ' + detail if detail else ''}")
        self.failed += not ok and not listed

    def unused(self):
        prefix = f"floorplan_{self.level}_"
        for key in sorted(self.pending):
            if key.startswith(prefix) and key not in self.used:
                print(f"FAIL pending row {key}: nothing under it fails, so the row must go")
                self.failed += 1


def read_pending(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def load_module(path):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# UTILIZATION

def check_utilization(report, block, floorplan, level):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    percent = 100 * used / core_area
    if level == "esu_bank":
        target = 100 * floorplan.UTILIZATION
        report.item("utilization", percent <= target + BANK_UTILIZATION_TOLERANCE,
                    f"{percent:.1f}% of {core_area:.0f} um2, outline drawn at {target:.0f}%")
    else:
        report.item("utilization", True, f"{percent:.1f}% of {core_area:.0f} um2, no target at the top")


# OUTLINE

def check_die(report, block, limits):
    die = box_um(block, block.getDieArea())
    area = (die[2] - die[0]) * (die[3] - die[1])
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not goals:
        report.item("die area", False, "the limits give no die_area_um2 goal")
        return
    low, high = goals[0].get("min", 0.0), goals[0].get("max", float("inf"))
    report.item("die area", low <= area <= high,
                f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um = {area:.0f} um2, goal {low:.0f} to {high:.0f}")


# PINS

def pin_side(block, box):
    die = box_um(block, block.getDieArea())
    touches = {"west": abs(box[0] - die[0]) < 0.05, "east": abs(box[2] - die[2]) < 0.05,
               "south": abs(box[1] - die[1]) < 0.05, "north": abs(box[3] - die[3]) < 0.05}
    sides = [side for side, hit in touches.items() if hit]
    return sides[0] if len(sides) == 1 else None


def check_pins(report, block, floorplan, level, top_layer):
    die = box_um(block, block.getDieArea())
    names = sorted(bterm.getName() for bterm in block.getBTerms())
    taken = set()
    tech = block.getDataBase().getTech()
    layer_order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    for patterns, side, span, _ in floorplan.PIN_RULES[level]:
        low, high = floorplan.pin_span(die, side, span)
        rule = [name for name in names if name not in taken
                and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split())]
        taken.update(rule)
        wrong = []
        for name in rule:
            bterm = block.findBTerm(name)
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins = bterm.getBPins()
            if not pins or pins[0].getPlacementStatus() in UNPLACED:
                wrong.append(f"{name} unplaced")
                continue
            shape = pins[0].getBoxes()[0]
            box = box_um(block, shape)
            where = pin_side(block, box)
            along = (box[0] + box[2]) / 2 if where in ("north", "south") else (box[1] + box[3]) / 2
            layer = shape.getTechLayer().getName()
            if where != side:
                wrong.append(f"{name} on the {where} edge")
            elif not low - 0.6 <= along <= high + 0.6:
                wrong.append(f"{name} at {along:.2f} um, outside {low:.2f}-{high:.2f}")
            elif layer_order.index(layer) > layer_order.index(top_layer):
                wrong.append(f"{name} on {layer}, above {top_layer}")
        detail = f"{len(rule)} ports" if not wrong else f"{len(wrong)} of {len(rule)} wrong, first {wrong[0]}"
        report.item(f"pins {patterns} {side} {span}", bool(rule) and not wrong, detail)


# MACROS

def macros_of(block, master):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                  key=lambda inst: inst.getName())


def check_keepout(report, block, macro, keepout):
    box = box_um(block, macro.getBBox())
    reach = (box[0] - keepout + 0.01, box[1] - keepout + 0.01, box[2] + keepout - 0.01, box[3] + keepout - 0.01)
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() in UNPLACED:
            continue
        cell = box_um(block, inst.getBBox())
        if cell[0] < reach[2] and cell[2] > reach[0] and cell[1] < reach[3] and cell[3] > reach[1]:
            intruders.append(inst.getName())
    report.item(f"keep-out {macro.getName()}", not intruders,
                f"{keepout} um clear" if not intruders else f"{len(intruders)} cells inside, first {intruders[0]}")


def check_bank_macros(report, block, floorplan):
    core = box_um(block, block.getCoreArea())
    srams = macros_of(block, floorplan.SRAM_MASTER)
    report.item("SRAM count", len(srams) == 2, f"{len(srams)} {floorplan.SRAM_MASTER}")
    corners = [("southwest", "MY", lambda box: abs(box[0] - core[0]) < 0.1),
               ("southeast", "R0", lambda box: abs(box[2] - core[2]) < 0.1)]
    for sram, (corner, orientation, at_corner) in zip(srams, corners):
        box = box_um(block, sram.getBBox())
        placed = at_corner(box) and abs(box[1] - core[1]) < 0.1
        report.item(f"SRAM {sram.getName()} place", placed and sram.getOrient() == orientation,
                    f"{sram.getOrient()} at ({box[0]:.2f}, {box[1]:.2f}), wanted {orientation} in the {corner} corner")
        check_keepout(report, block, sram, floorplan.SRAM_KEEPOUT)


def bank_index(name):
    found = re.search(r"(?:u_bank(\d)|g_bank\\?\[(\d)\\?\]\.u_bank)$", name)
    return int(found.group(1) or found.group(2)) if found else None


def check_top_macros(report, block, floorplan):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    report.item("die aspect", abs(width / height - 2.0) < 0.01, f"{width:.2f} x {height:.2f} um")
    banks = {inst.getName(): inst for inst in macros_of(block, floorplan.BANK_MASTER)}
    boxes = {}
    for index, (column, row) in floorplan.BANK_SLOTS.items():
        inst = next((inst for name, inst in banks.items() if bank_index(name) == index), None)
        if inst is None:
            report.item(f"bank {index} place", False, "no instance")
            continue
        box = box_um(block, inst.getBBox())
        boxes[index] = box
        orientation = "R0" if row == "south" else "R180"
        in_row = box[1] < die[1] + height / 2 if row == "south" else box[3] > die[1] + height / 2
        report.item(f"bank {index} place", inst.getOrient() == orientation and in_row,
                    f"{inst.getOrient()} at ({box[0]:.2f}, {box[1]:.2f}), wanted {orientation} in the {row} row")
    ring = [0, 1, 2, 3, 4, 5]
    for this, following in zip(ring, ring[1:] + ring[:1]):
        if this in boxes and following in boxes:
            a, b = boxes[this], boxes[following]
            gap_x = max(b[0] - a[2], a[0] - b[2], 0.0)
            same_column = gap_x == 0.0
            gap_y = max(b[1] - a[3], a[1] - b[3], 0.0)
            neighbours = (same_column and gap_x == 0.0) or (gap_y == 0.0 and gap_x <= CHANNEL_LIMIT)
            report.item(f"ring hop {this}->{following}", neighbours,
                        f"{gap_x:.2f} um across, {gap_y:.2f} um up")
            if gap_y == 0.0 and gap_x > 0.0:
                report.item(f"channel {this}-{following}", gap_x <= CHANNEL_LIMIT,
                            f"{gap_x:.2f} um, limit {CHANNEL_LIMIT}")


# ROUTING LAYERS

def check_layers(report, block, settings, limits, level):
    wanted = limits["routing"]["top_layer"]
    report.item("routing layer setting", settings.get("MAX_ROUTING_LAYER") == wanted,
                f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, the specification's {wanted}")
    tech = block.getDataBase().getTech()
    order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for box in net.getWire().getBoxes() if hasattr(net.getWire(), "getBoxes") else []:
            layer = box.getTechLayer()
            if layer is not None and order.index(layer.getName()) > order.index(wanted):
                high.add(net.getName())
    report.item("signal wires", not high, "none above " + wanted if not high else f"{len(high)} nets above {wanted}")
    supply = limits["routing"]["top_supply_layer"]
    if level == "esu_bank":
        layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() == "POWER"
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        report.item("supply pins", layers == {supply}, f"VDD pins on {', '.join(sorted(layers)) or 'nothing'}")


# SCAN

def follow(iterm_net, accept):
    """Sinks on a net, looking through buffers and inverters, that accept() takes."""
    found, queue, seen = [], [iterm_net], set()
    while queue:
        net = queue.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if accept(iterm):
                found.append(iterm)
            elif master.startswith(PASS_THROUGH):
                queue.extend(term.getNet() for term in iterm.getInst().getITerms() if term.isOutputSignal())
        found.extend(net.getBTerms())
    return found


def is_scan_input(iterm):
    master, pin = iterm.getInst().getMaster().getName(), iterm.getMTerm().getName()
    if iterm.getInst().getMaster().isBlock():
        return pin.startswith("scan_in")
    return (master.startswith(SCAN_CELLS) and pin == "SI") or (master.startswith(LOCKUP_CELLS) and pin == "D")


def trace_chain(block, start):
    cells, hops, net = [], [], start.getNet()
    previous = None
    while net is not None and len(cells) < 100000:
        sinks = [sink for sink in follow(net, is_scan_input) if isinstance(sink, odb.dbITerm)]
        ends = [sink for sink in follow(net, is_scan_input) if isinstance(sink, odb.dbBTerm)
                and sink.getName().startswith("scan_out")]
        if not sinks:
            return cells, hops, ends[0].getName() if ends else None
        inst = sinks[0].getInst()
        x, y = inst.getLocation()
        here = (microns(block, x), microns(block, y))
        if inst.getMaster().isBlock():
            # A partition's own chain is held by its own check; hops into and out of it are exempt,
            # since it ends on a lockup latch
            output = inst.findITerm(sinks[0].getMTerm().getName().replace("scan_in", "scan_out"))
            previous = (here, True)
            net = output.getNet() if output else None
            continue
        cells.append(inst)
        lockup = inst.getMaster().getName().startswith(LOCKUP_CELLS)
        if previous is not None and not (lockup or previous[1]):
            hops.append(abs(here[0] - previous[0][0]) + abs(here[1] - previous[0][1]))
        previous = (here, lockup)
        outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
        net = outputs[0].getNet() if outputs else None
    return cells, hops, None


def check_scan(report, block):
    starts = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
                    key=lambda bterm: bterm.getName())
    chains = {}
    for start in starts:
        cells, hops, end = trace_chain(block, start)
        if cells:
            chains[start.getName()] = (cells, hops, end)
    if not chains:
        report.item("scan chains", False, f"no chain is stitched yet ({len(starts)} scan inputs drive no scan flop)")
        return
    report.item("scan chains", len(chains) == len(starts), f"{len(chains)} of {len(starts)} scan inputs start a chain")
    lengths = {name: sum(not c.getMaster().getName().startswith(LOCKUP_CELLS) for c in cells)
               for name, (cells, _, _) in chains.items()}
    longest, shortest = max(lengths.values()), min(lengths.values())
    report.item("scan balance", (longest - shortest) <= SCAN_BALANCE * longest,
                f"{shortest} to {longest} flops")
    for name, (cells, hops, end) in chains.items():
        far = max(hops, default=0.0)
        report.item(f"scan {name}", end is not None and far <= SCAN_HOP_LIMIT,
                    f"{lengths[name]} flops to {end or 'no scan output'}, longest hop {far:.1f} um")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["esu_bank", "elorn_esu"])
    parser.add_argument("odb", type=Path)
    parser.add_argument("--floorplan", type=Path, default=ROOT / "flow" / "floorplan.py")
    parser.add_argument("--config", type=Path)
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    args = parser.parse_args()

    floorplan = load_module(args.floorplan)
    settings = read_settings(args.config or ROOT / "flow" / args.level / "config.mk")
    limits = tomllib.loads((ROOT / "signoff" / f"{args.level}.limits.toml").read_text())

    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock()

    report = Report(args.level, read_pending(args.pending))
    check_die(report, block, limits)
    check_utilization(report, block, floorplan, args.level)
    check_pins(report, block, floorplan, args.level, limits["routing"]["top_layer"])
    if args.level == "esu_bank":
        check_bank_macros(report, block, floorplan)
    else:
        check_top_macros(report, block, floorplan)
    check_layers(report, block, settings, limits, args.level)
    check_scan(report, block)
    report.unused()
    print(f"check_floorplan {args.level}: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
