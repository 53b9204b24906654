# ECO ON THE ROUTED DATABASE
# Repairs the last setup, hold and slew misses on extracted parasitics. Unchanged cells are locked
# while the new and resized ones are legalized. Detailed routing then runs on every signal net from
# its guides, the changed nets' guides coming from incremental global routing: run on a routed
# database with only the changed nets' wires removed, it routed all nets again over their old
# wires (over 800,000 markers) and crashed in its connectivity check (signal 11), on run B9 and again
# on run B10.
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_ODB_IN)
read_sdc $::env(ECO_SDC)

# The flow's list of cells left out. Without it, repair on C2's top buffered two long wires with
# HB1xp67 hold cells (186 and 181 ps at 354 ps of slew), which took setup from -49.6 to -179.8 ps.
foreach pattern $::env(ECO_DONT_USE) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}
source $::env(ECO_RC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
proc eco_extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    foreach corner {slow fast} {
        write_spef $::env(ECO_WORK)/eco_$corner.spef
        read_spef -corner $corner $::env(ECO_WORK)/eco_$corner.spef
    }
}
eco_extract

# Sign-off reads a few picoseconds apart from the flow's constraints, so the stage repairs anything
# within these margins (ps)
set ::eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]
set ::eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]

proc eco_status {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "eco: %s setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
        $label $setup $hold $slews $caps]
    set ::eco_result($label) [list $setup $hold $slews]
    set miss [expr {$setup < $::eco_setup_margin || $hold < $::eco_hold_margin || $slews > 0 || $caps > 0}]
    # At the top, shift and capture give the TAP's flops clk through the clock mux, and hold on
    # their paths into clk's registers is judged with test_mode at 1 (see post_cts.tcl)
    if {[llength [get_ports -quiet tck]]} {
        set_case_analysis 1 [get_ports test_mode]
        set test_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set_case_analysis 0 [get_ports test_mode]
        puts [format "eco: %s test-mode hold %.1f ps" $label $test_hold]
        set miss [expr {$miss || $test_hold < $::eco_hold_margin}]
    }
    return $miss
}

# Extraction re-encodes every signal wire and drops the router's patch shapes: written after it, the
# clean rebuild's bank read 15,190 M2 minimum-area and 3,040 M3 corner-spacing misses in sign-off.
# With nothing to repair the input is copied, and after a repair the database is written before
# the closing extraction.
if {![eco_status before]} {
    puts "eco: nothing to repair, the database is copied unchanged"
    file copy -force $::env(ECO_ODB_IN) $::env(ECO_ODB_OUT)
    exit 0
}

# EDITS
# Every cell that exists now is locked, and remembered with its master, so that afterwards the new
# and resized cells are known and only they are legalized
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
# The resizer estimates each net that it changes from its global route, and incremental global
# routing needs the routes of every net in memory: a routed database keeps only guides, and on the
# clean rebuild C1 the top's repair stopped at RSZ-0074 ('Failed to build tree from global routes')
# on the first net it changed, with or without the guides read back. So the design is routed
# globally again first. Unchanged nets keep their extracted parasitics.
# A global route or repair that stops with an error leaves the routed database as it was: the stage
# copies its input, says so, and exits with status 3, which make records as a failed ECO (see
# flow/flow.mk)
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
if {[catch {
    global_route -allow_congestion
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $::eco_hold_margin -skip_pin_swap
    if {[llength [get_ports -quiet tck]]} {
        set_case_analysis 1 [get_ports test_mode]
        repair_timing -hold -hold_margin $::eco_hold_margin -skip_pin_swap
        set_case_analysis 0 [get_ports test_mode]
    }
} message]} {
    puts "eco: FAILED in global route or repair: $message"
    puts "eco: the routed database is copied unchanged"
    file copy -force $::env(ECO_ODB_IN) $::env(ECO_ODB_OUT)
    exit 3
}

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        continue
    }
    lassign [dict get $before $name] master status
    if {[[$inst getMaster] getName] ne $master} {
        lappend changed $inst
        $inst setPlacementStatus PLACED
    }
}
foreach inst $changed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
}

# ROUTING
global_route -end_incremental
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr routed
    }
}
puts "eco: [llength $changed] cells new or resized, $routed nets routed again from their guides"
detailed_route -output_drc $::env(ECO_WORK)/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_ODB_OUT)

eco_extract
eco_status after

# A result worse than the input is not kept
lassign $::eco_result(before) setup_before hold_before slews_before
lassign $::eco_result(after) setup_after hold_after slews_after
if {$setup_after < min($setup_before, $::eco_setup_margin) - 1.0
    || $hold_after < min($hold_before, $::eco_hold_margin) - 1.0
    || $slews_after > $slews_before} {
    puts "eco: FAILED, the repaired database is worse than its input and is not kept"
    file copy -force $::env(ECO_ODB_IN) $::env(ECO_ODB_OUT)
    exit 3
}
