#!/usr/bin/env python3
import argparse
import csv
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db

from flat_timing import liberty_files
from handoff_sdc_reasons import EXCEPTIONS, ReasonError, key_of, needs_reason, objects_of, split_words
from handoff_views import (ViewError, lef_macro, liberty, liberty_cell, liberty_pins, sdc_commands, spef_header,
                           verilog_ports)

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("esu_bank", "elorn_esu")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "mbist", "shift", "capture")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CHAIN_COUNT = {"esu_bank": 4, "elorn_esu": 24}
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}

# The kit's own Liberty files warn about timing groups from output ports, which is no fault of a view
KIT_WARNING = re.compile(r"Warning:? ?1212\b|STA-1212")

# The kit's SRAM comes as LEF and Liberty only, so its cell in the GDS is empty and the chip's
# layout must supply it
NO_LAYOUT = {"fakeram_256x64"}


class Report:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def item(self, level, name, ok, detail):
        self.count += 1
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {level} {name}: {detail}")


def compare(found, wanted, what):
    missing, extra = sorted(set(wanted) - set(found)), sorted(set(found) - set(wanted))
    if not missing and not extra:
        return True, f"{len(found)} {what} match the netlist's ports"
    parts = []
    if missing:
        parts.append(f"missing {len(missing)} of the netlist's ports ({', '.join(missing[:5])})")
    if extra:
        parts.append(f"{len(extra)} not in the netlist ({', '.join(extra[:5])})")
    return False, "; ".join(parts)


# VIEWS

def check_netlists(report, level, folder):
    ports = verilog_ports(folder / f"{level}.v", level)
    report.item(level, "netlist", bool(ports), f"{len(ports)} port bits")
    powered = verilog_ports(folder / f"{level}_pg.v", level)
    supplies = {name: powered.pop(name) for name in SUPPLIES if name in powered}
    ok, detail = compare(powered, ports, "signal port bits")
    absent = [name for name in SUPPLIES if supplies.get(name) != "inout"]
    report.item(level, "netlist with supplies", ok and not absent,
                detail + (f"; no supply port {', '.join(absent)}, so the chip cannot connect it" if absent
                          else ", and supply ports VDD and VSS"))
    return ports


def check_lef(report, level, folder, ports):
    macro = lef_macro(folder / f"{level}.lef", level)
    pins = macro["pins"]
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    ok, detail = compare(signals, ports, "signal pins")
    turned = [name for name, pin in signals.items() if name in ports and pin["direction"] != DIRECTIONS[ports[name]]]
    bare = [name for name, pin in pins.items() if not pin["shapes"]]
    if turned:
        ok, detail = False, detail + f"; {len(turned)} with another direction ({', '.join(turned[:3])})"
    if bare:
        ok, detail = False, detail + f"; {len(bare)} without a shape ({', '.join(bare[:3])})"
    report.item(level, "LEF pins", ok, detail)
    supplies = [name for name, use in SUPPLIES.items() if pins.get(name, {}).get("use") == use and pins[name]["shapes"]]
    report.item(level, "LEF supply pins", len(supplies) == len(SUPPLIES),
                f"{', '.join(supplies) or 'none'} of {', '.join(SUPPLIES)} with shapes")
    report.item(level, "LEF obstructions", bool(macro["obstructions"]),
                f"{len(macro['obstructions'])} layers, size {macro['size'][0]:g} x {macro['size'][1]:g} um")
    return macro["size"]


