#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
HOP_LIMIT = 30.0
TOP_BALANCE = 0.02
BANK_SPREAD = 1                    # flops between the longest and the shortest bank chain
FLOPS = ("SDFH", "SDFL")
FALLING = "SDFL"
LATCHES = ("DLL", "DHL")
BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")
CLOCK_GATES = ("ICG",)
SCAN_PORT = re.compile(r"scan_(in|out)\[(\d+)\]$")


class Report:
    """Items listed in signoff/pending under scan_LEVEL_ITEM (with * allowed) print as OPEN and do not fail the run."""

    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed = 0
        self.used = set()

    def key(self, name):
        return f"scan_{self.level}_" + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")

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
        prefix = f"scan_{self.level}_"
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


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_xy(block, term):
    if isinstance(term, odb.dbBTerm):
        box = term.getBBox()
        return microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)
    _, x, y = term.getAvgXY()
    return microns(block, x), microns(block, y)


def cell_kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "partition"
    if name.startswith(FLOPS):
        return "flop"
    if name.startswith(LATCHES):
        return "latch"
    if name.startswith(BUFFERS + INVERTERS):
        return "repeater"
    return None


def signal_iterms(inst, output):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")
            and (iterm.isOutputSignal() if output else iterm.isInputSignal())]


# FORWARD TRACE

def scan_input(iterm):
    """The partition chain index for a partition pin, True for another scan input, None for any other pin."""
    kind, pin = cell_kind(iterm.getInst()), iterm.getMTerm().getName()
    if kind == "flop" and pin == "SI" or kind == "latch" and pin == "D":
        return True
    if kind == "partition":
        found = SCAN_PORT.match(pin)
        if found and found.group(1) == "in":
            return int(found.group(2))
    return None


