#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

CHAIN_COUNT = {"esu_bank": 4, "elorn_esu": 24}
SCAN_PORT = re.compile(r"scan_(in|out)\[(\d+)\]$")


class HandoffError(Exception):
    pass


def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise HandoffError(f"cannot read {path}: {error}")


# OpenSTA names: the database escapes brackets in flattened register names, the netlist does not
def plain(name):
    return name.replace("\\", "")


def flatten(chain, bank, prefix, inverted):
    for element in chain["elements"]:
        if "inverted" not in element:
            raise HandoffError(f"{chain['scan_in']}: {element['instance']} has no inversion; "
                               "the chain file predates scripts/scan_chains.py recording it")
        parity = inverted != element["inverted"]
        if element["kind"] == "partition":
            if bank is None:
                raise HandoffError(f"{chain['scan_in']} passes {element['instance']}, and no --bank-chains was given")
            inner = next((item for item in bank["chains"]
                          if item["scan_in"] == f"scan_in[{element['partition_chain']}]"), None)
            if inner is None:
                raise HandoffError(f"the bank has no chain from scan_in[{element['partition_chain']}]")
            yield from flatten(inner, None, f"{prefix}{plain(element['instance'])}/", parity)
        else:
            yield {"instance": prefix + plain(element["instance"]), "cell": element["cell"],
                   "kind": element["kind"], "inverted": parity}


def build(level, chains, bank):
    if chains.get("level") != level:
        raise HandoffError(f"the chain file is for {chains.get('level')}, not {level}")
    if bank is not None and bank.get("level") != "esu_bank":
        raise HandoffError(f"the bank chain file is for {bank.get('level')}")
    if len(chains["chains"]) != CHAIN_COUNT[level]:
        raise HandoffError(f"{len(chains['chains'])} chains, {level} has {CHAIN_COUNT[level]}")

    result, seen = [], {}
    for chain in chains["chains"]:
        start, end = SCAN_PORT.match(chain["scan_in"]), SCAN_PORT.match(chain["scan_out"] or "")
        if not start or not end or start.group(2) != end.group(2):
            raise HandoffError(f"{chain['scan_in']} ends at {chain['scan_out']}")
        elements = list(flatten(chain, bank, "", False))
        for position, element in enumerate(elements):
            element["position"] = position
            if element["instance"] in seen:
                raise HandoffError(f"{element['instance']} is on {seen[element['instance']]} and {chain['scan_in']}")
            seen[element["instance"]] = chain["scan_in"]
        flops = sum(element["kind"] == "flop" for element in elements)
        latches = [element["instance"] for element in elements if element["kind"] == "latch"]
        if flops != chain["length"] or len(latches) != chain["lockup_latches"]:
            raise HandoffError(f"{chain['scan_in']}: {flops} flops and {len(latches)} latches flattened, "
                               f"the trace counted {chain['length']} and {chain['lockup_latches']}")
        result.append({"name": chain["name"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                       "length": flops, "lockup_latches": latches, "inverting": chain["inverting"],
                       "elements": [{key: element[key] for key in ("position", "instance", "cell", "kind", "inverted")}
                                    for element in elements]})
    return result


def write(level, chains, out):
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{level}_scan_chains.json").write_text(json.dumps({"level": level, "chains": chains}, indent=1) + "\n")

    with open(out / f"{level}_scan_chains.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["chain", "scan_in", "scan_out", "position", "instance", "cell", "kind", "inverted"])
        for chain in chains:
            for element in chain["elements"]:
                table.writerow([chain["name"], chain["scan_in"], chain["scan_out"], element["position"],
                                element["instance"], element["cell"], element["kind"], int(element["inverted"])])

    with open(out / f"{level}_scan_summary.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["chain", "scan_in", "scan_out", "length", "lockup_latches", "inverting", "lockup_instances"])
        for chain in chains:
            table.writerow([chain["name"], chain["scan_in"], chain["scan_out"], chain["length"],
                            len(chain["lockup_latches"]), int(chain["inverting"]), " ".join(chain["lockup_latches"])])


def rst_table(chains):
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - chain", "     - scan_in", "     - scan_out",
             "     - length", "     - lockup latches", "     - inverting"]
    for chain in chains:
        lines += [f"   * - {chain['name'].removeprefix('chain')}", f"     - ``{chain['scan_in']}``",
                  f"     - ``{chain['scan_out']}``", f"     - {chain['length']:,}",
                  f"     - {len(chain['lockup_latches'])}", f"     - {'yes' if chain['inverting'] else 'no'}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain definitions of a level from its traced chains.")
    parser.add_argument("level", choices=sorted(CHAIN_COUNT))
    parser.add_argument("chains", type=Path, help="scripts/scan_chains.py output for the level")
    parser.add_argument("--bank-chains", type=Path, help="the bank's own output, which the top's chains pass")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--rst", action="store_true", help="also print the summary as a reST table")
    args = parser.parse_args()

    try:
        chains = build(args.level, load(args.chains), load(args.bank_chains) if args.bank_chains else None)
    except (HandoffError, KeyError, TypeError) as error:
        sys.exit(f"handoff_scan: {args.level}: {error}")
    write(args.level, chains, args.out)

    lengths = [chain["length"] for chain in chains]
    print(f"{args.level}: {len(chains)} chains, {min(lengths)} to {max(lengths)} flops, "
          f"{sum(len(chain['lockup_latches']) for chain in chains)} lockup latches, "
          f"{sum(chain['inverting'] for chain in chains)} inverting")
    if args.rst:
        sys.stdout.write(rst_table(chains))


if __name__ == "__main__":
    main()