def own_shapes(layout, cell):
    """Shapes drawn in the cell itself, by layer and datatype."""
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def check_gds(report, level, folder, size):
    layout = klayout.db.Layout()
    layout.read(str(folder / f"{level}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        report.item(level, "GDS", False, f"top cells {tops[:3]}, expected {level}")
        return
    top = layout.top_cell()
    box = top.dbbox()
    inside = box.left >= -0.001 and box.bottom >= -0.001 and box.right <= size[0] + 0.001 and box.top <= size[1] + 0.001
    used = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in used if cell.is_empty())
    unexpected = [name for name in empty if name not in NO_LAYOUT]
    report.item(level, "GDS", inside and not unexpected,
                f"{len(used)} cells under {level}, extent {box.width():.3f} x {box.height():.3f} um"
                + ("" if inside else f" outside the LEF size {size[0]:g} x {size[1]:g}")
                + (f"; {len(unexpected)} cells without shapes ({', '.join(unexpected[:3])})" if unexpected else "")
                + (f"; {', '.join(sorted(set(empty) & NO_LAYOUT))} empty, the kit has no layout for it"
                   if set(empty) & NO_LAYOUT else ""))

    # The top must carry the very bank that is handed off beside it, and not one of another run
    bank_path = folder.parent / "esu_bank" / "esu_bank.gds"
    if level == "elorn_esu" and bank_path.exists():
        bank = klayout.db.Layout()
        bank.read(str(bank_path))
        merged = layout.cell("esu_bank")
        wanted = own_shapes(bank, bank.top_cell())
        found = own_shapes(layout, merged) if merged else {}
        report.item(level, "bank in the top's GDS", found == wanted,
                    f"esu_bank draws {sum(found.values())} shapes of its own on {len(found)} layers, "
                    f"the bank's GDS {sum(wanted.values())} on {len(wanted)}")


def check_liberty(report, level, folder, corner, ports):
    path = folder / f"{level}_{corner}.lib"
    library = liberty(path)
    cell = liberty_cell(library, level, path)
    pins = liberty_pins(cell)

    # write_timing_model makes the level's supply terminals input pins; they must carry no arc
    supplies = [name for name in SUPPLIES if name in pins and not pins[name].find("timing")]
    for name in supplies:
        pins.pop(name)
    ok, detail = compare(pins, ports, "pins")
    if supplies:
        detail += f", and {' and '.join(supplies)} as input pins without arcs"
    turned = [name for name, pin in pins.items()
              if name in ports and pin.attributes.get("direction") != ports[name]]
    if turned:
        ok, detail = False, detail + f"; {len(turned)} with another direction ({', '.join(turned[:3])})"
    arcs = sum(len(pin.find("timing")) for pin in pins.values())
    named = library.args == [f"{level}_{corner}"]
    report.item(level, f"Liberty {corner}", ok and named and arcs > 0,
                f"{detail}, {arcs} arcs" + ("" if named else f"; library named {library.args}"))


def check_spef(report, level, folder, corner, ports):
    design, spef_ports, nets = spef_header(folder / f"{level}_{corner}.spef")
    strays = sorted(set(spef_ports) - set(ports) - set(SUPPLIES))
    ok = design == level and not strays and nets > 0
    report.item(level, f"SPEF {corner}", ok,
                f"design {design}, {len(spef_ports)} ports, {nets} nets"
                + (f"; ports not in the netlist ({', '.join(strays[:3])})" if strays else ""))


def check_sdc(report, level, folder, mode):
    text = (folder / f"{level}_{mode}.sdc").read_text()
    lines, commands = sdc_commands(text)
    problems, exceptions = [], 0
    for start, command in commands:
        stripped = command.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = split_words(stripped)
        if words[0] == "source" or any(word.startswith("/") for word in words):
            problems.append(f"line {start + 1} depends on a file: {stripped[:60]}")
        if words[0] in EXCEPTIONS and needs_reason(key_of(words[0], words[1:], objects_of)):
            exceptions += 1
            if start == 0 or not lines[start - 1].startswith("#"):
                problems.append(f"line {start + 1} has no reason above it: {stripped[:60]}")
    if f"current_design {level}" not in lines:
        problems.append(f"no current_design {level}")
    if not any(line.startswith("create_clock") for line in lines):
        problems.append("no clock")
    report.item(level, f"SDC {mode}", not problems,
                problems[0] if problems else f"{exceptions} exceptions with reasons, no file of this machine")


def check_scan(report, level, folder, ports):
    chains = json.loads((folder / f"{level}_scan_chains.json").read_text())
    with open(folder / f"{level}_scan_chains.csv") as handle:
        rows = list(csv.DictReader(handle))
    with open(folder / f"{level}_scan_summary.csv") as handle:
        summary = list(csv.DictReader(handle))
    elements = sum(len(chain["elements"]) for chain in chains["chains"])
    pins = {pin for chain in chains["chains"] for pin in (chain["scan_in"], chain["scan_out"])}
    problems = []
    if chains.get("level") != level or len(chains["chains"]) != CHAIN_COUNT[level]:
        problems.append(f"{len(chains['chains'])} chains of {chains.get('level')}")
    if len(rows) != elements or len(summary) != len(chains["chains"]):
        problems.append(f"the CSV files hold {len(rows)} elements and {len(summary)} chains")
    if pins - set(ports):
        problems.append(f"scan pins not in the netlist: {sorted(pins - set(ports))[:3]}")
    report.item(level, "scan chains", not problems,
                problems[0] if problems else f"{len(chains['chains'])} chains, {elements} elements")


# READ-BACK

def run_sta(script, log):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name], cwd=ROOT,
                            capture_output=True, text=True)
    Path(handle.name).unlink()
    output = result.stdout + result.stderr
    log.write_text(output)
    messages = [line for line in output.splitlines()
                if re.search(r"\b(Error|Warning|ERROR|WARNING)\b", line) and not KIT_WARNING.search(line)]
    if result.returncode and not messages:
        messages.append(f"sta exited with {result.returncode}")
    return messages