def forward(net):
    """Scan inputs and scan_out ports that net reaches through repeaters, each with the inversions on its way."""
    sinks, ports, queue, seen = [], [], [(net, 0)], set()
    while queue:
        net, inversions = queue.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                ports.append((bterm, inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if scan_input(iterm) is not None:
                sinks.append((iterm, inversions))
            elif cell_kind(inst) == "repeater":
                inverting = inst.getMaster().getName().startswith(INVERTERS)
                queue.extend((term.getNet(), inversions + inverting) for term in signal_iterms(inst, True))
    return sinks, ports


# CLOCK BRANCHES

class ClockBranches:
    """Name the branch that clocks a pin: 'clk' for the core clock pin, 'tck' for the output of the clock mux."""

    def __init__(self):
        self.cache = {}

    def plain_source(self, net):
        seen = set()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                return ports[0]
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or cell_kind(drivers[0].getInst()) != "repeater":
                return None
            inputs = signal_iterms(drivers[0].getInst(), False)
            net = inputs[0].getNet() if inputs else None
        return None

    def branch(self, net):
        if net is None:
            return "no clock net"
        path = []
        while True:
            if net.getId() in self.cache:
                answer = self.cache[net.getId()]
                break
            path.append(net.getId())
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                answer = "clk" if ports[0] == "clk" else f"{ports[0]} pin"
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                answer = f"{len(drivers)} drivers on {net.getName()}"
                break
            inst = drivers[0].getInst()
            name = inst.getMaster().getName()
            if cell_kind(inst) == "repeater":
                net = signal_iterms(inst, False)[0].getNet()
            elif name.startswith(CLOCK_GATES):
                net = inst.findITerm("CLK").getNet()
            elif any(self.plain_source(term.getNet()) == "tck" for term in signal_iterms(inst, False)):
                answer = "tck"
                break
            else:
                answer = f"{name} {inst.getName()}"
                break
        for net_id in path:
            self.cache[net_id] = answer
        return answer

    def of(self, inst):
        clock = inst.findITerm("clk" if inst.getMaster().isBlock() else "CLK")
        return self.branch(clock.getNet() if clock else None)


# CHAINS

def partition_chain(handoff, index):
    if handoff is None:
        return None
    return next((chain for chain in handoff["chains"] if chain["scan_in"] == f"scan_in[{index}]"), None)


def trace(block, start, handoff, clocks, problems):
    """Elements from a scan_in port to its scan_out port. A structure the tracer cannot follow goes to problems."""
    elements, net, inversions, visited = [], start.getNet(), 0, set()
    name = start.getName()
    previous_out = start
    while True:
        sinks, ports = forward(net)
        if len(sinks) + len(ports) > 1:
            ends = [term.getInst().getName() + "/" + term.getMTerm().getName() for term, _ in sinks]
            ends += [bterm.getName() for bterm, _ in ports]
            problems.append(f"{name}: net {net.getName()} reaches {len(ends)} scan inputs ({', '.join(ends[:3])})")
            return elements, None, inversions
        if ports:
            bterm, extra = ports[0]
            return elements, bterm, inversions + extra
        if not sinks:
            after = f"after {elements[-1]['instance']}" if elements else "at the port"
            problems.append(f"{name}: the chain stops {after}, reaching no scan input and no scan_out port")
            return elements, None, inversions
        iterm, extra = sinks[0]
        inversions += extra
        inner = None
        inst = iterm.getInst()
        if inst.getId() in visited:
            problems.append(f"{name}: the chain returns to {inst.getName()}")
            return elements, None, inversions
        visited.add(inst.getId())
        kind = cell_kind(inst)
        x, y = inst.getLocation()
        # inverted: the element's scan input holds the complement of the value at the chain's scan_in
        element = {"instance": inst.getName(), "cell": inst.getMaster().getName(), "kind": kind,
                   "x_um": round(microns(block, x), 3), "y_um": round(microns(block, y), 3),
                   "inverted": inversions % 2 == 1}
        hop = {"from": pin_xy(block, previous_out), "to": pin_xy(block, iterm)}
        if kind == "partition":
            index = scan_input(iterm)
            element["partition_chain"] = index
            inner = partition_chain(handoff, index)
            if inner is None or inner["scan_out"] is None:
                problems.append(f"{name}: the hand-off of {inst.getMaster().getName()} "
                                f"has no complete chain from scan_in[{index}]")
                return elements, None, inversions
            output = inst.findITerm(inner["scan_out"])
            inversions += inner["inverting"]
        else:
            outputs = signal_iterms(inst, True)
            output = outputs[0] if len(outputs) == 1 else None
            inversions += kind == "flop"
        elements.append(element)
        element["_hop"] = hop
        element["_branch"] = clocks.of(inst)
        element["_inner"] = inner
        if output is None or output.getNet() is None:
            problems.append(f"{name}: {inst.getName()} has no scan output net")
            return elements, None, inversions
        previous_out = output
        net = output.getNet()


def flattened(element, field):
    inner = element["_inner"]
    if inner is not None:
        return inner[field]
    return int(element["kind"] == {"length": "flop", "lockup_latches": "latch"}[field])


def inner_latch(element, index):
    inner = element["_inner"]
    return inner is not None and bool(inner["elements"]) and inner["elements"][index]["kind"] == "latch"


def held_low(element):
    """A latch open while the clock is low, or a partition whose chain ends on one, holds the last
    rising-edge flop's value through the high phase, so a falling-edge flop after it takes a full stage.
    That rests on its hold check at the falling edge, which sign-off times in shift mode."""
    if element["kind"] == "latch":
        return element["cell"].startswith("DLL")
    inner = element["_inner"]
    return (element["kind"] == "partition" and inner is not None and bool(inner["elements"])
            and inner["elements"][-1]["kind"] == "latch" and inner["elements"][-1]["cell"].startswith("DLL"))


def hop_exempt(before, after):
    """A hop into or out of a lockup latch, also one inside a partition, is exempt."""
    if before["kind"] == "latch" or after["kind"] == "latch":
        return True
    return inner_latch(before, -1) or inner_latch(after, 0)


def hop_length(element):
    (x0, y0), (x1, y1) = element["_hop"]["from"], element["_hop"]["to"]
    return abs(x1 - x0) + abs(y1 - y0)


def judge_chain(report, name, elements, level):
    """Hops, lockup latches and edges along one chain. Returns the longest hop that is not exempt."""
    longest, long_hops, missing_lockups, late_falling = 0.0, [], [], []
    for before, after in zip(elements, elements[1:]):
        length = hop_length(after)
        if not hop_exempt(before, after):
            longest = max(longest, length)
            if length > HOP_LIMIT:
                long_hops.append(f"{before['instance']} -> {after['instance']} {length:.1f} um")
        # A partition's chain ends on its own lockup latch, which serves the crossing after it
        if "latch" not in (before["kind"], after["kind"]) and not inner_latch(before, -1):
            if after["kind"] == "partition":
                missing_lockups.append(f"into {after['instance']}")
            if before["kind"] == "partition" and not hop_exempt(before, after):
                missing_lockups.append(f"out of {before['instance']}")
            if before["_branch"] != after["_branch"]:
                missing_lockups.append(f"{before['_branch']} to {after['_branch']} at {after['instance']}")
        if after["cell"].startswith(FALLING) and not before["cell"].startswith(FALLING) and not held_low(before):
            late_falling.append(after["instance"])
    if level == "esu_bank" and elements and elements[-1]["kind"] != "latch":
        missing_lockups.append(f"out of the partition after {elements[-1]['instance']}")
    if elements and elements[-1]["kind"] == "partition" and not inner_latch(elements[-1], -1):
        missing_lockups.append(f"out of {elements[-1]['instance']}")

    report.item(f"{name} hops", not long_hops,
                f"{len(long_hops)} over {HOP_LIMIT:g} um, first {long_hops[0]}" if long_hops
                else f"longest {longest:.1f} um")
    for hop in long_hops[1:]:
        print(f"     {hop}")
    report.item(f"{name} lockup latches", not missing_lockups,
                f"{len(missing_lockups)} missing, first {missing_lockups[0]}" if missing_lockups
                else "at every crossing")
    report.item(f"{name} falling-edge flops", not late_falling,
                f"{late_falling[0]} follows a rising-edge flop" if late_falling else "none after a rising-edge flop")
    unknown = sorted({element["_branch"] for element in elements} - {"clk", "tck"})
    report.item(f"{name} clock branches", not unknown,
                ", ".join(sorted({element["_branch"] for element in elements})) if not unknown
                else f"clocked by {unknown[0]}, neither clk nor the clock mux")
    return longest


# SCAN INPUT EXCEPTIONS
# The functional and BIST modes give two kinds of scan net one shift period (set_max_delay in the
# top's constraints, section CROSSINGS): the scan_in ports and the partitions' scan_out pins. That
# holds only while each such net reaches nothing but the SI pins of scan flops whose SE is scan_en,
# uninverted, and whose next state does not depend on SI while SE is low. This proves all three on
# the netlist and on the flops' Liberty functions.

SEQ_LIBERTY = "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def liberty_next_state(master):
    found = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", master)
    if not found:
        return None
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    path = flow_home / "platforms" / "asap7" / "lib" / "NLDM" / SEQ_LIBERTY.format(vt=VT_NAMES[found.group(2)])
    text = path.read_text()
    start = text.find(f"cell ({master})")
    if start < 0:
        return None
    end = text.find("\n  cell (", start + 1)
    state = re.search(r'next_state\s*:\s*"([^"]+)"', text[start:end if end > 0 else len(text)])
    return state.group(1) if state else None


def evaluate(expression, values):
    python = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda found: f"values[{found.group(1)!r}]", expression)
    python = python.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(python, {"values": values}))


