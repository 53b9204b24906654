#!/usr/bin/env python3
import argparse
import math
import os
import re
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SRAM_MASTER = "fakeram_256x64"
BANK_MASTER = "esu_bank"

# PLACEMENT GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# BANK
# The outline was fixed at RTL freeze from the first full pass: cells, taps and both SRAMs at 53% of
# the core. Cell area that the fixes after it save shows as utilization under 53%.
UTILIZATION = 0.53
BANK_CORE = (123.876, 91.800)   # um, 2,294 sites by 340 rows
BANK_MARGIN = 1.08              # die edge to core edge
SRAM_KEEPOUT = 2.0
RING_PIN_SPAN = 12.0            # ring pins sit within this distance of the north end

# TOP
BANK_CHANNEL = 6.0              # between bank columns, ring wires only
EAST_MARGIN = 3.0               # the ring turns north past the last column
TOP_MARGIN = 1.08
WEST_COLUMN_MIN = 40.0
SOUTH_PIN_SPAN = 40.0           # south pins sit within this distance of the southwest corner

# SPINE
# Every horizontal top wire east of the west column runs in the spine, on M4 and M6, because M7 is
# upright and M2 stays with the cells. The busiest cut of the trial placement, in the middle of a
# bank column, crossed 1,290 nets: the lane broadcast and its commands, the digits and self-test
# results on their way west, the scan chains, and the chunks for the north bank, whose port pins
# the 180-degree turn puts at the other end of the column from the south bank's.
SPINE_NETS = 1290
M4_TRACKS = 1 / 0.048           # per um
M6_TRACKS = (1 - 0.75 / 5.4) / 0.064   # less a VDD and VSS strap pair every 5.4 um
SPINE_USE = 0.70
SPINE_HEIGHT = SPINE_NETS / (SPINE_USE * (M4_TRACKS + M6_TRACKS))

# Columns from west to east hold banks (0, 5), (1, 4) and (2, 3), so the ring runs east along the
# south row, north at the east end, west along the north row and south at the west end.
BANK_SLOTS = {0: (0, "south"), 1: (1, "south"), 2: (2, "south"),
              3: (2, "north"), 4: (1, "north"), 5: (0, "north")}

