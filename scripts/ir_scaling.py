#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOAD_FACTOR = 1.25
STACKED_LIMIT = 3.0                # percent of the supply at 1.25 times the workload, both levels added
DERIVATION = (
    "Static IR analysis solves G v = i on a fixed resistive grid, where G holds only wire and via conductances "
    "and i the currents that the cells and macros draw. The solution is linear in i, so drawing 1.25 times every "
    "current gives 1.25 times every drop, the worst one included: drop(1.25 W) = 1.25 x drop(W).")


def read_pending(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def rail_drops(report_path):
    """Worst drop per supply net at the workload, in percent of the supply, from sign-off's ir check."""
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        reason = "listed as not run" if "ir" in report.get("not_run", []) else "absent"
        raise LookupError(f"{report_path} has no ir check ({reason}), so there is no drop to scale")
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\S+)$", item["name"])
        if not found:
            continue
        value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if value is None:
            raise LookupError(f"{report_path} gives no drop for {found.group(1)}: {item.get('text', '')}")
        drops[found.group(1)] = float(value.group(1))
    worst = report.get("figures", {}).get("ir_drop_pct")
    if not drops and worst is None:
        raise LookupError(f"{report_path} has an ir check ({check.get('status')}) but no drop figure: "
                          + "; ".join(item.get("text", "") for item in check.get("items", []))[:300])
    if not drops:
        drops["worst"] = float(worst)
    return drops


def main():
    parser = argparse.ArgumentParser(description="Scale sign-off's static IR drop to 1.25 times the workload.")
    parser.add_argument("levels", nargs="+", choices=["esu_bank", "elorn_esu"])
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="a sign-off report.json; default build/signoff/LEVEL/report.json")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "ir_scaling.json")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    args = parser.parse_args()

    reports = {level: ROOT / "build" / "signoff" / level / "report.json" for level in args.levels}
    reports.update({text.split("=", 1)[0]: Path(text.split("=", 1)[1]) for text in args.report})
    pending = read_pending(args.pending)
    failed, lines, results, used = 0, [], {}, set()

    def item(name, ok, detail):
        nonlocal failed
        key = "ir_" + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")
        rows = [row for row in pending if fnmatch.fnmatchcase(key, row)]
        used.update(rows)
        verdict = "PASS" if ok else ("OPEN" if rows else "FAIL")
        lines.append(f"{verdict} {name}: {detail}")
        print(lines[-1])
        failed += verdict == "FAIL"
        return verdict

    print(DERIVATION)
    for level in args.levels:
        limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
        share = limits["limits"]["ir_drop_pct"]
        scaled_limit = LOAD_FACTOR * share
        try:
            if not reports[level].exists():
                raise LookupError(f"no sign-off report at {reports[level]}, so there is no drop to scale")
            drops = rail_drops(reports[level])
        except (LookupError, json.JSONDecodeError) as error:
            results[level] = {"report": str(reports[level]), "error": str(error)}
            item(f"{level} drop", False, str(error))
            continue
        results[level] = {"report": str(reports[level]), "workload_limit_pct": share,
                          "scaled_limit_pct": round(scaled_limit, 4), "rails": {}}
        for rail, drop in sorted(drops.items()):
            scaled = LOAD_FACTOR * drop
            verdict = item(f"{level} {rail}", scaled <= scaled_limit,
                           f"{drop:.3f}% at the workload, {scaled:.3f}% at {LOAD_FACTOR:g} times it, "
                           f"limit {scaled_limit:.3f}% ({share:g}% at the workload)")
            results[level]["rails"][rail] = {"workload_pct": drop, "scaled_pct": round(scaled, 4), "verdict": verdict}

    # The drops of the two levels add, from the bumps through the bank pins to the cells, rail by rail
    if all(results.get(level, {}).get("rails") for level in ("elorn_esu", "esu_bank")):
        top, bank = results["elorn_esu"]["rails"], results["esu_bank"]["rails"]
        worst_bank = max(rail["scaled_pct"] for rail in bank.values())
        stacked = {rail: top[rail]["scaled_pct"] + bank.get(rail, {"scaled_pct": worst_bank})["scaled_pct"]
                   for rail in top}
        results["stacked_pct"] = {rail: round(value, 4) for rail, value in stacked.items()}
        for rail, value in sorted(stacked.items()):
            item(f"stacked {rail}", value <= STACKED_LIMIT,
                 f"{value:.3f}% from the bumps to the bank cells at {LOAD_FACTOR:g} times the workload, "
                 f"limit {STACKED_LIMIT:g}%")

    for key in sorted(pending):
        if key.startswith("ir_") and key not in used:
            lines.append(f"FAIL pending row {key}: nothing under it fails, so the row must go")
            print(lines[-1])
            failed += 1

    verdict = "FAIL" if failed else "PASS"
    lines.append("The figures rest on the abstract SRAM model (4 mW a macro) and are estimates.")
    lines.append(f"ir_scaling: {verdict} ({failed} failed)")
    print("\n".join(lines[-2:]))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps({"verdict": verdict, "derivation": DERIVATION, "levels": results}, indent=1) + "\n")
    args.out.with_suffix(".txt").write_text(DERIVATION + "\n" + "\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
