#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
SIGNOFF_SDC = Path("/opt/signoff/sdc.tcl")
BANK_RESULTS = ROOT / "build/flow/esu_bank/results/asap7/esu_bank/base"
TOP_RESULTS = ROOT / "build/flow/elorn_esu/results/asap7/elorn_esu/base"

# LIMITS
# Insertion and skew of clk count flat over both levels (the specification, section Clocks)
INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0

# Sign-off holds an ASAP7 clock pin to 60 ps of slew at the typical corner, so the clock check
# always runs at typical as well
CLOCK_SLEW_LIMIT_PS = 60.0
SLEW_CORNER = "typical"

CORE_CLOCK = "clk"
CORNER_LIBRARIES = {"slow": "WC", "fast": "BC", "typical": "TC"}
MODES = ("func", "mbist", "shift", "capture")

EXIT_ERROR = 1
EXIT_MISS = 2


class ReportError(Exception):
    pass


# LIBRARIES
def make_value(text, name):
    text = text.replace("\\\n", " ")
    match = re.search(rf"^export\s+{name}\s*[:?]?=\s*(.*)$", text, re.M)
    if not match:
        raise ReportError(f"no {name} in the flow settings")
    return match.group(1).split()


def liberty_files(corner):
    # Each level lists its own threshold flavours, and the flat view needs all of them
    flavours = []
    for level in ("esu_bank", "elorn_esu"):
        config = (ROOT / "flow" / level / "config.mk").read_text()
        for flavour in make_value(config, "ASAP7_USE_VT"):
            if flavour not in flavours:
                flavours.append(flavour)

    platform_config = (PLATFORM / "config.mk").read_text()
    templates = make_value(platform_config, f"{CORNER_LIBRARIES[corner]}_NLDM_LIB_FILES_T")
    library = str(PLATFORM / "lib" / "NLDM")
    files = []
    for flavour in flavours:
        tag = flavour.removesuffix("VT")
        for template in templates:
            files.append(Path(template.replace("$(LIB_DIR)", library).replace("PLACEHOLDER", tag)))
    files.append(PLATFORM / "lib" / "NLDM" / "fakeram_256x64.lib")
    return files


# SESSIONS
def spef_path(template, corner):
    return Path(str(template).replace("{corner}", corner))


def session_name(mode, corner):
    return f"{mode}_{corner}"


def run_session(session, arguments, sta):
    mode, corner, timing, clocks = session
    name = session_name(mode, corner)
    output = arguments.out / name
    environment = dict(os.environ)
    environment.update(
        FLAT_MODE=mode,
        FLAT_CORNER=corner,
        FLAT_LIBERTY=" ".join(str(path) for path in liberty_files(corner)),
        FLAT_TOP_NETLIST=str(arguments.top_netlist),
        FLAT_BANK_NETLIST=str(arguments.bank_netlist),
        FLAT_TOP_SPEF="" if arguments.no_spef else str(spef_path(arguments.top_spef, corner)),
        FLAT_BANK_SPEF="" if arguments.no_spef else str(spef_path(arguments.bank_spef, corner)),
        FLAT_SDC=str(ROOT / "constraints" / "elorn_esu" / f"{mode}.sdc"),
        FLAT_REPORT=f"{output}.rpt",
        FLAT_OUTPUT=str(output),
        FLAT_PATHS=str(arguments.paths),
        FLAT_TIMING="1" if timing else "0",
        FLAT_CLOCKS="1" if clocks else "0",
    )
    for suffix in (".rpt", ".setup.rpt", ".hold.rpt", ".sinks"):
        Path(f"{output}{suffix}").unlink(missing_ok=True)

    script = ROOT / "scripts" / "flat_timing.tcl"
    with open(f"{output}.log", "w") as log:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(script)], cwd=ROOT,
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode


# REPORT PARSING
def sections(path):
    found = {}
    name = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("== "):
            name = line[3:].strip()
            found[name] = []
        elif name is not None:
            found[name].append(line)
    return {key: "\n".join(lines) for key, lines in found.items()}


