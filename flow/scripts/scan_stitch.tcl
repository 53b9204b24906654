# SCAN CHAINS
# The chains are stitched by placement order once global placement has spread the cells. The order
# comes from scan_stitch.py, and this script only reads the flops and makes the connections.
set block [ord::get_db_block]
set db [ord::get_db]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set work_dir $::env(RESULTS_DIR)
set clk_net [[$block findBTerm clk] getNet]

# CLOCK BRANCHES
# In the top the TAP's flops hang on the clock mux, whose output carries clk in test mode
set tck_net NULL
foreach inst [$block getInsts] {
    if {[string match "*u_clock_mux.u_mux" [$inst getName]]} {
        set tck_net [[$inst findITerm Y] getNet]
    }
}

proc scan_json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set flop_lines {}
set scan_insts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF(H|L)x} $master -> edge]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set gate clk
    if {$clock eq $clk_net} {
        set branch clk
    } elseif {$tck_net ne "NULL" && $clock eq $tck_net} {
        set branch tck
    } else {
        # Bank flops sit behind clock gates on clk
        set driver [$clock getFirstOutput]
        if {$driver eq "NULL" || ![string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
            error "scan_stitch: [$inst getName] is clocked by [$clock getName], which is neither clk, a clock gate nor the TAP clock"
        }
        set branch clk
        set gate [[$driver getInst] getName]
    }
    lassign [$inst getLocation] x y
    set name [$inst getName]
    dict set scan_insts $name $inst
    lappend flop_lines "{\"name\": [scan_json_string $name], \"x\": [expr {$x / double($dbu)}], \"y\": [expr {$y / double($dbu)}], \"branch\": \"$branch\", \"gate\": [scan_json_string $gate], \"edge\": \"[expr {$edge eq {H} ? {rise} : {fall}}]\"}"
}

# START POINTS
# Before the pins are placed each chain starts where its pin will go: the bank's scan pins spread
# along its north edge, and the top's within 40 um of the southwest corner. Once they are placed, a
# second pass before the tree orders the chains again from the pins and the legal cell places.
proc scan_pin_xy {block name default} {
    set bterm [$block findBTerm $name]
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        return $default
    }
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set in_lines {}
set out_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$level eq "esu_bank"} {
        set x [expr {$die_width * (2 * $chain + 1) / (2.0 * $chain_count)}]
        lassign [scan_pin_xy $block "scan_in\[$chain\]" [list $x $die_height]] x y
        lappend in_lines "{\"xy\": \[$x, $y\]}"
    } else {
        set x [expr {2.0 + 38.0 * $chain / $chain_count}]
        lassign [scan_pin_xy $block "scan_in\[$chain\]" [list $x 0.0]] in_x in_y
        lassign [scan_pin_xy $block "scan_out\[$chain\]" [list [expr {$x + 0.5}] 0.0]] out_x out_y
        lappend in_lines "{\"xy\": \[$in_x, $in_y\]}"
        lappend out_lines "{\"xy\": \[$out_x, $out_y\]}"
    }
}

set bank_lines {}
set bank_lengths {}
set bank_out_lines {}
if {$level eq "elorn_esu"} {
    foreach index {0 1 2 3 4 5} {
        lappend bank_lines [scan_json_string u_bank$index]
        set bank [$block findInst u_bank$index]
        if {$bank eq "NULL"} {
            error "scan_stitch: no instance u_bank$index"
        }
        foreach bank_chain {0 1 2 3} {
            set box [[$bank findITerm "scan_out\[$bank_chain\]"] getBBox]
            lappend bank_out_lines "{\"xy\": \[[expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}], [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]\]}"
        }
    }
    set handle [open $::env(ESU_BANK_STITCH)]
    set bank_report [read $handle]
    close $handle
    set bank_lengths [regexp -all -inline {"flops": (\d+)} $bank_report]
    set bank_lengths [lmap {match count} $bank_lengths {set count}]
    if {[llength $bank_lengths] != 4} {
        error "scan_stitch: $::env(ESU_BANK_STITCH) gives [llength $bank_lengths] bank chains, not 4"
    }
}

set flop_file $work_dir/scan_flops.json
set handle [open $flop_file w]
puts $handle "{\"level\": \"$level\","
puts $handle " \"scan_in\": \[[join $in_lines ", "]\],"
puts $handle " \"scan_out\": \[[join $out_lines ", "]\],"
puts $handle " \"banks\": \[[join $bank_lines ", "]\],"
puts $handle " \"bank_scan_out\": \[[join $bank_out_lines ", "]\],"
puts $handle " \"bank_chain_lengths\": \[[join $bank_lengths ", "]\],"
puts $handle " \"flops\": \[\n  [join $flop_lines ",\n  "]\n \]}"
close $handle

set plan_file $work_dir/scan_stitch.plan
set report_file $work_dir/scan_stitch.json
puts [exec python3 [file join [file dirname [info script]] scan_stitch.py] $flop_file $plan_file $report_file]

