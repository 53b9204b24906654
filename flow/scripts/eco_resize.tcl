# SECOND ECO ROUND: CHANGES IN PLACE, ROUTING OF THE CHANGED NETS ONLY
# The ECO stage (eco.tcl) routes every signal net again from its guides, and that moves wires that it
# did not change: on the clean rebuild C4 the net from an INVx1 of column 2's aligners to bank 3's
# port_chunk[6] grew from 11.5 to 19.3 fF, and its driver read 323.2 ps against the 320 ps limit.
# This round reads the extraction of the ECO stage's result (flow/scripts/eco_extract.tcl, a session
# of its own), and
# - gives the input ports' paths ECO_INPUT_HOLD_MARGIN of hold above the stage's margin (see INPUT
#   HOLD below),
# - moves the top's cells on each path with less than ECO_SETUP_MARGIN of setup to a faster threshold
#   (see SETUP MARGIN below),
# - changes the driver of each slew or load miss to a faster threshold or the smallest larger cell
#   of its family that brings its net under 95% of the limit without adding a miss elsewhere.
# A driver is first tried at a faster threshold, which keeps its footprint and wires. Only cells
# that are new or of another size are legalized, and only their nets and those of their neighbours
# are routed again; every other net keeps its wires, unless the router stops at DRT-1231, when all
# nets are routed again from their guides. A result that its own extraction reads worse than its
# input is not kept: the input is copied and the script exits with status 3 (see flow/flow.mk). After
# routing, the setup margin and the slew limit are read again on the round's own extraction and
# repaired by threshold swaps only (see AFTER ROUTING).
set eco2_dir [file dirname [file normalize [info script]]]
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_ODB_IN)
read_sdc $::env(ECO_SDC)
foreach pattern $::env(ECO_DONT_USE) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}
source $::env(ECO_RC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# New nets are estimated from their placement, every other net is read from the extraction
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]
set eco_input_hold_margin [expr {[info exists ::env(ECO_INPUT_HOLD_MARGIN)] ? $::env(ECO_INPUT_HOLD_MARGIN) : 0.0}]
set eco_slew_fraction 0.95

# Setup is read with the scan enable held low, as in the ECO stage and sign-off's functional mode
proc eco2_status {label} {
    set port [get_ports -quiet scan_en]
    if {[llength $port]} {
        set_case_analysis 0 $port
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {[llength $port]} {
        unset_case_analysis $port
    }
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set test_hold $hold
    if {[llength [get_ports -quiet tck]]} {
        set_case_analysis 1 [get_ports test_mode]
        set test_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set_case_analysis 0 [get_ports test_mode]
    }
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "eco2: %s setup %.1f ps (scan enable low), hold %.1f ps, test-mode hold %.1f ps, %d slew and %d capacitance misses" \
        $label $setup $hold $test_hold $slews $caps]
    if {$slews > 0 || $caps > 0} {
        report_check_types -max_slew -max_capacitance -violators
    }
    return [list $setup [expr {min($hold, $test_hold)}] [expr {$slews + $caps}]]
}

# The misses that report_check_types lists, as {kind pin limit}
proc eco2_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set misses {}
    set kind {}
    foreach line [split $text "\n"] {
        if {$line eq "max slew"} {
            set kind slew
        } elseif {$line eq "max capacitance"} {
            set kind capacitance
        } elseif {[regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit]} {
            if {$kind eq {}} {
                error "eco2: violator before a section header: $line"
            }
            lappend misses [list $kind $pin $limit]
        } elseif {[string match "*VIOLATED*" $line]} {
            error "eco2: unparsed violator line: $line"
        }
    }
    return $misses
}

# Larger cells of the same family and threshold, smallest first, leaving out the flow's dont-use cells
proc eco2_larger {cell} {
    set name [get_name $cell]
    if {![regexp {^(.*)x([0-9p]+)_(ASAP7_75t_[A-Z]+)$} $name -> base size suffix]} {
        return {}
    }
    set current [string map {p .} $size]
    set larger {}
    foreach candidate [get_lib_cells -quiet */${base}x*_$suffix] {
        set other [get_name $candidate]
        if {[regexp "^${base}x(\[0-9p\]+)_${suffix}\$" $other -> drive]
            && [string map {p .} $drive] > $current && ![get_property $candidate dont_use]} {
            lappend larger [list [string map {p .} $drive] $other]
        }
    }
    set names {}
    foreach entry [lsort -real -index 0 $larger] {
        if {[lindex $entry 1] ni $names} {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# The same cell at a faster threshold, which has the same footprint and pins, so that it needs
# neither legalization nor routing
proc eco2_faster {cell} {
    set name [get_name $cell]
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $name -> base threshold]} {
        return {}
    }
    set order {R L SL}
    set faster {}
    foreach other [lrange $order [expr {[lsearch -exact $order $threshold] + 1}] end] {
        set candidate [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$other] 0]
        if {$candidate ne {} && ![get_property $candidate dont_use]} {
            lappend faster [get_name $candidate]
        }
    }
    return $faster
}

