# ECO ON THE ROUTED DATABASE
# At the top it first trims the clock trunk's column taps on extracted parasitics (see CLOCK TRUNK
# TRIM). Then it repairs the last setup, hold and slew misses on extracted parasitics. Unchanged
# cells are locked while the new and resized ones are legalized. Detailed routing then runs on
# every signal net from its guides, the changed nets' guides coming from incremental global
# routing: run on a routed database with only the changed nets' wires removed, it routed all nets
# again over their old wires (over 800,000 markers) and crashed in its connectivity check
# (signal 11), on run B9 and again on run B10.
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

# A copy of a corner's SPEF without the named nets, whose pins the stage has changed: read over the
# placement estimate, it leaves those nets estimated and every other net extracted
proc eco_spef_without {corner names} {
    set source $::env(ECO_WORK)/eco_$corner.spef
    set target $::env(ECO_WORK)/eco_${corner}_kept.spef
    if {![llength $names]} {
        return $source
    }
    set in [open $source]
    set out [open $target w]
    set left [dict create]
    foreach name $names {
        dict set left $name 1
    }
    set skip [dict create]
    set in_map 0
    set dropping 0
    while {[gets $in line] >= 0} {
        if {$line eq "*NAME_MAP"} {
            set in_map 1
        } elseif {[regexp {^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)} $line]} {
            set in_map 0
        }
        if {$in_map && [regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name] && [dict exists $left $name]} {
            dict set skip $index 1
            dict unset left $name
        }
        if {[regexp {^\*D_NET\s+(\S+)} $line -> index]} {
            set dropping [dict exists $skip $index]
        }
        if {!$dropping} {
            puts $out $line
        } elseif {[string match {\*END*} $line]} {
            set dropping 0
        }
    }
    close $in
    close $out
    if {[dict size $left]} {
        error "eco: nets [dict keys $left] are not in $source"
    }
    return $target
}

# Sign-off reads a few picoseconds apart from the flow's constraints, so the stage repairs anything
# within these margins (ps)
set ::eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]
set ::eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]
# Repair judges a net that it changes by its placement estimate, which read 4 driver pins of C2's
# top under 320 ps that extraction put at up to 337 ps, so slew and load keep the flow's margin (%)
set ::eco_slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]

# Setup is judged and repaired with the scan enable held low, as sign-off's functional mode holds
# it, so that the enable's own paths, which the flow's constraints leave free, do not count. Hold
# keeps the flow's view, which covers the paths of every mode. The scan inputs stay timed at the
# functional period even so: on trial C3, with the enable held low, the worst endpoint after the
# trunk trim was column 0's aligner mem_context[11]/SI, fed from column 2's bank.
proc eco_functional {on} {
    set port [get_ports -quiet scan_en]
    if {![llength $port]} {
        return
    }
    if {$on} {
        set_case_analysis 0 $port
    } else {
        unset_case_analysis $port
    }
}

proc eco_setup {} {
    eco_functional 1
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    eco_functional 0
    return $setup
}

proc eco_status {label} {
    set setup [eco_setup]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "eco: %s setup %.1f ps (scan enable low), hold %.1f ps, %d slew and %d capacitance misses" \
        $label $setup $hold $slews $caps]
    set ::eco_result($label) [list $setup $hold $slews]
    if {$slews > 0 || $caps > 0} {
        report_check_types -max_slew -max_capacitance -violators
    }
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

# CLOCK TRUNK TRIM
# The top's trunk is balanced at the tree on the flow's estimate, which prices every clock wire as
# M5. Routed, its light-load stages ran faster than estimated, and on the clean rebuild C2 column 2's
# bank pins arrived about 30 ps before the other columns' at SS, which was most of the top's setup
# miss (runs/closure.rst, "the clock trunk routed against its estimate"). Resizing the tap's driver
# on C2's extraction moved column 2's bank pins by -9.8 to +1.1 ps, never later. So the bank pins
# behind each tap are compared on the extracted parasitics, and a tap whose banks arrive more than
# 5 ps before the latest tap's gets stages of its driver's type right after that driver, one at a
# time, each kept only when it leaves the tap nearer the latest and worst setup no worse. On trial
# C3 the stage at column 2's tap brought its banks from -26.9 to -2.5 ps but took setup from -13.8
# to -27.3 ps, on a scan path that column 2's bank launches from its closing lockup latch on the
# falling edge into column 0's aligners, so no stage was kept there. Returns the nets whose pins
# changed.
proc eco_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driver"
}