# CONNECTIONS
proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {block inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set handle [open $plan_file]
set stitched 0
set latches 0
set named_latches [dict create]
set previous NULL
set previous_xy {0 0}
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    set kind [lindex $fields 0]
    set name [lindex $fields 1]
    switch $kind {
        chain {
            set chain $name
        }
        in {
            # The chain starts behind the port's input buffer. Port buffering skips a port that
            # reaches only a bank, so the stitch gives such a port a buffer of its own (19 top scan
            # inputs had none in run A6).
            set previous [scan_port_net $block $name]
            set loads [lsearch -all -inline -not [lmap iterm [$previous getITerms] {expr {[$iterm getIoType] eq "INPUT" ? [$iterm getInst] : ""}}] {}]
            if {[llength $loads] == 1 && [string match "input*" [[lindex $loads 0] getName]]} {
                set previous [[[lindex $loads 0] findITerm Y] getNet]
            } elseif {$level eq "elorn_esu"} {
                set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "input_scan_$chain"]
                set output [odb::dbNet_create $block "input_scan_${chain}_net"]
                foreach iterm [$previous getITerms] {
                    $iterm disconnect
                    $iterm connect $output
                }
                [$buffer findITerm A] connect $previous
                [$buffer findITerm Y] connect $output
                lassign [scan_pin_xy $block $name [list 2.0 2.0]] x y
                $buffer setLocation [expr {round($x * $dbu)}] [expr {round(max($y, 2.0) * $dbu)}]
                $buffer setPlacementStatus PLACED
                set previous $output
            }
        }
        flop {
            set inst [dict get $scan_insts $name]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            set previous_xy [$inst getLocation]
            incr stitched
        }
        latch {
            # A second pass keeps the latches of the first that its plan names again
            dict set named_latches $name 1
            set latch [$block findInst $name]
            if {$latch eq "NULL"} {
                set clock [expr {[lindex $fields 2] eq "tck" ? $tck_net : $clk_net}]
                set latch [odb::dbInst_create $block $latch_master $name]
                [$latch findITerm CLK] connect $clock
                [$latch findITerm Q] connect [odb::dbNet_create $block ${name}_q]
                $latch setLocation {*}$previous_xy
                $latch setPlacementStatus PLACED
            }
            set d [$latch findITerm D]
            $d disconnect
            $d connect $previous
            set previous [[$latch findITerm Q] getNet]
            incr latches
        }
        bank {
            set bank [$block findInst $name]
            set pin "scan_in\[[lindex $fields 2]\]"
            set iterm [$bank findITerm $pin]
            $iterm disconnect
            $iterm connect $previous
            set previous [scan_output_net $block $bank "scan_out\[[lindex $fields 2]\]" "scan_${name}_out[lindex $fields 2]"]
            set previous_xy [$bank getLocation]
        }
        out {
            # The port leaves its tie cell for the end of the chain, or keeps its output buffer
            set bterm [$block findBTerm $name]
            set old [$bterm getNet]
            set driver [expr {$old eq "NULL" ? "NULL" : [$old getFirstOutput]}]
            if {$driver ne "NULL" && [string match "output*" [[$driver getInst] getName]]} {
                set input [[$driver getInst] findITerm A]
                $input disconnect
                $input connect $previous
                continue
            }
            $bterm disconnect
            $bterm connect $previous
            if {$old ne "NULL"} {
                foreach iterm [$old getITerms] {
                    set tie [$iterm getInst]
                    if {[string match "TIE*" [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
                        odb::dbInst_destroy $tie
                    }
                }
                if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                    odb::dbNet_destroy $old
                }
            }
        }
        default {
            error "scan_stitch: unparsed plan line '$line'"
        }
    }
}
close $handle

# A lockup latch that an earlier pass made and this plan no longer names leaves the layout: its D
# pin still sits on the functional net of the element that it followed, and its Q net drives no
# chain. Every lockup latch that the stitch makes is named scan_lockup_*.
set dropped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "scan_lockup_*" $name] && ![dict exists $named_latches $name]} {
        lappend dropped $inst
    }
}
foreach inst $dropped {
    set q [[$inst findITerm Q] getNet]
    puts "scan_stitch: lockup latch [$inst getName] is not in this plan and is removed"
    odb::dbInst_destroy $inst
    if {$q ne "NULL" && [llength [$q getITerms]] == 0 && [llength [$q getBTerms]] == 0} {
        odb::dbNet_destroy $q
    }
}

# Buffers that repair put on the old chain nets are left without a load, and go with their nets
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            continue
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
    }
}
if {$removed} {
    puts "scan_stitch: $removed buffers left without a load removed"
}

# Top scan pins no longer drive a bank, so nets left without a load go
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set total [dict size $scan_insts]
puts "scan_stitch: $stitched of $total flops stitched, $latches lockup latches"
if {$stitched != $total} {
    error "scan_stitch: [expr {$total - $stitched}] flops left off the chains"
}
