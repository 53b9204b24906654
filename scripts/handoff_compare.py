#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from flat_timing import liberty_files
from handoff_views import ViewError, liberty, liberty_cell, liberty_pins, table_value

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "scripts" / "handoff_flat_ports.tcl"
TOP, BANK = "elorn_esu", "esu_bank"
CHECKS = {"setup_rising": ("input", "setup", "rise"), "setup_falling": ("input", "setup", "fall"),
          "hold_rising": ("input", "hold", "rise"), "hold_falling": ("input", "hold", "fall"),
          "rising_edge": ("output", "clock_to_output", "rise"), "falling_edge": ("output", "clock_to_output", "fall")}
TREE = ("min_clock_tree_path", "max_clock_tree_path")


class CompareError(Exception):
    pass


# MODEL

def output_loads(sdc):
    """The load of each output port in fF, from the written func SDC."""
    loads = {}
    for match in re.finditer(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", Path(sdc).read_text(), re.M):
        loads[match.group(2)] = float(match.group(1))
    if not loads:
        raise CompareError(f"{sdc} sets no output load")
    return loads


def model_arcs(path, loads, level):
    """{(kind, port, check, related pin, edge): ps}, the larger of the rise and fall values of each arc,
    with the clock tree paths and the combinational arcs apart."""
    cell = liberty_cell(liberty(path), level, path)
    arcs, trees, combinational = {}, [], []
    for name, pin in liberty_pins(cell).items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in TREE:
                values = {table.kind: table_value(table, 0.0) for table in timing.groups}
                trees.append(f"{name} {kind}: rise {values.get('cell_rise', 0):.1f}, fall {values.get('cell_fall', 0):.1f}")
                continue
            if kind not in CHECKS:
                combinational.append(f"{timing.attributes.get('related_pin', '?')} -> {name} ({kind})")
                continue
            group, check, edge = CHECKS[kind]
            tables = [table for table in timing.groups if table.kind in
                      ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not tables:
                raise CompareError(f"{path}: {name} {kind} has no table")
            value = max(table_value(table, loads.get(name, 0.0)) for table in tables)
            related = timing.attributes.get("related_pin", name)
            arcs[(group, name, check, related, edge)] = value
    return arcs, trees, combinational


# FLAT

# The top is timed with every bank instance in its netlist and SPEF; the bank alone, from its own
def flat_ports(handoff, corner, sdc, work, level):
    output = work / f"flat_ports_{level}_{corner}.tsv"
    output.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update(
        HANDOFF_LIBERTY=" ".join(str(path) for path in liberty_files(corner)),
        HANDOFF_NETLISTS=f"{handoff / BANK / BANK}.v" + (f" {handoff / TOP / TOP}.v" if level == TOP else ""),
        HANDOFF_DESIGN=level,
        HANDOFF_SPEF=str(handoff / level / f"{level}_{corner}.spef"),
        HANDOFF_PARTITION=BANK if level == TOP else "",
        HANDOFF_PARTITION_SPEF=str(handoff / BANK / f"{BANK}_{corner}.spef") if level == TOP else "",
        HANDOFF_SDC=str(sdc),
        HANDOFF_OUT=str(output))
    with open(work / f"flat_ports_{level}_{corner}.log", "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)], cwd=ROOT,
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode or not output.exists():
        raise CompareError(f"the flat session stopped (exit {result.returncode}, see {log.name})")
    arcs, endpoints = {}, {}
    for number, line in enumerate(output.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise CompareError(f"{output} line {number}: {line}")
        key = tuple(fields[:5])
        arcs[key] = float(fields[5])
        endpoints[key] = fields[6]
    if not arcs:
        raise CompareError(f"{output} has no arc")
    return arcs, endpoints


# REPORT

def report(level, corner, model, flat, endpoints, trees, combinational, sources):
    only_model = sorted(set(model) - set(flat))
    only_flat = sorted(set(flat) - set(model))
    both = sorted(set(model) & set(flat))
    lines = [f"{level} model against flat timing, {corner} corner", ""]
    lines += [f"{what}: {path}" for what, path in sources]
    lines += ["",
              "Both sides without derates, uncertainty or driving cells, clocks propagated from a source latency",
              "of 0. Setup and hold are the model's margins (data delay from the pin less the capture clock's",
              "latency, plus the check); clock-to-output is the latest arrival after the clock edge, the model's",
              "table taken at the load that the func SDC puts on the pin. Each figure is the larger of rise and",
              "fall. Difference is model less flat, in ps.", ""]

    summary = [f"{'check':<16} {'arcs':>5} {'min diff':>9} {'max diff':>9} {'mean diff':>9}  largest at"]
    for check in sorted({key[2] for key in both}):
        keys = [key for key in both if key[2] == check]
        differences = [model[key] - flat[key] for key in keys]
        worst = max(keys, key=lambda key: abs(model[key] - flat[key]))
        summary.append(f"{check:<16} {len(keys):>5} {min(differences):>9.1f} {max(differences):>9.1f} "
                       f"{sum(differences) / len(differences):>9.1f}  {worst[1]} ({worst[3]} {worst[4]})")
    lines += summary + [""]

    # An arc of the model only is a check that the SDC cuts in context (a hold from a clk-timed input
    # into tck, say), which the model cannot know. An arc of flat timing only is a check the model lost.
    for title, keys in (("Arcs in the model only", only_model), ("Arcs in flat timing only", only_flat)):
        if keys:
            lines.append(f"{title} ({len(keys)})")
            lines += [f"  {' '.join(key)}" for key in keys]
            lines.append("")
    lines.append("Clock tree paths of the model, not compared")
    lines += [f"  {tree}" for tree in trees]
    lines.append("")
    if combinational:
        lines.append(f"Combinational arcs in the model, not compared ({len(combinational)})")
        lines += [f"  {arc}" for arc in combinational]
        lines.append("")

    lines.append(f"{'port':<20} {'check':<20} {'clock':<6} {'edge':<5} {'model':>9} {'flat':>9} {'diff':>7}  flat endpoint")
    for key in sorted(both, key=lambda key: -abs(model[key] - flat[key])):
        _, port, check, related, edge = key
        lines.append(f"{port:<20} {check:<20} {related:<6} {edge:<5} {model[key]:>9.1f} {flat[key]:>9.1f} "
                     f"{model[key] - flat[key]:>7.1f}  {endpoints[key]}")
    return "\n".join(lines) + "\n", summary, only_model, only_flat


def main():
    parser = argparse.ArgumentParser(description="Set a level's timing model beside flat timing of its netlists "
                                                 "(the top's with every bank's, or the bank's alone).")
    parser.add_argument("handoff", type=Path, help="the hand-off folder")
    parser.add_argument("corner", choices=["slow", "typical", "fast"])
    parser.add_argument("--level", choices=[TOP, BANK], default=TOP)
    parser.add_argument("--sdc", type=Path, required=True, help="the level's SDC, read in its view mode")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    handoff = args.handoff.absolute()
    args.work.mkdir(parents=True, exist_ok=True)

    level = args.level
    model_path = handoff / level / f"{level}_{args.corner}.lib"
    try:
        missing = [path for path in (model_path, args.sdc, handoff / level / f"{level}_func.sdc") if not path.exists()]
        if missing:
            raise CompareError(f"missing {', '.join(str(path) for path in missing)}")
        model, trees, combinational = model_arcs(model_path, output_loads(handoff / level / f"{level}_func.sdc"), level)
        flat, endpoints = flat_ports(handoff, args.corner, args.sdc.absolute(), args.work.absolute(), level)
    except (OSError, ViewError, CompareError) as error:
        sys.exit(f"handoff_compare: {level} {args.corner}: {error}")

    if level == TOP:
        sources = [("model", model_path), ("netlists", f"{handoff / TOP / TOP}.v and {handoff / BANK / BANK}.v"),
                   ("parasitics", f"{TOP}_{args.corner}.spef, and {BANK}_{args.corner}.spef for each bank")]
    else:
        sources = [("model", model_path), ("netlist", f"{handoff / BANK / BANK}.v"),
                   ("parasitics", f"{BANK}_{args.corner}.spef")]
    sources.append(("constraints", f"{args.sdc} in the view mode"))
    text, summary, only_model, only_flat = report(level, args.corner, model, flat, endpoints, trees, combinational,
                                                  sources)
    args.out.write_text(text)
    print(f"{level} {args.corner}: model less flat, ps")
    print("\n".join(summary))
    print(f"{len(only_model)} arcs only in the model, {len(only_flat)} only in flat timing")
    if only_flat:
        sys.exit(f"handoff_compare: {level} {args.corner}: the model lacks {len(only_flat)} arcs of flat timing")


if __name__ == "__main__":
    main()
