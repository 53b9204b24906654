#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from pathlib import Path

import numpy
import odb

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_RC = FLOW_HOME / "platforms" / "asap7" / "setRC.tcl"
LAYERS = [f"M{level}" for level in range(1, 8)]
VIAS = [f"V{level}" for level in range(1, 9)]

# A layer carrying less than this share of the routed length keeps its platform value, because
# its fitted value would mostly follow the noise of the other layers
MIN_LENGTH_SHARE = 0.002

LAYER_LINE = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$")
VIA_LINE = re.compile(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)$")
WIRE_LINE = re.compile(r"set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$")
SPEF_UNIT = re.compile(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)$")
C_SCALE = {"FF": 1.0, "PF": 1e3}                   # to fF
R_SCALE = {"OHM": 1e-3, "KOHM": 1.0}               # to kohm


class FitError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# PLATFORM VALUES

def read_platform(path):
    if not path.is_file():
        raise FitError(f"{path}: no such file")
    layers, vias, wires = {}, {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if match := LAYER_LINE.match(line):
            layers[match[1]] = (float(match[2]), float(match[3]))
        elif match := VIA_LINE.match(line):
            vias[match[1]] = float(match[2])
        elif match := WIRE_LINE.match(line):
            wires[match[1]] = (float(match[2]), float(match[3]))
        else:
            raise FitError(f"{path}:{number}: cannot read '{line}'")
    missing = [name for name in LAYERS if name not in layers] + [name for name in VIAS if name not in vias]
    if missing:
        raise FitError(f"{path}: no values for {' '.join(missing)}")
    return layers, vias, wires


# ROUTED WIRES

def routed_wires(odb_path):
    if not odb_path.is_file():
        raise FitError(f"{odb_path}: no such file")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise FitError(f"{odb_path}: no block in the database")
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    decoder_type = odb.dbWireDecoder
    new_path = (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT, decoder_type.VWIRE)
    points = (decoder_type.POINT, decoder_type.POINT_EXT)
    vias = (decoder_type.VIA, decoder_type.TECH_VIA)

    nets = {}
    for net in block.getNets():
        kind = net.getSigType()
        if kind in ("POWER", "GROUND") or net.getWire() is None:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        cuts = dict.fromkeys(VIAS, 0)
        decoder = decoder_type()
        decoder.begin(net.getWire())
        layer, last = None, None
        while (operation := decoder.next()) != decoder_type.END_DECODE:
            if operation in new_path:
                layer, last = decoder.getLayer(), None
            elif operation in points:
                point = decoder.getPoint() if operation == decoder_type.POINT else decoder.getPoint_ext()
                if last is not None:
                    name = layer.getName()
                    if name not in lengths:
                        raise FitError(f"net {net.getName()} has wire on {name}")
                    lengths[name] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / micron
                last = point[:2]
            elif operation in vias:
                below = layer.getRoutingLevel()
                layer = decoder.getLayer()
                cut = f"V{min(below, layer.getRoutingLevel())}"
                if cut not in cuts:
                    raise FitError(f"net {net.getName()} has a via on {cut}")
                cuts[cut] += 1
        nets[plain(net.getName())] = {"clock": kind == "CLOCK", "length": lengths, "vias": cuts}
    return nets


# EXTRACTED PARASITICS

def farthest_path(resistors, driver, sinks):
    graph = {}
    for first, second, ohms in resistors:
        graph.setdefault(first, []).append((second, ohms))
        graph.setdefault(second, []).append((first, ohms))
    distance = {driver: 0.0}
    pending = [driver]
    while pending:
        node = pending.pop()
        for neighbour, ohms in graph.get(node, []):
            if neighbour not in distance:
                distance[neighbour] = distance[node] + ohms
                pending.append(neighbour)
    reached = [distance[sink] for sink in sinks if sink in distance]
    return max(reached) if reached else 0.0


def read_spef(spef_path):
    if not spef_path.is_file():
        raise FitError(f"{spef_path}: no such file")
    names, nets, scale = {}, {}, {}
    section, net = None, None
    with spef_path.open() as spef:
        for number, raw in enumerate(spef, 1):
            line = raw.strip()
            try:
                section, net = read_spef_line(line, section, net, names, nets, scale)
            except (FitError, ValueError, KeyError) as error:
                raise FitError(f"{spef_path}:{number}: {error}: '{line}'") from None
    if net is not None:
        raise FitError(f"{spef_path}: file ends inside net {net['name']}")
    if set(scale) != {"C", "R"}:
        raise FitError(f"{spef_path}: no C_UNIT or R_UNIT line")
    if not nets:
        raise FitError(f"{spef_path}: no nets")
    return nets


def read_spef_line(line, section, net, names, nets, scale):
    fields = line.split()
    if not fields:
        return section, net
    head = fields[0]
    numbered = head.isdigit()
    if head == "*D_NET":
        if len(fields) != 3 or net is not None:
            raise FitError("unexpected *D_NET")
        net = {"name": fields[1], "total": float(fields[2]), "cap": 0.0, "resistors": [],
               "driver": None, "sinks": []}
        return None, net
    if head == "*END":
        if net is None:
            raise FitError("*END outside a net")
        name = plain(names.get(net["name"], net["name"]))
        if abs(net["cap"] - net["total"]) > 1e-6 * max(1.0, net["total"]):
            raise FitError(f"capacitance of {name} does not add up to its total")
        path = farthest_path(net["resistors"], net["driver"], net["sinks"]) if net["driver"] else 0.0
        nets[name] = {
            "cap": net["total"] * scale["C"],
            "res": sum(ohms for _, _, ohms in net["resistors"]) * scale["R"],
            "path": path * scale["R"],
        }
        return None, None
    if head in ("*CONN", "*CAP", "*RES", "*NAME_MAP", "*PORTS"):
        return head, net

    if net is None:
        if match := SPEF_UNIT.match(line):
            units = C_SCALE if match[1] == "C" else R_SCALE
            scale[match[1]] = float(match[2]) * units[match[3].upper()]
        elif section is None and head.startswith("*") and not head[1:2].isdigit():
            pass
        elif section == "*NAME_MAP" and len(fields) == 2:
            names[head] = fields[1]
        elif section == "*PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
            pass
        else:
            raise FitError("cannot read the line")
    elif section == "*CONN" and head in ("*I", "*P") and len(fields) >= 3 and fields[2] in ("I", "O", "B"):
        drives = fields[2] == "B" or (head == "*I") == (fields[2] == "O")
        if drives and net["driver"] is None:
            net["driver"] = fields[1]
        else:
            net["sinks"].append(fields[1])
    elif section == "*CAP" and numbered and len(fields) in (3, 4):
        net["cap"] += float(fields[-1])
    elif section == "*RES" and numbered and len(fields) == 4:
        net["resistors"].append((fields[1], fields[2], float(fields[3])))
    else:
        raise FitError("cannot read the line")
    return section, net


# FITS

def nnls(matrix, target):
    columns = matrix.shape[1]
    active = numpy.zeros(columns, bool)
    solution = numpy.zeros(columns)
    tolerance = 1e-10 * max(1.0, numpy.abs(matrix.T @ target).max())
    gradient = matrix.T @ target
    for _ in range(10 * columns):
        if active.all() or gradient[~active].max() <= tolerance:
            break
        active[numpy.argmax(numpy.where(active, -numpy.inf, gradient))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[active] = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)[0]
            if (trial[active] > 0).all():
                break
            blocked = active & (trial <= 0)
            step = numpy.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            active &= solution > tolerance
        solution = trial
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def quality(predicted, measured):
    residual = measured - predicted
    spread = ((measured - measured.mean()) ** 2).sum()
    relative = numpy.abs(residual) / numpy.maximum(numpy.abs(measured), 1e-12)
    return {
        "r2": 1.0 - (residual ** 2).sum() / spread if spread > 0 else float("nan"),
        "rms": float(numpy.sqrt((residual ** 2).mean())),
        "median": float(numpy.median(relative)),
        "p90": float(numpy.percentile(relative, 90)),
        "bias": float(predicted.sum() / measured.sum() - 1.0),
    }


def fit_layers(rows, layers, vias, platform_layers, platform_vias):
    lengths = numpy.array([[row["length"][name] for name in layers] for row in rows])
    cuts = numpy.array([[row["vias"][name] for name in vias] for row in rows], float)
    cap = numpy.array([row["cap"] for row in rows])
    res = numpy.array([row["res"] for row in rows])
    share = lengths.sum(0) / lengths.sum()
    used = share >= MIN_LENGTH_SHARE
    via_r = numpy.array([platform_vias[name] for name in vias])

    # Lengths below the share threshold carry the platform value into the fit
    platform_c = numpy.array([platform_layers[name][1] for name in layers])
    platform_r = numpy.array([platform_layers[name][0] for name in layers])
    c = platform_c.copy()
    c[used] = nnls(lengths[:, used], cap - lengths[:, ~used] @ platform_c[~used])
    r = platform_r.copy()
    r[used] = nnls(lengths[:, used], res - cuts @ via_r - lengths[:, ~used] @ platform_r[~used])

    # Free via fit, only to see whether the extraction agrees with the platform's via values
    free = nnls(numpy.hstack([lengths[:, used], cuts]), res - lengths[:, ~used] @ platform_r[~used])
    free_vias = dict(zip(vias, free[used.sum():]))

    return {
        "r": dict(zip(layers, r)), "c": dict(zip(layers, c)), "used": dict(zip(layers, used)),
        "share": dict(zip(layers, share)), "total_length": dict(zip(layers, lengths.sum(0))),
        "free_vias": free_vias, "via_counts": dict(zip(vias, cuts.sum(0))),
        "c_fit": quality(lengths @ c, cap), "r_fit": quality(lengths @ r + cuts @ via_r, res),
        "c_platform": quality(lengths @ platform_c, cap),
        "r_platform": quality(lengths @ platform_r + cuts @ via_r, res),
        "via_share": float((cuts @ via_r).sum() / res.sum()),
        "average_r": float((lengths.sum(0) @ r) / lengths.sum()),
        "average_c": float((lengths.sum(0) @ c) / lengths.sum()),
        "cap_predicted": lengths @ c, "cap_platform": lengths @ platform_c,
        "res_predicted": lengths @ r + cuts @ via_r, "res_platform": lengths @ platform_r + cuts @ via_r,
    }


# REPORT

def print_fit(title, fit, platform_layers, platform_vias):
    print(f"\n{title}")
    print(f"{'layer':6} {'share':>7} {'length um':>11} {'R platform':>11} {'R fitted':>11} "
          f"{'C platform':>11} {'C fitted':>11}")
    for name in fit["r"]:
        note = "" if fit["used"][name] else "  (platform kept)"
        print(f"{name:6} {fit['share'][name]:7.3%} {fit['total_length'][name]:11.1f} "
              f"{platform_layers[name][0]:11.4e} {fit['r'][name]:11.4e} "
              f"{platform_layers[name][1]:11.4e} {fit['c'][name]:11.4e}{note}")
    for name, count in fit["via_counts"].items():
        print(f"{name:6} {int(count):>19d} vias  platform {platform_vias[name]:.4e}  free fit {fit['free_vias'][name]:.4e}")
    print(f"vias carry {fit['via_share']:.1%} of the extracted resistance")
    for label in ("c_platform", "c_fit", "r_platform", "r_fit"):
        figures = fit[label]
        print(f"{label:11} R2 {figures['r2']:.4f}  rms {figures['rms']:.4g}  median |err| {figures['median']:.2%}  "
              f"p90 |err| {figures['p90']:.2%}  bias {figures['bias']:+.2%}")


def print_by_layer(rows, fit):
    print("\ntotal C by dominant layer (extracted / predicted)")
    print(f"{'layer':6} {'nets':>7} {'platform':>9} {'fitted':>9}")
    groups = {}
    for index, row in enumerate(rows):
        dominant = max(row["length"], key=row["length"].get)
        groups.setdefault(dominant, []).append(index)
    for name in LAYERS:
        if name not in groups:
            continue
        chosen = groups[name]
        cap = sum(rows[i]["cap"] for i in chosen)
        platform = sum(fit["cap_platform"][i] for i in chosen)
        fitted = sum(fit["cap_predicted"][i] for i in chosen)
        print(f"{name:6} {len(chosen):7d} {cap / platform if platform else float('inf'):9.3f} "
              f"{cap / fitted if fitted else float('inf'):9.3f}")


# OUTPUT

def write_tcl(path, run, signal, clock, platform_layers, platform_vias):
    lines = [f"# Generated by scripts/fit_wire_rc.py from the extracted parasitics of {run}"]
    kept = [name for name in LAYERS if not signal["used"][name]]
    if kept:
        lines.append(f"# {' and '.join(kept)} carry no routed length in that run, so they keep the platform values")
    for name in LAYERS:
        lines.append(f"set_layer_rc -layer {name} -resistance {signal['r'][name]:.5E} "
                     f"-capacitance {max(signal['c'][name], 1e-10):.5E}")
    lines.append(f"set_wire_rc -signal -resistance {signal['average_r']:.5E} -capacitance {signal['average_c']:.5E}")
    lines.append(f"set_wire_rc -clock -resistance {clock['average_r']:.5E} -capacitance {clock['average_c']:.5E}")
    lines.append("")
    for name in VIAS:
        lines.append(f"set_layer_rc -via {name} -resistance {platform_vias[name]:.2E}")
    path.write_text("\n".join(lines) + "\n")


def write_table(path, rows, fit):
    with path.open("w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["net", "clock", *LAYERS, *VIAS, "cap_ff", "cap_platform", "cap_fitted",
                         "res_kohm", "res_platform", "res_fitted", "path_kohm"])
        for index, row in enumerate(rows):
            writer.writerow([row["name"], int(row["clock"]),
                             *(f"{row['length'][name]:.3f}" for name in LAYERS),
                             *(row["vias"][name] for name in VIAS),
                             f"{row['cap']:.4f}", f"{fit['cap_platform'][index]:.4f}",
                             f"{fit['cap_predicted'][index]:.4f}", f"{row['res']:.5f}",
                             f"{fit['res_platform'][index]:.5f}", f"{fit['res_predicted'][index]:.5f}",
                             f"{row['path']:.5f}"])


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire R and C to extracted parasitics")
    parser.add_argument("odb", type=Path)
    parser.add_argument("spef", type=Path)
    parser.add_argument("--out", type=Path, required=True, help="Tcl file to write")
    parser.add_argument("--run", required=True, help="run named in the file's comment line")
    parser.add_argument("--platform", type=Path, default=PLATFORM_RC)
    parser.add_argument("--table", type=Path, help="per-net CSV")
    args = parser.parse_args()

    try:
        platform_layers, platform_vias, platform_wires = read_platform(args.platform)
        extracted = read_spef(args.spef)
        wires = routed_wires(args.odb)
    except (FitError, ValueError) as error:
        sys.exit(f"fit_wire_rc: {error}")

    missing = [name for name in wires if name not in extracted]
    if missing:
        sys.exit(f"fit_wire_rc: {len(missing)} of {len(wires)} routed nets are not in {args.spef}, "
                 f"for example {missing[0]}")

    rows = {True: [], False: []}
    for name, wire in wires.items():
        if name in extracted and sum(wire["length"].values()) > 0:
            rows[wire["clock"]].append({"name": name, **wire, **extracted[name]})
    if len(rows[False]) < 100 or len(rows[True]) < 10:
        sys.exit(f"fit_wire_rc: too few nets to fit ({len(rows[False])} signal, {len(rows[True])} clock)")

    print(f"{len(wires)} routed nets, {len(rows[False])} signal and {len(rows[True])} clock nets fitted")
    signal = fit_layers(rows[False], LAYERS, VIAS, platform_layers, platform_vias)
    clock = fit_layers(rows[True], LAYERS, VIAS, platform_layers, platform_vias)
    print_fit("signal nets", signal, platform_layers, platform_vias)
    print_by_layer(rows[False], signal)
    print_fit("clock nets", clock, platform_layers, platform_vias)
    print_by_layer(rows[True], clock)
    print()
    for label, fit in (("signal", signal), ("clock", clock)):
        resistance, capacitance = platform_wires.get(label, (float("nan"), float("nan")))
        print(f"{label} average R {fit['average_r']:.4e} C {fit['average_c']:.4e} "
              f"(platform R {resistance:.4e} C {capacitance:.4e})")

    write_tcl(args.out, args.run, signal, clock, platform_layers, platform_vias)
    if args.table:
        write_table(args.table, rows[False] + rows[True],
                    {key: numpy.concatenate([signal[key], clock[key]])
                     for key in ("cap_platform", "cap_predicted", "res_platform", "res_predicted")})
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