def read_back(report, level, folder, work):
    libraries = [str(path) for path in liberty_files("slow")]
    if level == "elorn_esu":
        libraries.append(str(folder.parent / "esu_bank" / "esu_bank_slow.lib"))
    header = "".join(f"read_liberty {{{path}}}\n" for path in libraries)
    header += f"read_verilog {{{folder / f'{level}.v'}}}\nlink_design {level}\n"

    models = "".join(f"read_liberty {{{folder / f'{level}_{corner}.lib'}}}\n" for corner in CORNERS)
    messages = run_sta(models, work / f"{level}_models.log")
    report.item(level, "Liberty read by sta", not messages, messages[0] if messages else "all corners")

    for mode in MODES:
        script = header
        if mode == MODES[0]:
            script += f"read_spef {{{folder / f'{level}_slow.spef'}}}\n"
        script += f"read_sdc {{{folder / f'{level}_{mode}.sdc'}}}\n"
        script += "report_checks -path_delay min_max -format end -group_path_count 1\n"
        messages = run_sta(script, work / f"{level}_{mode}.log")
        read = "netlist, slow SPEF and SDC" if mode == MODES[0] else "netlist and SDC"
        report.item(level, f"{mode} read by sta", not messages, messages[0] if messages else f"{read} without a message")


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views exist, read back and agree on ports.")
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--quick", action="store_true", help="leave out the read-back by sta")
    args = parser.parse_args()
    report = Report()
    work = args.handoff / "checks" / "readback"

    for level in args.levels:
        folder = args.handoff / level
        names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_pg.v", f"{level}_scan_chains.json",
                 f"{level}_scan_chains.csv", f"{level}_scan_summary.csv"]
        names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
        names += [f"{level}_{mode}.sdc" for mode in MODES]
        absent = [name for name in names if not (folder / name).is_file() or not (folder / name).stat().st_size]
        report.item(level, "files", not absent, f"{len(names) - len(absent)} of {len(names)}"
                    + (f", missing {', '.join(absent[:4])}" if absent else ""))
        if absent:
            continue
        try:
            ports = check_netlists(report, level, folder)
            size = check_lef(report, level, folder, ports)
            check_gds(report, level, folder, size)
            for corner in CORNERS:
                check_liberty(report, level, folder, corner, ports)
                check_spef(report, level, folder, corner, ports)
            for mode in MODES:
                check_sdc(report, level, folder, mode)
            check_scan(report, level, folder, ports)
            if not args.quick:
                work.mkdir(parents=True, exist_ok=True)
                read_back(report, level, folder, work)
        except (OSError, ValueError, KeyError, ViewError, ReasonError, RuntimeError) as error:
            report.item(level, "reading", False, str(error))

        print(f"\nSizes of {level}")
        for name in names:
            path = folder / name
            if path.exists():
                print(f"  {name:<32} {path.stat().st_size / 1e6:>9.2f} MB")
        print()

    verdict = "FAIL" if report.failed else "PASS"
    print(f"check_handoff: {verdict} ({report.failed} of {report.count} failed)")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