def ignores_si_when_se_low(expression):
    """True when the next state is the same for SI 0 and 1 at every D, with SE low."""
    return all(evaluate(expression, {"D": d, "SE": False, "SI": False})
               == evaluate(expression, {"D": d, "SE": False, "SI": True}) for d in (False, True))


def enable_source(net):
    """The input port that drives net through repeaters, and the number of inversions on the way."""
    inversions, seen = 0, set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0], inversions
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or cell_kind(drivers[0].getInst()) != "repeater":
            return None, inversions
        inst = drivers[0].getInst()
        inversions += inst.getMaster().getName().startswith(INVERTERS)
        inputs = signal_iterms(inst, False)
        net = inputs[0].getNet() if inputs else None
    return None, inversions


def all_loads(net):
    """Every input pin that net reaches through repeaters, with partition input pins and output ports."""
    loads, queue, seen = [], [net], set()
    while queue:
        net = queue.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                loads.append(bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if cell_kind(inst) == "repeater":
                queue.extend(term.getNet() for term in signal_iterms(inst, True))
            else:
                loads.append(iterm)
    return loads


def scan_exception_problems(block):
    """Each scan_in port and partition scan_out pin with the loads that break the exception, and the count of nets."""
    sources = [(bterm.getName(), bterm.getNet()) for bterm in block.getBTerms()
               if bterm.getIoType() == "INPUT" and SCAN_PORT.match(bterm.getName())]
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            for iterm in inst.getITerms():
                found = SCAN_PORT.match(iterm.getMTerm().getName())
                if found and found.group(1) == "out":
                    sources.append((f"{inst.getName()}/{iterm.getMTerm().getName()}", iterm.getNet()))
    problems, functions = [], {}
    for name, net in sources:
        if net is None:
            problems.append(f"{name} has no net")
            continue
        for load in all_loads(net):
            if isinstance(load, str):
                problems.append(f"{name} reaches the output port {load}")
                continue
            inst, pin = load.getInst(), load.getMTerm().getName()
            where = f"{name} reaches {inst.getName()}/{pin}"
            if cell_kind(inst) == "partition":
                found = SCAN_PORT.match(pin)
                if not (found and found.group(1) == "in"):
                    problems.append(f"{where}, not a partition scan_in")
                continue
            if cell_kind(inst) != "flop" or pin != "SI":
                problems.append(f"{where}, not the SI pin of a scan flop")
                continue
            source, inversions = enable_source(inst.findITerm("SE").getNet())
            if source != "scan_en" or inversions % 2:
                problems.append(f"{where}, whose SE is {'inverted ' if inversions % 2 else ''}"
                                f"{source or 'not a port'}, not scan_en")
            master = inst.getMaster().getName()
            if master not in functions:
                state = liberty_next_state(master)
                functions[master] = state is not None and ignores_si_when_se_low(state)
            if not functions[master]:
                problems.append(f"{where}, whose cell {master} does not ignore SI while SE is low "
                                f"(or has no next_state in its Liberty)")
    return problems, len(sources)


def self_looped(block):
    """Scan flops whose SI still hangs off their own QN, as the swap left them."""
    count = 0
    for inst in block.getInsts():
        if cell_kind(inst) == "flop":
            sinks, _ = forward(inst.findITerm("QN").getNet())
            count += any(iterm.getInst().getId() == inst.getId() for iterm, _ in sinks)
    return count


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a level and write its chain hand-off.")
    parser.add_argument("level", choices=["esu_bank", "elorn_esu"])
    parser.add_argument("odb", type=Path)
    parser.add_argument("--bank-chains", type=Path, help="the partition's own hand-off, for the top")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock()
    report = Report(args.level, read_pending(args.pending))

    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()
                         and any(SCAN_PORT.match(term.getMTerm().getName()) for term in inst.getITerms())),
                        key=lambda inst: inst.getName())
    handoff = None
    if partitions:
        if args.bank_chains is None or not args.bank_chains.exists():
            report.item("partition hand-off", False,
                        f"{len(partitions)} partitions, and no --bank-chains file to flatten them")
        else:
            handoff = json.loads(args.bank_chains.read_text())
            master = partitions[0].getMaster().getName()
            report.item("partition hand-off", handoff.get("level") == master,
                        f"{args.bank_chains.name} is for {handoff.get('level')}, the partitions are {master}")

    # TRACE

    starts = sorted((bterm for bterm in block.getBTerms() if SCAN_PORT.match(bterm.getName())
                     and bterm.getName().startswith("scan_in")),
                    key=lambda bterm: int(SCAN_PORT.match(bterm.getName()).group(2)))
    clocks = ClockBranches()
    problems, chains = [], []
    for start in starts:
        elements, end, inversions = trace(block, start, handoff, clocks, problems)
        chains.append((start, elements, end, inversions))
    report.item("structure", not problems,
                f"{len(starts)} chains followed to a scan_out port" if not problems
                else f"{len(problems)} chains not followed, first {problems[0]}")
    for problem in problems[1:]:
        print(f"     {problem}")

    # EXCEPTIONS

    exception_problems, sources = scan_exception_problems(block)
    report.item("scan inputs held by scan_en", not exception_problems,
                f"{len(exception_problems)} loads break the shift-period exception, first {exception_problems[0]}"
                if exception_problems else
                f"{sources} scan_in ports and partition scan_out pins reach only SI pins that SE = scan_en turns off")
    for problem in exception_problems[1:10]:
        print(f"     {problem}")

    # COVERAGE

    seen = {}
    for start, elements, _, _ in chains:
        for element in elements:
            key = (element["instance"], element.get("partition_chain"))
            seen[key] = seen.get(key, 0) + 1
    flops = [inst.getName() for inst in block.getInsts() if cell_kind(inst) == "flop"]
    missed = [name for name in flops if (name, None) not in seen]
    twice = [key[0] for key, count in seen.items() if count > 1]
    looped = self_looped(block)
    detail = f"{len(flops) - len(missed)} of {len(flops)} scan flops on a chain"
    if looped:
        detail += f", {looped} still have SI on their own QN, so the level is not stitched"
    elif missed:
        detail += f", first missed {missed[0]}"
    report.item("every scan flop on a chain", not missed and not twice,
                f"{twice[0]} is on two chains" if twice else detail)
    # A lockup latch serves only on a chain; one that a stitch pass left behind sits on no chain
    latches = [inst.getName() for inst in block.getInsts() if cell_kind(inst) == "latch"]
    stray = [name for name in latches if (name, None) not in seen]
    report.item("every lockup latch on a chain", not stray,
                f"{len(latches) - len(stray)} of {len(latches)} lockup latches on a chain"
                + (f", {len(stray)} on none: {', '.join(stray)}" if stray else ""))
    if partitions and handoff is not None:
        wanted = {(inst.getName(), index) for inst in partitions for index in range(len(handoff["chains"]))}
        used = {key for key in seen if key[1] is not None}
        report.item("every partition chain on one chain", used == wanted and not twice,
                    f"{len(used & wanted)} of {len(wanted)} partition chains used")

        # Chain 4b+i runs through chain i of bank b
        strays = []
        for start, elements, _, _ in chains:
            for element in elements:
                if element["kind"] == "partition":
                    bank = re.search(r"(?:u_bank(\d)|g_bank\\?\[(\d)\\?\]\.u_bank)$", element["instance"])
                    index = 4 * int(bank.group(1) or bank.group(2)) + element["partition_chain"] if bank else None
                    if int(SCAN_PORT.match(start.getName()).group(2)) != index:
                        strays.append(f"{start.getName()} runs through {element['instance']} "
                                      f"chain {element['partition_chain']}")
        report.item("partition chain order", not strays,
                    strays[0] if strays else "chain 4b+i through chain i of bank b")

    # BALANCE

    lengths = {start.getName(): sum(flattened(element, "length") for element in elements)
               for start, elements, end, _ in chains if end is not None}
    if lengths:
        longest, shortest = max(lengths.values()), min(lengths.values())
        if args.level == "esu_bank":
            report.item("balance", longest - shortest <= BANK_SPREAD,
                        f"{shortest} to {longest} flops, at most {BANK_SPREAD} apart")
        else:
            spread = (longest - shortest) / longest if longest else 1.0
            report.item("balance", spread <= TOP_BALANCE,
                        f"{shortest} to {longest} flops flattened, {100 * spread:.2f}% of the longest, "
                        f"limit {100 * TOP_BALANCE:g}%")
    else:
        report.item("balance", False, "no chain reaches a scan_out port")

    # PER CHAIN

    table, handoff_chains = [], []
    for start, elements, end, inversions in chains:
        name = start.getName()
        if end is not None:
            wanted = name.replace("scan_in", "scan_out")
            report.item(f"{name} end", end.getName() == wanted, f"ends at {end.getName()}")
        longest = judge_chain(report, name, elements, args.level) if elements else 0.0
        length = sum(flattened(element, "length") for element in elements)
        latches = sum(flattened(element, "lockup_latches") for element in elements)
        table.append((name, end.getName() if end else "-", length, latches, inversions % 2 == 1, longest))
        handoff_chains.append({
            "name": f"chain{SCAN_PORT.match(name).group(2)}", "scan_in": name,
            "scan_out": end.getName() if end else None, "length": length, "lockup_latches": latches,
            "inverting": inversions % 2 == 1,
            "elements": [{key: value for key, value in element.items() if not key.startswith("_")}
                         for element in elements]})

    # SUMMARY

    print(f"\n{'chain':<13} {'scan_out':<13} {'length':>7} {'latches':>8} {'inverting':>10} {'longest hop um':>15}")
    for name, end, length, latches, inverting, longest in table:
        print(f"{name:<13} {end:<13} {length:>7} {latches:>8} {'yes' if inverting else 'no':>10} {longest:>15.1f}")
    print("Hops run from the scan output pin of one element to the scan input pin of the next (Manhattan), "
          "and a hop into or out of a lockup latch is left out.")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps({"level": args.level, "chains": handoff_chains}, indent=1) + "\n")
    report.unused()
    verdict = "FAIL" if report.failed else "PASS"
    print(f"scan_chains {args.level}: {verdict} ({report.failed} failed), hand-off in {args.out}")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