proc eco2_in_place {old new} {
    regexp {^(.*)_ASAP7_75t_[A-Z]+$} $old -> old_base
    regexp {^(.*)_ASAP7_75t_[A-Z]+$} $new -> new_base
    return [expr {[info exists old_base] && [info exists new_base] && $old_base eq $new_base}]
}

proc eco2_net_of {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        return [get_nets -of_objects $pin]
    }
    return [get_nets -quiet $name]
}

proc eco2_worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set before [eco2_status before]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# INPUT HOLD
# The input ports' delays follow the mean clock arrival at the level's registers. Flat timing, which
# sees the banks' registers too, takes a reference pin about 7 ps earlier at FF than the top's
# sign-off: on C4, res_ready and rst_n read +1.9 and +2.2 ps of hold at FF in the top's sign-off and
# -5.1 and -4.7 ps flat. So each minimum input delay of the SDC is read ECO_INPUT_HOLD_MARGIN lower
# while hold is repaired, and put back after.
proc eco2_input_min_delays {offset} {
    set sdc [open $::env(ECO_SDC)]
    set count 0
    while {[gets $sdc line] >= 0} {
        if {[regexp {^set_input_delay\s+(-?[0-9.]+)\s+(.*-min.*)$} $line -> value rest]} {
            eval "set_input_delay [expr {$value + $offset}] $rest"
            incr count
        }
    }
    close $sdc
    return $count
}
if {$eco_input_hold_margin > 0} {
    set count [eco2_input_min_delays [expr {-$eco_input_hold_margin}]]
    puts [format "eco2: %d minimum input delays read %.1f ps lower" $count $eco_input_hold_margin]
    eco2_status "input margin"
    repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap
    if {[llength [get_ports -quiet tck]]} {
        set_case_analysis 1 [get_ports test_mode]
        repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap
        set_case_analysis 0 [get_ports test_mode]
    }
    eco2_status "input margin repaired"
    eco2_input_min_delays 0
}

