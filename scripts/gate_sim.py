#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "elorn_esu"
BANK = "esu_bank"
TOP_CHAINS = 24
BANK_CHAINS = 4

# The flush runs this far past the longest chain, and a match needs this much overlap
FLUSH_MARGIN = 256
MIN_OVERLAP = 128

LIBERTY_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBERTY_FLAVOURS = ("LVT", "RVT", "SLVT")
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0",
                    "supply1", "tri"}
MODELLED_ELSEWHERE = {TOP, BANK, "fakeram_256x64"}

# Netlists carry no delays, so the race and loop warnings say nothing here
VERILATOR_OPTIONS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
                     "-Wno-TIMESCALEMOD", "-Wno-LATCH", "-Wno-UNOPTFLAT", "-Wno-COMBDLY",
                     "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1"]

REPORT = []


class CheckError(Exception):
    pass


def final_path(level, name):
    return f"build/flow/{level}/results/asap7/{level}/base/{name}"


def log(message):
    print(message, flush=True)
    REPORT.append(message)


def require(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} not found: {path}")
    return Path(path)


# The flow may rewrite its results during a run, so every input is copied first
def snapshot(out, path, what, name):
    copy = out / "inputs" / name
    copy.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(require(path, what), copy)
    return copy


# Each command runs in its own process group, so a time-out ends the simulator and its children
def run_command(command, log_path, timeout):
    started = time.time()
    with open(log_path, "w") as output:
        process = subprocess.Popen(list(map(str, command)), cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"time-out after {timeout} s: {' '.join(map(str, command))} (log {log_path})")
    return code, time.time() - started


# CELL MODELS