# PIN EDGES
# Each rule takes the ports that match its patterns and no earlier rule. The span says where on
# the edge: "all", "center" (the middle), "north end" (within RING_PIN_SPAN of it), "corner"
# (2 um from the southwest corner) or "near corner" (within SOUTH_PIN_SPAN of it). A group keeps
# its ports together in name order, so that neighbouring banks face each other bit for bit.
PIN_RULES = {
    "esu_bank": [
        ("clk", "north", "center", False),
        ("ring_in_*", "west", "north end", True),
        ("ring_out_*", "east", "north end", True),
        ("*", "north", "all", False),
    ],
    "elorn_esu": [
        ("clk", "south", "corner", False),
        ("op_*", "west", "all", False),
        ("res_* reg_* tap_* tck scan_* test_mode rst_n", "south", "near corner", False),
    ],
}
EDGE_REGION = {"north": "top", "south": "bottom", "west": "left", "east": "right"}


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def lef_size(path, macro):
    text = Path(path).read_text()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        raise SystemExit(f"floorplan.py: no SIZE for {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def tcl_box(box):
    return "{%s}" % " ".join(f"{value:.3f}" for value in box)


def bank_outline():
    sram_width, sram_height = lef_size(PLATFORM / "lef" / f"{SRAM_MASTER}.lef", SRAM_MASTER)
    core_width, core_height = BANK_CORE
    core = (BANK_MARGIN, BANK_MARGIN, BANK_MARGIN + core_width, BANK_MARGIN + core_height)
    die = (0.0, 0.0, core[2] + BANK_MARGIN, core[3] + BANK_MARGIN)
    return {"die": die, "core": core, "sram": (sram_width, sram_height),
            "macro_area": 2 * sram_width * sram_height}


def bank_tcl(outline):
    core = outline["core"]
    sram_width, sram_height = outline["sram"]

    # Both SRAMs stand on the south (outer) edge in the far corners. Their pins are on the macro's
    # west edge, so SRAM 0 in the southwest corner is mirrored to face its pins east, to the logic.
    slots = [(core[0], core[1], "MY"), (core[2] - sram_width, core[1], "R0")]
    lines = [
        "# MACROS",
        f"set sram_slots {{{' '.join('{%.3f %.3f %s}' % slot for slot in slots)}}}",
        "set srams {}",
        "foreach inst [[ord::get_db_block] getInsts] {",
        f"    if {{[[$inst getMaster] getName] eq \"{SRAM_MASTER}\"}} {{",
        "        lappend srams [$inst getName]",
        "    }",
        "}",
        "set srams [lsort -dictionary $srams]",
        "if {[llength $srams] != [llength $sram_slots]} {",
        f"    error \"floorplan: expected [llength $sram_slots] {SRAM_MASTER} instances, found [llength $srams]\"",
        "}",
        "foreach name $srams slot $sram_slots {",
        "    lassign $slot x y orientation",
        "    place_macro -macro_name $name -location [list $x $y] -orientation $orientation",
        "}",
        "",
        "# KEEP-OUTS",
        f"set keepout {SRAM_KEEPOUT}",
        "set block [ord::get_db_block]",
        "set dbu [$block getDbUnitsPerMicron]",
        "set core_box [$block getCoreArea]",
        "foreach name $srams {",
        "    set box [[$block findInst $name] getBBox]",
        "    set margin [expr {round($keepout * $dbu)}]",
        "    odb::dbBlockage_create $block \\",
        "        [expr {max([$box xMin] - $margin, [$core_box xMin])}] [expr {max([$box yMin] - $margin, [$core_box yMin])}] \\",
        "        [expr {min([$box xMax] + $margin, [$core_box xMax])}] [expr {min([$box yMax] + $margin, [$core_box yMax])}]",
        "}",
    ]
    return "\n".join(lines) + "\n"


def top_outline(bank_lef):
    bank_width, bank_height = lef_size(bank_lef, BANK_MASTER)

    # The die is twice as wide as tall, so the spine fixes the height and the height the width,
    # and the west column takes what the bank columns leave
    height = snap(2 * bank_height + SPINE_HEIGHT + 2 * TOP_MARGIN, ROW_HEIGHT)
    width = snap(2 * height, SITE_WIDTH)
    west_column = width - 2 * TOP_MARGIN - 3 * bank_width - 2 * BANK_CHANNEL - EAST_MARGIN
    if west_column < WEST_COLUMN_MIN:
        width = snap(width + WEST_COLUMN_MIN - west_column, SITE_WIDTH)
        height = snap(width / 2, ROW_HEIGHT)
        west_column = width - 2 * TOP_MARGIN - 3 * bank_width - 2 * BANK_CHANNEL - EAST_MARGIN
    die = (0.0, 0.0, width, height)
    core = (TOP_MARGIN, TOP_MARGIN, width - TOP_MARGIN, height - TOP_MARGIN)

    banks = {}
    for index, (column, row) in BANK_SLOTS.items():
        x = core[0] + west_column + column * (bank_width + BANK_CHANNEL)
        y = core[1] if row == "south" else core[3] - bank_height
        banks[index] = (x, y, "R0" if row == "south" else "R180")
    spine = (core[0] + west_column, core[1] + bank_height, core[2], core[3] - bank_height)
    channels = []
    for low, high in ((core[1], core[1] + bank_height), (core[3] - bank_height, core[3])):
        channels += [(banks[column][0] + bank_width, low, banks[column + 1][0], high) for column in (0, 1)]
        channels.append((banks[2][0] + bank_width, low, core[2], high))
    return {"die": die, "core": core, "bank": (bank_width, bank_height), "banks": banks,
            "west_column": west_column, "spine": spine, "channels": channels}


def top_tcl(outline):
    bank_width, bank_height = outline["bank"]
    spine = outline["spine"]
    slots = " ".join("%d {%.3f %.3f %s}" % (index, *slot) for index, slot in sorted(outline["banks"].items()))
    lines = [
        "# MACROS",
        "# The north row is turned by 180 degrees, so that both rows face the spine and the ring keeps",
        "# its direction",
        f"set bank_slots [dict create {slots}]",
        "set placed 0",
        "foreach inst [[ord::get_db_block] getInsts] {",
        f"    if {{[[$inst getMaster] getName] ne \"{BANK_MASTER}\"}} continue",
        "    # The plan names the copies u_bank0 to u_bank5, and a generate loop names them g_bank[0].u_bank",
        "    set name [$inst getName]",
        "    if {![regexp {u_bank(\\d)$} $name -> index] && ![regexp {g_bank\\\\?\\[(\\d)\\\\?\\]\\.u_bank$} $name -> index]} {",
        "        error \"floorplan: no slot for bank instance $name\"",
        "    }",
        "    if {![dict exists $bank_slots $index]} {",
        "        error \"floorplan: no slot for bank instance [$inst getName]\"",
        "    }",
        "    lassign [dict get $bank_slots $index] x y orientation",
        "    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation",
        "    incr placed",
        "}",
        "if {$placed != [dict size $bank_slots]} {",
        "    error \"floorplan: placed $placed banks of [dict size $bank_slots]\"",
        "}",
        "",
        "# CHANNELS",
        "# Only ring wires cross between the bank columns of a row and past the east end of a row, so",
        "# no cell goes there; the spine between the rows stays open",
        "set block [ord::get_db_block]",
        "set dbu [$block getDbUnitsPerMicron]",
        f"foreach box {{{' '.join(tcl_box(box) for box in outline['channels'])}}} {{",
        "    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2",
        "    odb::dbBlockage_create $block $x1 $y1 $x2 $y2",
        "}",
        "",
        "",
        f"# Spine from {spine[1]:.3f} to {spine[3]:.3f} um, west column {outline['west_column']:.3f} um wide",
    ]
    return "\n".join(lines) + "\n"


def blockages_tcl():
    # The macro placer counts a blockage over a macro as area lost twice, and then finds that the
    # cells do not fit, so these go in after it
    lines = [
        "# BANKS",
        "# Global placement dropped port buffers on the banks, which legalization then carried up to",
        "# 100 um, so no cell may be placed over a bank",
        "set block [ord::get_db_block]",
        "foreach inst [$block getInsts] {",
        f"    if {{[[$inst getMaster] getName] ne \"{BANK_MASTER}\"}} continue",
        "    set box [$inst getBBox]",
        "    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]",
        "}",
    ]
    return "\n".join(lines) + "\n"


def pin_span(die, side, span):
    """The stretch of the edge, in um along it, where a rule's pins go."""
    low, high = (die[0], die[2]) if side in ("north", "south") else (die[1], die[3])
    if span == "all":
        return low, high
    if span == "center":
        middle = (low + high) / 2
        return middle, middle
    if span == "north end":
        return high - RING_PIN_SPAN, high - BANK_MARGIN
    if span == "corner":
        return low + 2.0, low + 2.0
    if span == "near corner":
        return low + 3.0, low + SOUTH_PIN_SPAN
    raise SystemExit(f"floorplan.py: unknown pin span {span}")


def pins_tcl(level, die):
    lines = [
        "# PINS",
        "set ::pin_ports [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]",
        "set ::pin_taken {}",
        "",
        "proc take_ports {patterns} {",
        "    set rule {}",
        "    foreach pattern $patterns {",
        "        foreach name [lsearch -all -inline -glob $::pin_ports $pattern] {",
        "            if {$name ni $::pin_taken && $name ni $rule} { lappend rule $name }",
        "        }",
        "    }",
        "    lappend ::pin_taken {*}$rule",
        "    return $rule",
        "}",
    ]
    for patterns, side, span, group in PIN_RULES[level]:
        low, high = pin_span(die, side, span)
        lines.append("")
        lines.append(f"# {patterns}: {side} edge, {span}")
        if low == high:
            layer = "M5" if side in ("north", "south") else "M4"
            edge = {"north": die[3], "south": die[1], "west": die[0], "east": die[2]}[side]
            location = (low, edge) if side in ("north", "south") else (edge, low)
            lines.append(f"foreach name [take_ports {{{patterns}}}] {{")
            lines.append(f"    place_pin -pin_name $name -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} -pin_size {{0.024 0.6}} -force_to_die_boundary")
            lines.append("}")
        else:
            order = " -group -order" if group else ""
            region = "*" if span == "all" else f"{low:.3f}-{high:.3f}"
            lines.append(f"set_io_pin_constraint -pin_names [take_ports {{{patterns}}}] -region {EDGE_REGION[side]}:{region}{order}")
    return "\n".join(lines) + "\n"


def area_mk(outline):
    return ("export DIE_AREA = %s\nexport CORE_AREA = %s\n"
            % (" ".join(f"{v:.3f}" for v in outline["die"]), " ".join(f"{v:.3f}" for v in outline["core"])))


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan Tcl of one level.")
    parser.add_argument("level", choices=["esu_bank", "elorn_esu"])
    parser.add_argument("out", type=Path, help="folder for area.mk, macros.tcl and pins.tcl")
    parser.add_argument("--bank-lef", type=Path, help="the bank's abstract, for the top")
    args = parser.parse_args()

    if args.level == "esu_bank":
        outline = bank_outline()
        macros, pins = bank_tcl(outline), pins_tcl(args.level, outline["die"])
        die, core = outline["die"], outline["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        summary = (f"esu_bank: die {die[2]:.3f} x {die[3]:.3f} um, core {core_area:.0f} um2, "
                   f"macros {outline['macro_area']:.0f} um2")
    else:
        if not args.bank_lef:
            parser.error("the top needs --bank-lef")
        outline = top_outline(args.bank_lef)
        macros, pins = top_tcl(outline), pins_tcl(args.level, outline["die"])
        (args.out / "blockages.tcl").parent.mkdir(parents=True, exist_ok=True)
        (args.out / "blockages.tcl").write_text(blockages_tcl())
        die = outline["die"]
        summary = (f"elorn_esu: die {die[2]:.3f} x {die[3]:.3f} um, west column {outline['west_column']:.3f} um, "
                   f"spine {outline['spine'][3] - outline['spine'][1]:.3f} um")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "area.mk").write_text(area_mk(outline))
    (args.out / "macros.tcl").write_text(macros)
    (args.out / "pins.tcl").write_text(pins)
    print(summary)


if __name__ == "__main__":
    main()