# SETUP MARGIN
# Flat timing reads a bank's outputs a few picoseconds later than the top's sign-off does with the
# bank's timing model: on C4 and C5 the half-cycle scan path from u_bank4's closing lockup latch to
# the transport's second_lanes[53] SI read -2.4 ps flat at SS and passed at the top. Each endpoint
# with less than ECO_SETUP_MARGIN of setup (scan enable low) has the top's cells of its worst path
# moved one threshold faster (RVT to LVT, then LVT to SLVT), which keeps footprints and wires. A swap
# that leaves a hold path under the stage's hold margin is taken back. The swaps follow the input
# hold repair, since repair_timing after replace_cell stops with EST-0104 (inconsistent parasitics).
proc eco2_path_drivers {path_end} {
    set drivers {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        set odb_inst [[ord::get_db_block] findInst [get_full_name $inst]]
        if {$odb_inst eq "NULL"} {
            continue
        }
        set master [$odb_inst getMaster]
        # Registers, latches and clock gates keep their threshold, and the banks are blocks
        if {[$master isBlock] || [$master isSequential] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
            continue
        }
        lappend drivers $inst
    }
    return $drivers
}
proc eco2_setup_ends {margin} {
    set port [get_ports -quiet scan_en]
    if {[llength $port]} {
        set_case_analysis 0 $port
    }
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    set result {}
    foreach path_end $ends {
        lappend result [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
            [eco2_path_drivers $path_end]]
    }
    if {[llength $port]} {
        unset_case_analysis $port
    }
    return $result
}
proc eco2_hold_ends {margin} {
    set result {}
    foreach test_mode {0 1} {
        if {$test_mode && ![llength [get_ports -quiet tck]]} {
            continue
        }
        set_case_analysis $test_mode [get_ports test_mode]
        foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {![get_property $pin is_port]} {
                    dict set result [get_full_name [get_cells -of_objects $pin]] 1
                }
            }
        }
        set_case_analysis 0 [get_ports test_mode]
    }
    return [dict keys $result]
}
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
proc eco2_setup_swaps {label} {
    set eco_setup_margin $::eco_setup_margin
    set eco_hold_margin $::eco_hold_margin
    if {$eco_setup_margin <= 0} {
        return
    }
    set swapped [dict create]
    for {set round 1} {$round <= 3} {incr round} {
        set ends [eco2_setup_ends $eco_setup_margin]
        puts [format "eco2: setup margin round %d: %d endpoints under %.1f ps" $round [llength $ends] $eco_setup_margin]
        set count 0
        foreach end $ends {
            lassign $end endpoint slack drivers
            foreach inst $drivers {
                set name [get_full_name $inst]
                set cell [get_lib_cells -of_objects $inst]
                set faster [lindex [eco2_faster $cell] 0]
                if {$faster eq {} || [dict exists $swapped $name] && [dict get $swapped $name] eq "kept"} {
                    continue
                }
                if {![dict exists $swapped $name]} {
                    dict set swapped $name [get_name $cell]
                }
                replace_cell $inst [lindex [get_lib_cells */$faster] 0]
                puts [format "eco2: setup %.1f ps at %s: %s %s -> %s" $slack $endpoint $name [get_name $cell] $faster]
                incr count
            }
        }
        if {!$count} {
            break
        }
        # Swaps on a hold path under the margin are taken back and kept from further rounds
        foreach name [eco2_hold_ends $eco_hold_margin] {
            if {[dict exists $swapped $name] && [dict get $swapped $name] ne "kept"} {
                set inst [get_cells $name]
                puts "eco2: [get_name [get_lib_cells -of_objects $inst]] at $name taken back to [dict get $swapped $name] for hold"
                replace_cell $inst [lindex [get_lib_cells */[dict get $swapped $name]] 0]
                dict set swapped $name kept
            }
        }
    }
    foreach end [eco2_setup_ends $eco_setup_margin] {
        puts [format "eco2: setup margin left: %.1f ps at %s" [lindex $end 1] [lindex $end 0]]
    }
    eco2_status $label
}
eco2_setup_swaps "setup margin"

# SLEW AND LOAD
proc eco2_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
# With resize 0 only threshold swaps are tried, which need no routing
proc eco2_slew_repair {resize} {
foreach miss [eco2_violators] {
    lassign $miss kind name limit
    set net [eco2_net_of $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
        puts "eco2: $name has no driving cell, left"
        continue
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_lib_cells -of_objects $inst]
    set count [eco2_misses]
    set done 0
    set candidates [eco2_faster $cell]
    if {$resize} {
        lappend candidates {*}[eco2_larger $cell]
    }
    foreach larger $candidates {
        replace_cell $inst [lindex [get_lib_cells */$larger] 0]
        set worst [eco2_worst_slew $net]
        set now [eco2_misses]
        puts [format "eco2: %s miss at %s: %s %s -> %s, net at %.1f ps, %d misses (were %d)" \
            $kind $name [get_full_name $inst] [get_name $cell] $larger $worst $now $count]
        if {$now < $count && ($kind ne "slew" || $worst < $::eco_slew_fraction * $limit)} {
            set done 1
            break
        }
    }
    if {!$done} {
        replace_cell $inst $cell
        puts "eco2: [get_full_name $inst] left as [get_name $cell]"
    }
}
}
eco2_slew_repair 1
set repaired [eco2_status repaired]

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set moved {}
foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $masters $name] || ![eco2_in_place [dict get $masters $name] [[$inst getMaster] getName]]} {
        lappend moved $inst
    }
}
puts "eco2: [llength $changed] cells new or changed, [llength $moved] of them new or resized"
if {![llength $changed]} {
    puts "eco2: nothing changed, the database is copied unchanged"
    file copy -force $::env(ECO_ODB_IN) $::env(ECO_ODB_OUT)
    exit 0
}
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
    puts "eco2: dry run, nothing written"
    exit 0
}

