# ECO ON THE ROUTED DATABASE
# Repairs the last setup, hold and slew misses on extracted parasitics and routes only the nets that
# it changed. Unchanged cells are locked while the new and resized ones are legalized, because a
# first version let legalization move neighbours whose wires were kept: detailed routing then found
# 2,659 nets with pins off their wires ("pin not visited") and crashed in its connectivity check of
# scan_en (signal 11).
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_ODB_IN)
read_sdc $::env(ECO_SDC)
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
set ::eco_setup_margin 5.0
set ::eco_hold_margin 3.0

proc eco_status {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "eco: %s setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
        $label $setup $hold $slews $caps]
    return [expr {$setup < $::eco_setup_margin || $hold < $::eco_hold_margin || $slews > 0 || $caps > 0}]
}

if {![eco_status before]} {
    puts "eco: nothing to repair, the database is written unchanged"
    write_db $::env(ECO_ODB_OUT)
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
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $::eco_hold_margin -skip_pin_swap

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
# Only nets with a pin on a new or resized cell lose their wires, and global routing then gives
# them new guides
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] cells new or resized, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_WORK)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract
eco_status after
write_db $::env(ECO_ODB_OUT)