def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for family in LIBERTY_FAMILIES:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(folder.glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_2*.lib*"))
            if not found:
                raise CheckError(f"no Liberty file for {family} {flavour} in {folder}")
            files.append(found[0])
    return files


# read_liberty skips the integrated clock gates, which have a state table and no function
def clock_gate_cells(files):
    names = []
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            if "clock_gating_integrated_cell" in text[start:end]:
                names.append(name)
    return names


def netlist_cells(path):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
    types = set()
    connected = set()
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if not match or match.group(1) in VERILOG_KEYWORDS:
                continue
            types.add(match.group(1))
            if not re.match(r"\s*\)\s*;", match.group(3)):
                connected.add(match.group(1))
    return types, types - connected


# Latch outputs get a 1 ps delay that stands in for their D-to-Q delay, far below the clock period
# of any bench. A latch model updates at once, so at zero delay a lockup latch opening at the
# falling edge races the falling-edge flop behind it, and the flop takes the new value where the
# silicon holds the old one (static timing gives that hold check 64.6 ps in run A6). Flops update
# by non-blocking assignment and need no delay; delaying them too made a BIST run 90 times slower.
# The unit is written out because these models take the 1 ns unit of the benches.
def delay_latch_outputs(text, source):
    delayed = []

    def rewrite(match):
        name, body = match.group(1), match.group(0)
        processes = re.findall(r"^\s*always\b(.*)\n(.*)", body, re.M)
        if not processes:
            return body
        for header, first in processes:
            edge = re.match(r"\s*@\(\s*(posedge|negedge)\b", header)
            latch = re.fullmatch(r"\s*@\*\s*", header) and re.match(r"\s*if\s*\(.*\)\s*\w+\s*=[^=]", first)
            if not edge and not latch:
                raise CheckError(f"{source}: model {name} has a process that is neither a flop nor a latch")
        if not any(re.fullmatch(r"\s*@\*\s*", header) for header, _ in processes):
            return body
        outputs = re.findall(r"^\s*output\b([^;]*);", body, re.M)
        if not outputs:
            raise CheckError(f"{source}: latch model {name} has no output")
        for declaration in outputs:
            port = declaration.strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", port):
                raise CheckError(f"{source}: cannot delay output '{port}' of latch model {name}")
            body, count = re.subn(rf"^(\s*)assign\s+{port}\s*=", rf"\1assign #1ps {port} =", body, flags=re.M)
            if count != 1:
                raise CheckError(f"{source}: output {port} of latch model {name} has {count} assigns, "
                                 f"expected 1")
        delayed.append(name)
        return body

    text = re.sub(r"^module\s+(\w+).*?^endmodule\b", rewrite, text, flags=re.M | re.S)
    if not delayed:
        raise CheckError(f"{source}: no latch model found to delay")
    return text, delayed


def build_cells(out, netlists, timeout):
    folder = out / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    files = liberty_files()
    models = folder / "asap7_cells.v"
    script = folder / "asap7_cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {path}\n" for path in files) +
                      f"write_verilog -noattr {models}\n")
    code, _ = run_command(["yosys", "-q", "-s", script], folder / "yosys.log", timeout)
    if code != 0 or not models.is_file():
        raise CheckError(f"yosys could not write the cell models (log {folder / 'yosys.log'})")
    text, delayed = delay_latch_outputs(models.read_text(), models)
    models.write_text(text)
    from_liberty = set(re.findall(r"^module\s+(\w+)", text, re.M))

    gates = clock_gate_cells(files)
    shells = folder / "clock_gate_shells.v"
    shells.write_text("".join(
        f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
        f"    clock_gate_cell u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
        f"endmodule\n" for name in gates))

    # Taps, fillers and decaps have no pins, so an empty module stands for each
    used = set()
    unconnected = set()
    for netlist in netlists:
        types, empty = netlist_cells(netlist)
        used |= types
        unconnected |= empty
    modelled = from_liberty | set(gates) | MODELLED_ELSEWHERE
    physical = sorted(unconnected - modelled)
    blanks = folder / "physical_cells.v"
    blanks.write_text("".join(f"module {name} ();\nendmodule\n" for name in physical))
    missing = sorted(used - modelled - set(physical))
    if missing:
        raise CheckError("no model for cells " + ", ".join(missing))
    log(f"cell models: {len(from_liberty)} from Liberty ({len(delayed)} latches with a 1 ps output "
        f"delay), {len(gates)} clock gates, physical only: "
        f"{', '.join(physical) or 'none'}; the netlists use {len(used)} cell types")
    return [models, shells, blanks, ROOT / "tb/gate/clock_gate_cell.sv"]


# BUILD AND RUN