# A threshold swap keeps the cell's footprint, pins and wires
if {![llength $moved]} {
    puts "eco2: threshold swaps only, no placement or routing"
    write_db $::env(ECO_ODB_OUT)
} else {

# PLACEMENT AND ROUTING OF THE NEW AND RESIZED CELLS
# On run C5's first attempt the router stopped with DRT-1231 ('does not have access point') on the
# SI pin of a flop beside a new cell, after 30 spacing markers on M1 and M2 had outlasted two
# passes, with only the changed cells' nets unrouted. So the new and resized cells keep a site free
# on each side, and the small signal nets of every cell within 3 um of them are routed again too.
# Cells that only changed threshold stay where they are, with their wires.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set padded [lmap inst $moved {get_cells [$inst getName]}]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set reach [expr {3 * [$block getDbUnitsPerMicron]}]
set windows {}
foreach inst $moved {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            lappend neighbours $inst
            break
        }
    }
}
set nets {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
}
foreach inst $neighbours {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 16} {
            lappend nets $net
        }
    }
}
set nets [lsort -unique $nets]
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco2: [llength $nets] nets routed again, of [llength $moved] new or resized cells and [llength $neighbours] cells beside them"
global_route -end_incremental

# DRT-1231 ('Pin ... does not have access point') stopped every routing in place on this routed top:
# C5's two attempts and C6's first start on u_front_end/u_transport/second_lanes[412] SI, and, once
# that cell's nets were unrouted too as 'signoff help closing' advises, C6's second attempt on
# another flop's D (u_front_end/u_unpack.lane_significand[370]), each after 30 minutes. So at the
# first DRT-1231 every wire except the supplies' is destroyed and all nets are routed again from
# their guides, as the ECO stage does; any other router error, or a second stop, keeps the input.
# ECO_ROUTE_IN_PLACE = 0 skips the attempt in place
proc eco2_unroute_all {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
set rerouted_all 0
if {[info exists ::env(ECO_ROUTE_IN_PLACE)] && !$::env(ECO_ROUTE_IN_PLACE)} {
    set count [eco2_unroute_all]
    set rerouted_all 1
    puts "eco2: no routing in place: all $count routed nets unrouted, routing again from their guides"
}
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(ECO_WORK)/eco_resize_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pin_name {}
    if {$message eq "DRT-1231"} {
        regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name
    }
    if {$pin_name eq {} || $rerouted_all} {
        puts "eco2: FAILED in detailed routing (attempt $attempt): $message"
        puts "eco2: the input database is copied unchanged"
        file copy -force $::env(ECO_ODB_IN) $::env(ECO_ODB_OUT)
        exit 3
    }
    set count [eco2_unroute_all]
    set rerouted_all 1
    puts "eco2: detailed routing attempt $attempt stopped at DRT-1231 on $pin_name; all $count routed nets unrouted, routing again from their guides"
}
set report [open $::env(ECO_WORK)/eco_resize_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {$markers > 0} {
    puts "eco2: FAILED, detailed routing left $markers markers (eco_resize_drc.rpt)"
    puts "eco2: the input database is copied unchanged"
    file copy -force $::env(ECO_ODB_IN) $::env(ECO_ODB_OUT)
    exit 3
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_ODB_OUT)
}

set written [dict create]
foreach inst [$block getInsts] {
    dict set written [$inst getName] [[$inst getMaster] getName]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $::env(ECO_WORK)/eco_resize.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_WORK)/eco_resize.spef
}

# AFTER ROUTING
# Routing, above all from the guides, moves wires. The setup margin and the slew limit are read again
# on the extraction, and repaired by threshold swaps only, which keep every wire, so the extraction
# stays valid. They are written to the database in a session of their own (eco_swap.tcl).
eco2_status routed
eco2_setup_swaps "routed, setup margin"
eco2_slew_repair 0
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict get $written $name] ne $master} {
        lappend swaps [list $name $master]
    }
}
if {[llength $swaps]} {
    set handle [open $::env(ECO_WORK)/eco_resize_swaps.txt w]
    foreach swap $swaps {
        puts $handle $swap
    }
    close $handle
    puts "eco2: [llength $swaps] threshold swaps after routing"
    exec env ECO_SWAPS=$::env(ECO_WORK)/eco_resize_swaps.txt openroad -no_init -exit $eco2_dir/eco_swap.tcl >@ stdout 2>@ stderr
}
set after [eco2_status after]

lassign $before setup_before hold_before misses_before
lassign $after setup_after hold_after misses_after
if {$setup_after < min($setup_before, 0.0) - 1.0 || $hold_after < min($hold_before, $eco_hold_margin) - 1.0
    || $misses_after > $misses_before} {
    puts "eco2: FAILED, the result is worse than its input and is not kept"
    file copy -force $::env(ECO_ODB_IN) $::env(ECO_ODB_OUT)
    exit 3
}