def number(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise ReportError(f"no {what}")
    return float(match.group(1))


def parse_slack(text, side):
    return {
        "wns_ps": number(rf"^worst slack {side} (\S+)", text, f"worst {side} slack"),
        "tns_ps": number(rf"^tns {side} (\S+)", text, f"{side} TNS"),
        "violating_endpoints": int(number(r"^violating endpoints (\d+)", text, "violator count")),
    }


def parse_paths(path, count):
    text = Path(path).read_text()
    if "No paths found." in text:
        return []
    paths = []
    for block in re.split(r"^Startpoint: ", text, flags=re.M)[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            raise ReportError(f"a path in {path} has no endpoint, group or slack")
        paths.append({"startpoint": start, "endpoint": end.group(1), "group": group.group(1),
                      "slack_ps": float(slack.group(1))})
    if not paths:
        raise ReportError(f"no path in {path}")
    paths.sort(key=lambda item: item["slack_ps"])
    return paths[:count]


# OpenSTA counts the clock uncertainty into the skew between related registers, and the figure
# here leaves it out
def parse_pair_skew(text):
    skews = {}
    for block in re.split(r"^Clock ", text, flags=re.M)[1:]:
        clock = block.split()[0]
        for side in ("setup", "hold"):
            match = re.search(rf"^\s*(-?[\d.]+) {side} skew", block, re.M)
            if match:
                uncertainty = re.search(r"^\s*(-?[\d.]+) clock uncertainty", block, re.M)
                uncertainty = float(uncertainty.group(1)) if uncertainty else 0.0
                skews.setdefault(clock, {})[f"pair_{side}_skew_ps"] = round(float(match.group(1)) - uncertainty, 1)
    return skews


def sink_level(pin):
    head = pin.split("/", 1)[0]
    return head if re.fullmatch(r"u_bank\d", head) and "/" in pin else "top"


def parse_sinks(path, expected):
    clocks = {}
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if len(lines) != expected:
        raise ReportError(f"{path} lists {len(lines)} sinks, the report counts {expected}")
    for line in lines:
        fields = line.split()
        if len(fields) != 6:
            raise ReportError(f"bad sink line in {path}: {line}")
        pin, clock, transition = fields[:3]
        late, early, slew = (float(value) for value in fields[3:])
        clocks.setdefault(clock, []).append((pin, transition, late, early, slew))

    summary = {}
    for clock, sinks in clocks.items():
        first = min(sinks, key=lambda sink: sink[2])
        last = max(sinks, key=lambda sink: sink[2])
        slowest = max(sinks, key=lambda sink: sink[4])
        levels = {}
        for sink in sinks:
            levels.setdefault(sink_level(sink[0]), []).append(sink[2])
        summary[clock] = {
            "sinks": len(sinks),
            "min_insertion_ps": first[2],
            "min_insertion_pin": first[0],
            "max_insertion_ps": last[2],
            "max_insertion_pin": last[0],
            "skew_ps": round(last[2] - first[2], 1),
            "worst_slew_ps": slowest[4],
            "worst_slew_pin": slowest[0],
            "levels": {level: {"sinks": len(values), "min_ps": min(values), "max_ps": max(values),
                               "mean_ps": round(sum(values) / len(values), 1)}
                       for level, values in sorted(levels.items())},
        }
    return summary


def parse_session(session, arguments):
    mode, corner, timing, clocks = session
    output = arguments.out / session_name(mode, corner)
    report_path = Path(f"{output}.rpt")
    if not report_path.exists():
        raise ReportError(f"{report_path} was not written")
    found = sections(report_path)
    if "error" in found:
        raise ReportError(found["error"].strip())
    if "end" not in found:
        log = Path(f"{output}.log").read_text().splitlines()
        failures = [line for line in log if line.startswith("Error")]
        raise ReportError(f"the session stopped: {failures[-1] if failures else 'no error line in the log'}")
    required = ["session", "netlist", "parasitics", "end"]
    required += ["setup", "hold"] if timing else []
    required += ["clocks"] if clocks else []
    for name in required:
        if name not in found:
            raise ReportError(f"{report_path} has no {name} section")

    result = {"mode": mode, "corner": corner}
    if arguments.no_spef:
        if found["parasitics"].strip() != "none":
            raise ReportError("parasitics were read without a SPEF")
    else:
        unannotated = int(number(r"Found (\d+) unannotated drivers", found["parasitics"], "annotation count"))
        partial = int(number(r"Found (\d+) partially unannotated drivers", found["parasitics"],
                             "partial annotation count"))
        loaded = int(number(r"^loaded unannotated drivers (\d+)", found["parasitics"], "loaded driver count"))
        result["unannotated_drivers"] = unannotated
        result["partially_annotated_drivers"] = partial
        if loaded or partial:
            raise ReportError(f"{loaded} drivers with loads have no parasitics and {partial} have them in part")

    if timing:
        result["setup"] = parse_slack(found["setup"], "max")
        result["hold"] = parse_slack(found["hold"], "min")
        result["setup"]["paths"] = parse_paths(f"{output}.setup.rpt", arguments.paths)
        result["hold"]["paths"] = parse_paths(f"{output}.hold.rpt", arguments.paths)

    if clocks:
        count = int(number(r"^sinks (\d+)", found["clocks"], "sink count"))
        result["clocks"] = parse_sinks(f"{output}.sinks", count)
        if CORE_CLOCK not in result["clocks"]:
            raise ReportError(f"{CORE_CLOCK} reaches no register")
        for clock, skews in parse_pair_skew(found["clocks"]).items():
            if clock in result["clocks"]:
                result["clocks"][clock].update(skews)
        if "pair_setup_skew_ps" not in result["clocks"][CORE_CLOCK]:
            raise ReportError(f"no skew between related registers of {CORE_CLOCK}")
    return result


# TARGETS
def misses(results):
    found = []
    for result in results:
        where = f"{result['mode']} {result['corner']}"
        for side in ("setup", "hold"):
            if side in result and result[side]["wns_ps"] < 0:
                found.append(f"{where}: {side} WNS {result[side]['wns_ps']} ps over "
                             f"{result[side]['violating_endpoints']} endpoints")
        for clock, figures in result.get("clocks", {}).items():
            if clock == CORE_CLOCK and figures["max_insertion_ps"] > INSERTION_LIMIT_PS:
                found.append(f"{where}: {clock} insertion {figures['max_insertion_ps']} ps at "
                             f"{figures['max_insertion_pin']}, limit {INSERTION_LIMIT_PS:.0f} ps")
            if clock == CORE_CLOCK and figures["skew_ps"] > SKEW_LIMIT_PS:
                found.append(f"{where}: {clock} skew {figures['skew_ps']} ps, limit {SKEW_LIMIT_PS:.0f} ps")
            if result["corner"] == SLEW_CORNER and figures["worst_slew_ps"] > CLOCK_SLEW_LIMIT_PS:
                found.append(f"{where}: {clock} slew {figures['worst_slew_ps']} ps at "
                             f"{figures['worst_slew_pin']}, limit {CLOCK_SLEW_LIMIT_PS:.0f} ps")
    return found


# SUMMARY
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def summary(record):
    lines = []
    if record["parasitics"] == "none":
        lines += ["NO PARASITICS: wires are ideal and no figure below counts", ""]

    timed = [result for result in record["results"] if "setup" in result]
    if timed:
        lines.append("Slack (ps)")
        lines += table(["mode", "corner", "setup WNS", "setup TNS", "setup fails", "hold WNS", "hold TNS",
                        "hold fails"],
                       [[result["mode"], result["corner"], result["setup"]["wns_ps"], result["setup"]["tns_ps"],
                         result["setup"]["violating_endpoints"], result["hold"]["wns_ps"], result["hold"]["tns_ps"],
                         result["hold"]["violating_endpoints"]] for result in timed])
        lines.append("")

    rows = []
    for result in record["results"]:
        for clock, figures in result.get("clocks", {}).items():
            rows.append([clock, result["corner"], figures["sinks"], figures["min_insertion_ps"],
                         figures["max_insertion_ps"], figures["skew_ps"], figures.get("pair_setup_skew_ps", "-"),
                         figures.get("pair_hold_skew_ps", "-"), figures["worst_slew_ps"], figures["worst_slew_pin"]])
    if rows:
        lines.append(f"Clocks in func mode (ps): insertion at most {INSERTION_LIMIT_PS:.0f} and skew at most "
                     f"{SKEW_LIMIT_PS:.0f} for {CORE_CLOCK}, slew at most {CLOCK_SLEW_LIMIT_PS:.0f} at {SLEW_CORNER}")
        lines += table(["clock", "corner", "sinks", "min ins", "max ins", "skew", "pair setup", "pair hold",
                        "worst slew", "at pin"], sorted(rows, key=lambda row: row[0]))
        lines.append("")

        rows = []
        for result in record["results"]:
            for level, figures in result.get("clocks", {}).get(CORE_CLOCK, {}).get("levels", {}).items():
                rows.append([level, result["corner"], figures["sinks"], figures["min_ps"], figures["max_ps"],
                             figures["mean_ps"]])
        lines.append(f"Insertion of {CORE_CLOCK} by level (ps)")
        lines += table(["level", "corner", "sinks", "min", "max", "mean"], sorted(rows, key=lambda row: row[0]))
        lines.append("")

    for result in timed:
        for side in ("setup", "hold"):
            lines.append(f"Worst {side} paths, {result['mode']} {result['corner']}")
            for path in result[side]["paths"]:
                lines.append(f"  {path['slack_ps']:>9}  {path['startpoint']} -> {path['endpoint']}")
            lines.append("")

    for title, key in (("Errors", "errors"), ("Misses", "misses")):
        if record[key]:
            lines.append(title)
            lines += [f"  {item}" for item in record[key]]
            lines.append("")
    lines.append(f"Result: {record['result']}")
    if record["parasitics"] == "none" and record["result"] != "NO PARASITICS":
        lines.append("NO PARASITICS")
    return "\n".join(lines) + "\n"


# INPUTS
def input_errors(arguments):
    errors = []
    needed = [("top netlist", arguments.top_netlist), ("bank netlist", arguments.bank_netlist),
              ("sign-off SDC procedures", SIGNOFF_SDC)]
    needed += [(f"{mode} SDC", ROOT / "constraints" / "elorn_esu" / f"{mode}.sdc") for mode in arguments.modes]
    for corner in sorted(set(arguments.corners) | {SLEW_CORNER}):
        if not arguments.no_spef:
            needed += [("top SPEF", spef_path(arguments.top_spef, corner)),
                       ("bank SPEF", spef_path(arguments.bank_spef, corner))]
        try:
            needed += [(f"{corner} Liberty", path) for path in liberty_files(corner)]
        except (OSError, ReportError) as error:
            errors.append(str(error))
    checked = set()
    for what, path in needed:
        if path not in checked and not os.access(path, os.R_OK):
            errors.append(f"{what} {path} is missing or unreadable")
        checked.add(path)
    if "func" not in arguments.modes:
        errors.append("the clock analysis runs in func mode, which is not among the modes")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Flat timing and clock analysis of elorn_esu with its six banks")
    parser.add_argument("--top-netlist", type=Path, default=TOP_RESULTS / "6_final.v")
    parser.add_argument("--bank-netlist", type=Path, default=BANK_RESULTS / "6_final.v")
    parser.add_argument("--top-spef", type=Path, default=TOP_RESULTS / "6_final.spef",
                        help="{corner} in the path stands for slow, fast or typical")
    parser.add_argument("--bank-spef", type=Path, default=BANK_RESULTS / "6_final.spef",
                        help="{corner} in the path stands for slow, fast or typical")
    parser.add_argument("--no-spef", action="store_true",
                        help="time with ideal wires, for placed netlists only; the run always fails")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNER_LIBRARIES), default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--out", type=Path, default=ROOT / "build/flat_timing")
    parser.add_argument("--paths", type=int, default=5, help="worst paths kept for each mode, corner and check")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, about 4 GB each")
    arguments = parser.parse_args()
    for name in ("top_netlist", "bank_netlist", "top_spef", "bank_spef", "out"):
        setattr(arguments, name, getattr(arguments, name).absolute())

    record = {
        "top_netlist": str(arguments.top_netlist),
        "bank_netlist": str(arguments.bank_netlist),
        "parasitics": "none" if arguments.no_spef else {"top": str(arguments.top_spef),
                                                        "bank": str(arguments.bank_spef)},
        "results": [],
        "errors": [],
        "misses": [],
    }
    arguments.out.mkdir(parents=True, exist_ok=True)

    sta = shutil.which("sta")
    record["errors"] = input_errors(arguments)
    if sta is None:
        record["errors"].append("no sta on PATH")

    if not record["errors"]:
        sessions = [(mode, corner, True, mode == "func") for mode in arguments.modes for corner in arguments.corners]
        if SLEW_CORNER not in arguments.corners:
            sessions.append(("func", SLEW_CORNER, False, True))
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            codes = list(pool.map(lambda session: run_session(session, arguments, sta), sessions))
        for session, code in zip(sessions, codes):
            name = session_name(session[0], session[1])
            try:
                record["results"].append(parse_session(session, arguments))
                if code:
                    record["errors"].append(f"{name}: sta exited with {code}")
            except (OSError, ValueError, ReportError) as error:
                record["errors"].append(f"{name}: {error} (see {arguments.out / name}.log)")
        record["misses"] = misses(record["results"])

    if record["errors"]:
        record["result"] = "ERROR"
        code = EXIT_ERROR
    elif arguments.no_spef:
        record["result"] = "NO PARASITICS"
        code = EXIT_ERROR
    elif record["misses"]:
        record["result"] = "MISS"
        code = EXIT_MISS
    else:
        record["result"] = "PASS"
        code = 0

    (arguments.out / "flat_timing.json").write_text(json.dumps(record, indent=1) + "\n")
    text = summary(record)
    (arguments.out / "summary.txt").write_text(text)
    sys.stdout.write(text)
    return code


if __name__ == "__main__":
    sys.exit(main())