# A build is reused when its sources and options are unchanged, since the top takes about ten minutes
def build(out, bench, sources, jobs, timeout):
    folder = out / f"obj_{bench}"
    command = ["verilator", *VERILATOR_OPTIONS, "--top-module", bench, "-j", jobs, "-Mdir", folder, *sources]
    digest = hashlib.sha256(" ".join(map(str, command)).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = folder / "sources.sha256"
    binary = folder / f"V{bench}"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        log(f"{bench}: build is current")
        return binary
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    code, seconds = run_command(command, out / f"build_{bench}.log", timeout)
    if code != 0 or not binary.is_file():
        raise CheckError(f"{bench}: verilator failed with status {code} (log {out / f'build_{bench}.log'})")
    stamp.write_text(digest.hexdigest())
    log(f"{bench}: built in {seconds:.0f} s")
    return binary


def simulate(binary, out, run, plusargs, seed, timeout):
    log_path = out / f"{run}.log"
    command = [binary, f"+seed={seed}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2", *plusargs]
    log(f"{run}: {' '.join(map(str, command))}")
    code, seconds = run_command(command, log_path, timeout)
    text = log_path.read_text()
    passed = code == 0 and "GATE PASS" in text and "GATE FAIL" not in text and "ERROR" not in text
    for line in text.splitlines():
        if line.startswith(("ERROR", "GATE", "macro", "op_ready", "%Error")) or "stuck at" in line:
            log(f"    {line}")
    log(f"{run}: bench {'passed' if passed else 'FAILED'} (status {code}, {seconds:.0f} s, log {log_path})")
    return passed


# SCAN FLUSH

def read_chains(path, level, count):
    data = json.loads(require(path, "scan hand-off file").read_text())
    if data.get("level") != level:
        raise CheckError(f"{path} is for level {data.get('level')}, expected {level}")
    chains = []
    for chain in data["chains"]:
        pins = []
        for key in ("scan_in", "scan_out"):
            match = re.fullmatch(key + r"\[(\d+)\]", str(chain[key]))
            if not match or int(match.group(1)) >= count:
                raise CheckError(f"{path}: chain {chain['name']} has {key} {chain[key]}")
            pins.append(int(match.group(1)))
        chains.append({"name": chain["name"], "in": pins[0], "out": pins[1], "length": int(chain["length"]),
                       "inverting": bool(chain["inverting"])})
    if len(chains) != count:
        raise CheckError(f"{path} lists {len(chains)} chains, expected {count}")
    if len({chain["in"] for chain in chains}) != count or len({chain["out"] for chain in chains}) != count:
        raise CheckError(f"{path} uses a scan pin twice")
    return chains


# The smallest shift at which scan_out repeats scan_in, straight or inverted
def measure_delay(stream_in, stream_out):
    inverted = stream_in.translate(str.maketrans("01", "10"))
    total = len(stream_in)
    for delay in range(total - MIN_OVERLAP + 1):
        window = stream_out[delay:]
        if window == stream_in[:total - delay]:
            return delay, False
        if window == inverted[:total - delay]:
            return delay, True
    return None


def check_flush(trace, chains, width):
    lines = [line.split() for line in trace.read_text().splitlines() if line.strip()]
    words_in = [int(fields[0], 16) for fields in lines]
    words_out = [int(fields[1], 16) for fields in lines]
    rows = []
    passed = True
    for chain in chains:
        stream_in = "".join(str(word >> chain["in"] & 1) for word in words_in)
        stream_out = "".join(str(word >> chain["out"] & 1) for word in words_out)
        found = measure_delay(stream_in, stream_out)
        good = found is not None and found == (chain["length"], chain["inverting"])
        passed &= good
        rows.append((chain["name"], f"scan_in[{chain['in']}]", f"scan_out[{chain['out']}]", str(chain["length"]),
                     "none" if found is None else str(found[0]), "yes" if chain["inverting"] else "no",
                     "-" if found is None else "yes" if found[1] else "no", "pass" if good else "FAIL"))
    header = ("chain", "in", "out", "expected", "measured", "inverts", "measured", "result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        log("    " + "  ".join(text.ljust(size) for text, size in zip(row, widths)).rstrip())
    return passed


def flush_level(args, out, cells, level):
    if level == BANK:
        chains_path, width, bench, netlists = args.bank_chains, BANK_CHAINS, "esu_bank_gate_tb", [args.bank_netlist]
    else:
        chains_path, width, bench, netlists = args.chains, TOP_CHAINS, "elorn_esu_gate_tb", [args.bank_netlist,
                                                                                            args.top_netlist]
    chains = read_chains(snapshot(out, chains_path, "scan hand-off file", f"{level}_chains.json"), level, width)
    sources = [*cells, ROOT / "tb/fakeram_256x64_model.sv", *netlists, ROOT / f"tb/gate/{bench}.sv"]
    binary = build(out, bench, sources, args.jobs, args.build_timeout)
    cycles = max(chain["length"] for chain in chains) + FLUSH_MARGIN
    trace = out / f"scan_{level}.trace"
    if trace.exists():
        trace.unlink()
    plusargs = ["+test=scan", "+period_ns=10", f"+scan_cycles={cycles}", f"+trace={trace}",
                f"+watchdog_us={cycles // 50 + 100}"]
    if not simulate(binary, out, f"scan_{level}", plusargs, args.seed, args.timeout) or not trace.is_file():
        return False
    log(f"scan flush {level}: {len(chains)} chains from {chains_path}")
    return check_flush(trace, chains, width)


# BIST

def run_bist(args, out, cells, results):
    sources = [*cells, ROOT / "tb/fakeram_256x64_model.sv", args.bank_netlist, args.top_netlist,
               ROOT / "tb/gate/elorn_esu_gate_tb.sv"]
    binary = build(out, "elorn_esu_gate_tb", sources, args.jobs, args.build_timeout)
    results.append(("BIST, good memories", simulate(binary, out, "bist_good", ["+test=bist"], args.seed,
                                                    args.timeout)))

    plusargs = ["+test=bist", f"+sram_fault={args.sram_fault}", f"+expect_fault={args.expect_fault}"]
    passed = simulate(binary, out, "bist_fault", plusargs, args.seed, args.timeout)
    matched = (out / "bist_fault.log").read_text().count("stuck at")
    if matched != 1:
        log(f"bist_fault: +sram_fault={args.sram_fault} matched {matched} SRAM instances, expected 1")
        passed = False
    results.append((f"BIST, fault {args.sram_fault}, expected {args.expect_fault}", passed))


# MAIN

def step(results, name, action):
    try:
        action()
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        log(f"ERROR: {error}")
        results.append((name, False))


def main():
    parser = argparse.ArgumentParser(description="gate-level scan flush and BIST simulations")
    parser.add_argument("check", choices=["cells", "scan", "bist", "all"])
    parser.add_argument("--top-netlist", default=final_path(TOP, "6_final.v"))
    parser.add_argument("--bank-netlist", default=final_path(BANK, "6_final.v"))
    parser.add_argument("--chains", default=final_path(TOP, "scan_chains.json"))
    parser.add_argument("--bank-chains", default=final_path(BANK, "scan_chains.json"))
    parser.add_argument("--level", choices=["all", BANK, TOP], default="all", help="levels to flush")
    parser.add_argument("--out", default="build/gatesim/final")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sram-fault", default="u_bank0*u_sram1,a7,46,1",
                        help="INSTANCE,ADDRESS,BIT,VALUE for the SRAM model, address in hex")
    parser.add_argument("--expect-fault", default="1,a7,46",
                        help="MACRO,ADDRESS,BIT that BIST must report, macro 2 x bank + SRAM, address in hex")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation")
    parser.add_argument("--build-timeout", type=int, default=3600, help="seconds for each build")
    args = parser.parse_args()

    os.chdir(ROOT)
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    results = []
    cells = []

    def prepare():
        args.bank_netlist = snapshot(out, args.bank_netlist, "bank netlist", f"{BANK}.v")
        args.top_netlist = snapshot(out, args.top_netlist, "top netlist", f"{TOP}.v")
        cells.extend(build_cells(out, [args.bank_netlist, args.top_netlist], args.build_timeout))
        bench = build(out, "cell_check_tb", [*cells, ROOT / "tb/gate/cell_check_tb.sv"], args.jobs,
                      args.build_timeout)
        code, _ = run_command([bench, f"+seed={args.seed}"], out / "cell_check.log", 600)
        results.append(("cell models", code == 0 and "CELL CHECK PASS" in (out / "cell_check.log").read_text()))

    step(results, "cell models", prepare)
    if cells and args.check in ("scan", "all"):
        for level in (BANK, TOP):
            if args.level in ("all", level):
                step(results, f"scan flush {level}",
                     lambda level=level: results.append((f"scan flush {level}", flush_level(args, out, cells, level))))
    if cells and args.check in ("bist", "all"):
        step(results, "BIST", lambda: run_bist(args, out, cells, results))

    log("")
    for name, passed in results:
        log(f"{'PASS' if passed else 'FAIL'}  {name}")
    passed = bool(results) and all(passed for _, passed in results)
    log("GATE SIM PASS" if passed else "GATE SIM FAIL")
    (out / f"{args.check}.report").write_text("\n".join(REPORT) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
