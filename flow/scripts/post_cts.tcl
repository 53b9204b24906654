# REGISTER TREE
# The nets of the register tree below a root, through its buffers, stopping at the clock gates
proc tree_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set sink [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$sink getMaster] getName]]} {
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BANK CLOCK STRINGS
# A string of buffers from the tree net whose estimated arrival at the bank pin is nearest the aim
proc bank_clock_string {block inst nets aim dbu} {
    set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    lassign [pin_center [$inst findITerm clk]] pin_x pin_y
    set best_net NULL
    set best_error inf
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [pin_center $driver] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set stages [expr {max(1, int(ceil($distance / 60.0)))}]
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        # About 30 ps a stage for a buffer and its 60 um of M5
        set estimate [expr {$arrival + 30.0 * $stages}]
        set error [expr {abs($estimate - $aim) + 0.05 * $distance}]
        if {$error < $best_error} {
            set best_error $error
            set best_net $net
            set best [list $x $y $stages]
        }
    }
    lassign $best x y stages
    set from $best_net
    set buffers {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $buffer_master "clkbuf_bank_[$inst getName]_$stage"]
        set to [odb::dbNet_create $block "clk_bank_[$inst getName]_$stage"]
        $to setSigType CLOCK
        [$buffer findITerm A] connect $from
        [$buffer findITerm Y] connect $to
        set fraction [expr {($stage - 0.5) / $stages}]
        $buffer setLocation [expr {round($x + ($pin_x - $x) * $fraction)}] [expr {round($y + ($pin_y - $y) * $fraction)}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        set from $to
    }
    [$inst findITerm clk] connect $from
    return [list $buffers "from [$best_net getName] through $stages buffers"]
}

proc remove_bank_clock_string {block inst buffers} {
    [$inst findITerm clk] disconnect
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCKS
# Each SRAM joins the leaf net whose register is nearest its clock pin, so that it is clocked with
# the flops around it
foreach entry $::sram_clock_pins {
    lassign $entry inst root_name
    lassign [pin_center [$inst findITerm clk]] pin_x pin_y
    set best_net NULL
    set best_distance inf
    foreach net [tree_nets [$block findNet $root_name]] {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || ![string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_net $net
            }
        }
    }
    if {$best_net eq "NULL"} {
        error "post_cts: no register on the tree of $root_name for [$inst getName]"
    }
    [$inst findITerm clk] connect $best_net
    puts "post_cts: [$inst getName] clock on [$best_net getName], nearest flop [expr {$best_distance / double($dbu)}] um"
}

# TIMING AFTER THE TREE
# Port budgets need the tree's mean arrival, so the SDC is read again with the tree marked built
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(ESU_SDC)
estimate_parasitics -placement

# BANK CLOCKS
# A bank's flops sit behind its own tree, whose insertion delay its slow view gives as the
# max_clock_tree_path arc. Each bank's pin joins the tree net whose arrival, with the wire to the
# pin, comes nearest the top registers' mean arrival less that delay, so that both levels' flops
# are clocked together.
if {[llength $::bank_clock_pins]} {
    set handle [open $::env(ESU_BANK_SLOW_LIB)]
    set view [read $handle]
    close $handle
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> bank_insertion]} {
        error "post_cts: no max_clock_tree_path in $::env(ESU_BANK_SLOW_LIB)"
    }
    set root [[$block findBTerm clk] getNet]
    set nets [tree_nets $root]
    set arrivals {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
                lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
            }
        }
    }
    set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$register_arrival - $bank_insertion}]
    puts [format "post_cts: registers at %.1f ps on average, bank tree %.1f ps, bank pins wanted at %.1f ps" \
        $register_arrival $bank_insertion $target]

    # Each pin is driven through a string of buffers of its own, one every 60 um at most, so that the
    # wire to it loads no branch of the tree. The string is chosen from estimated delays, timed, and
    # chosen again against a corrected target until the pin's arrival is within 10 ps of the target.
    foreach entry $::bank_clock_pins {
        lassign $entry inst root_name
        set aim $target
        set best_miss inf
        for {set round 0} {$round < 4} {incr round} {
            set string [bank_clock_string $block $inst $nets $aim $dbu]
            estimate_parasitics -placement
            set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
            set miss [expr {$arrival - $target}]
            puts [format "post_cts: %s round %d, %s, pin at %.1f ps, %+.1f ps from the target" \
                [$inst getName] $round [lindex $string 1] $arrival $miss]
            if {abs($miss) < abs($best_miss)} {
                set best_miss $miss
                set best_aim $aim
            }
            if {abs($miss) <= 10.0 || $round == 3} {
                break
            }
            remove_bank_clock_string $block $inst [lindex $string 0]
            set aim [expr {$aim - $miss}]
        }
        if {$best_aim != $aim} {
            remove_bank_clock_string $block $inst [lindex $string 0]
            set string [bank_clock_string $block $inst $nets $best_aim $dbu]
        }

        # Neighbouring banks pass the ring in one cycle with little to spare, so the string's
        # buffers are then resized, a step at a time, until the pin is within 3 ps of the target
        set sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
        estimate_parasitics -placement
        set miss [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $target}]
        for {set step 0} {$step < 8 && abs($miss) > 3.0} {incr step} {
            set best_change {}
            set best_trim $miss
            foreach buffer [lindex $string 0] {
                set master [[$buffer getMaster] getName]
                set index [lsearch $sizes [regsub {_ASAP7_75t_L$} $master ""]]
                foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
                    if {$other < 0 || $other >= [llength $sizes]} {
                        continue
                    }
                    $buffer swapMaster [[ord::get_db] findMaster "[lindex $sizes $other]_ASAP7_75t_L"]
                    set trial [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $target}]
                    if {abs($trial) < abs($best_trim)} {
                        set best_trim $trial
                        set best_change [list $buffer "[lindex $sizes $other]_ASAP7_75t_L"]
                    }
                    $buffer swapMaster [[ord::get_db] findMaster $master]
                }
            }
            if {$best_change eq {}} {
                break
            }
            [lindex $best_change 0] swapMaster [[ord::get_db] findMaster [lindex $best_change 1]]
            set miss $best_trim
        }
        puts [format "post_cts: %s trimmed to %+.1f ps from the target" [$inst getName] $miss]
    }
    estimate_parasitics -placement
}

# REPAIR
source [file join [file dirname [info script]] test_nets.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