# The clock net that a bank's string hangs on
proc eco_tap_net {bank} {
    set net [[$bank findITerm clk] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [eco_net_driver $net]
        if {![string match clkbuf_bank_* [$driver getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    error "eco: no tap above [$bank getName]"
}

# Mean arrival at SS of the bank pins behind each tap
proc eco_tap_means {} {
    set block [ord::get_db_block]
    set taps [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "esu_bank"} {
            set tap [eco_tap_net $inst]
            dict lappend taps [$tap getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        }
    }
    set means [dict create]
    dict for {tap arrivals} $taps {
        dict set means $tap [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    }
    return $means
}

# Parasitics after a change: the placement estimate, with the extraction read over it for every
# net but the changed ones
proc eco_retime {changed} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner [eco_spef_without $corner $changed]
    }
}

proc eco_add_stage {tap} {
    set block [ord::get_db_block]
    set net [$block findNet $tap]
    set driver [eco_net_driver $net]
    set index 1
    while {[$block findInst "clkbuf_eco_${tap}_$index"] ne "NULL"} {
        incr index
    }
    set name "clkbuf_eco_${tap}_$index"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set inner [odb::dbNet_create $block ${name}_in]
    $inner setSigType CLOCK
    set output [$driver findITerm Y]
    $output disconnect
    $output connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    lassign [$driver getLocation] x y
    $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc eco_remove_stage {buffer} {
    set net [[$buffer findITerm Y] getNet]
    set inner [[$buffer findITerm A] getNet]
    set driver [eco_net_driver $inner]
    [$buffer findITerm Y] disconnect
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    [$driver findITerm Y] disconnect
    odb::dbNet_destroy $inner
    [$driver findITerm Y] connect $net
}

proc eco_trunk_trim {} {
    set means [eco_tap_means]
    if {[dict size $means] < 2} {
        return {}
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set setup [eco_setup]
    set changed {}
    dict for {tap mean} $means {
        set miss [expr {$mean - $latest}]
        puts [format "eco: tap %s, bank pins at %.1f ps at SS, %+.1f ps from the latest tap" $tap $mean $miss]
        for {set stage 1} {$stage <= 3 && $miss < -5.0} {incr stage} {
            set buffer [eco_add_stage $tap]
            set trial [lsort -unique [concat $changed $tap]]
            eco_retime $trial
            set after [expr {[dict get [eco_tap_means] $tap] - $latest}]
            set trial_setup [eco_setup]
            if {abs($after) < abs($miss) && $trial_setup >= $setup} {
                puts [format "eco: tap %s +1 stage (%s), %+.1f ps from the latest tap, setup %.1f ps" \
                    $tap [$buffer getName] $after $trial_setup]
                set miss $after
                set setup $trial_setup
                set changed $trial
            } else {
                puts [format "eco: tap %s, a stage would leave it %+.1f ps from the latest tap with setup %.1f ps (%.1f without), so none" \
                    $tap $after $trial_setup $setup]
                eco_remove_stage $buffer
                eco_retime $changed
                break
            }
        }
    }
    return $changed
}

# REGISTER GROUP TRIM
# The top's register groups hang on the west and column taps by strings that end on the nets
# clk_group_* (clock_trunk.tcl), balanced at the tree to the mean bank pin plus the bank view's
# max_clock_tree_path. The trim above moves only the bank taps, and on run D2 the west group's
# padding on M5 also routed faster than its estimate: routed, the west group clocked 72.1 ps and
# column 0's group 13.1 ps before that target at SS, which gave a flat skew of 147.1 ps and left one
# port register of column 2 64 ps from the port registers' mean (runs/closure.rst, "Register
# groups"). So each group's mean arrival is compared with the same target on the extraction, and an
# early group gets stages of its last string buffer's type ahead of its tree, as many as the
# measured delay of a stage asks for, and one fewer where that leaves the group nearer. The TAP's string is left alone, since its registers take clk only in test
# mode. Returns the nets whose pins changed, with those of the trim above.
proc eco_bank_insertion {} {
    foreach library $::env(ECO_SLOW_LIBS) {
        if {![string match */esu_bank_slow.lib $library]} continue
        set handle [open $library]
        set view [read $handle]
        close $handle
        if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> insertion]} {
            return $insertion
        }
        error "eco: no max_clock_tree_path in $library"
    }
    error "eco: no bank view among the slow libraries"
}

# Register clock pins below a net, through the tree's buffers and clock gates
proc eco_group_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks "[$inst getName]/CLK"
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $sinks
}

proc eco_group_miss {sinks insertion} {
    set block [ord::get_db_block]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "esu_bank"} {
            lappend banks [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        }
    }
    set arrivals [lmap pin $sinks {get_property [get_pins $pin] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    return [expr {$mean - [tcl::mathop::+ {*}$banks] / double([llength $banks]) - $insertion}]
}

proc eco_groups {} {
    set groups {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[string match clk_group_* $name] && $name ne "clk_group_tap"} {
            lappend groups $name
        }
    }
    return [lsort $groups]
}

proc eco_groups_early {} {
    set groups [eco_groups]
    if {![llength $groups]} {
        return 0
    }
    set insertion [eco_bank_insertion]
    set block [ord::get_db_block]
    foreach group $groups {
        if {[eco_group_miss [eco_group_sinks [$block findNet $group]] $insertion] < -8.0} {
            return 1
        }
    }
    return 0
}

proc eco_group_trim {changed} {
    set block [ord::get_db_block]
    set groups [eco_groups]
    if {![llength $groups]} {
        return $changed
    }
    set insertion [eco_bank_insertion]
    foreach group $groups {
        set sinks [eco_group_sinks [$block findNet $group]]
        if {![llength $sinks]} {
            error "eco: no registers below $group"
        }
        set miss [eco_group_miss $sinks $insertion]
        puts [format "eco: group %s, %d registers, %+.1f ps from the bank registers at SS" $group [llength $sinks] $miss]
        if {$miss > -8.0} continue

        set trial [lsort -unique [concat $changed $group]]
        set stages [list [eco_add_stage $group]]
        eco_retime $trial
        set after [eco_group_miss $sinks $insertion]
        set per_stage [expr {$after - $miss}]
        if {$per_stage < 2.0} {
            puts [format "eco: group %s, a stage moved it by %.1f ps, so none" $group $per_stage]
            eco_remove_stage [lindex $stages end]
            eco_retime $changed
            continue
        }
        # The first stage only unloads the string's last buffer, so a whole stage is measured on
        # the second (on D2's west group 8.7 ps and then 13.9 ps at SS)
        for {set round 0} {$round < 4 && $after < -0.5 * $per_stage} {incr round} {
            set count [expr {$round == 0 ? 1 : max(1, round(-$after / $per_stage))}]
            for {set index 0} {$index < $count} {incr index} {
                lappend stages [eco_add_stage $group]
            }
            eco_retime $trial
            set next [eco_group_miss $sinks $insertion]
            set per_stage [expr {max(2.0, ($next - $after) / double($count))}]
            set after $next
        }
        if {$after > 0.5 * $per_stage && [llength $stages] > 1} {
            eco_remove_stage [lindex $stages end]
            eco_retime $trial
            set fewer [eco_group_miss $sinks $insertion]
            if {abs($fewer) < abs($after)} {
                set stages [lrange $stages 0 end-1]
                set after $fewer
            } else {
                lset stages end [eco_add_stage $group]
                eco_retime $trial
                set after [eco_group_miss $sinks $insertion]
            }
        }
        set changed $trial
        puts [format "eco: group %s +%d stages (%.1f ps each), %+.1f ps from the bank registers, setup %.1f ps" \
            $group [llength $stages] $per_stage $after [eco_setup]]
    }
    return $changed
}

# Extraction re-encodes every signal wire and drops the router's patch shapes: written after it, the
# clean rebuild's bank read 15,190 M2 minimum-area and 3,040 M3 corner-spacing misses in sign-off.
# With nothing to repair the input is copied, and after a repair the database is written before
# the closing extraction.
# A top whose register groups stand early is trimmed and routed again even with no other miss
if {![eco_status before] && ![eco_groups_early]} {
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
    # Repair estimates the nets that it changes from their placement, as the flow does before global
    # routing (clock wires as M5), and every other net keeps its extracted parasitics, read over that
    # estimate (eco_retime). Without an estimate C2's repair timed its new nets by wire-load models
    # (EST-0027); with the global route's estimate the trial on C2 stopped at RSZ-0074 on an
    # untouched net.
    set_wire_rc -clock -layer M5
    set trimmed [eco_group_trim [eco_trunk_trim]]
    global_route -allow_congestion
    global_route -start_incremental
    eco_retime $trimmed
    eco_status trimmed
    repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_slew_margin
    eco_functional 1
    repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap
    eco_functional 0
    repair_timing -hold -hold_margin $::eco_hold_margin -skip_pin_swap
    if {[llength [get_ports -quiet tck]]} {
        set_case_analysis 1 [get_ports test_mode]
        repair_timing -hold -hold_margin $::eco_hold_margin -skip_pin_swap
        set_case_analysis 0 [get_ports test_mode]
    }
    # A second pass over what timing repair changed
    repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_slew_margin
    eco_status repaired
} message]} {
    puts "eco: FAILED in global route or repair: $message"
    puts "eco: the routed database is copied unchanged"
    file copy -force $::env(ECO_ODB_IN) $::env(ECO_ODB_OUT)
    exit 3
}

# A repair that the step's own timing reads worse than its input is not routed: the input is
# copied and the step exits with status 3, as for a failed repair
lassign $::eco_result(before) setup_before hold_before slews_before
lassign $::eco_result(repaired) setup_repaired hold_repaired slews_repaired
if {$setup_repaired < min($setup_before, $::eco_setup_margin) - 1.0
    || $hold_repaired < min($hold_before, $::eco_hold_margin) - 1.0
    || $slews_repaired > $slews_before} {
    puts "eco: FAILED, the repair reads worse than its input and is not routed"
    file copy -force $::env(ECO_ODB_IN) $::env(ECO_ODB_OUT)
    exit 3
}

# A trial run (ECO_DRY_RUN=1) stops here and writes nothing. On trial C3's routed top it read:
# before setup -13.8 ps, hold +7.5 ps, 5 slew misses; no stage kept; after repair setup -3.1 ps on
# the lockup latch's scan path, hold +7.5 ps, no slew miss (runs/closure.rst, trial C3).
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
    puts "eco: dry run, nothing written"
    exit 0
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
