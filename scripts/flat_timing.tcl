set mode $::env(FLAT_MODE)
set report [open $::env(FLAT_REPORT) w]

proc section {name} {
    flush $::report
    puts $::report "== $name"
}

proc fail {message} {
    puts $::report "== error"
    puts $::report $message
    close $::report
    puts stderr "flat_timing.tcl: $message"
    exit 1
}

# Capture a report command's text in the report file
proc capture {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "$args: $message"
    }
    puts -nonewline $::report $text
}

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

section session
puts $report "mode $mode"
puts $report "corner $::env(FLAT_CORNER)"

# LIBRARIES
foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
}

# NETLISTS
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design elorn_esu} message]} {
    fail "elorn_esu does not link: $message"
}

# The linker makes a black box of every cell that it can't find, so a netlist without its bank
# still links. Only the tap cells, which have no timing view, may stay black boxes.
set unknown {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
    set name [get_property $cell ref_name]
    if {![string match TAPCELL_* $name]} {
        dict lappend unknown $name [get_full_name $cell]
    }
}
dict for {name cells} $unknown {
    fail "[llength $cells] instances of $name have no definition, among them [lrange $cells 0 2]"
}

set banks [get_cells -filter "ref_name == esu_bank" *]
if {[llength $banks] != 6} {
    fail "found [llength $banks] instances of esu_bank instead of 6"
}
section netlist
puts $report "banks [lsort [lmap bank $banks {get_full_name $bank}]]"
puts $report "leaf cells [llength [get_cells -hierarchical -filter {is_hierarchical == 0} *]]"

# PARASITICS
section parasitics
if {$::env(FLAT_TOP_SPEF) eq ""} {
    puts $report "none"
} else {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach bank $banks {
        read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    puts -nonewline $report $annotation

    # An input port that nothing reads (reg_wdata above bit 1) has no parasitics and needs none
    set loaded {}
    foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
        set name [string trim $name]
        set pins [[sta::find_pin $name] connected_pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                lappend loaded $name
                break
            }
        }
        $pins finish
    }
    puts $report "loaded unannotated drivers [llength $loaded] $loaded"
}

# CONSTRAINTS
# The mean arrival that the port budgets count from needs the tree propagated while the SDC is read
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The bank's own constraints give the SRAM, which has a typical view only, 10% either way. The
# top's constraints never see the SRAM, so the flat view adds the same derates.
set sram [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# SLACK
set paths $::env(FLAT_PATHS)
if {$::env(FLAT_TIMING)} {
    section setup
    capture report_worst_slack -max -digits 1
    capture report_tns -max -digits 1
    puts $report "violating endpoints [sta::endpoint_violation_count max]"

    section hold
    capture report_worst_slack -min -digits 1
    capture report_tns -min -digits 1
    puts $report "violating endpoints [sta::endpoint_violation_count min]"

    report_checks -path_delay max -group_path_count $paths -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $::env(FLAT_OUTPUT).setup.rpt
    report_checks -path_delay min -group_path_count $paths -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $::env(FLAT_OUTPUT).hold.rpt
}

# CLOCK SINKS
# Every register clock pin (flops, latches and SRAM clocks, in the top and in the banks) gets the
# arrival of its active edge from each clock that reaches it, less the edge's time at the source.
proc active_transition {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

proc latencies {vertex transition side} {
    set found {}
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        if {[dict exists $found $clock]} {
            set latency [tcl::mathfunc::$side $latency [dict get $found $clock]]
        }
        dict set found $clock $latency
    }
    $paths finish
    return $found
}

if {$::env(FLAT_CLOCKS)} {
    sta::find_timing
    set sinks [open $::env(FLAT_OUTPUT).sinks w]
    puts $sinks "# pin clock transition late_ps early_ps slew_ps"
    set count 0
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set transition [active_transition $vertex]
        if {$transition eq ""} continue
        set early [latencies $vertex $transition min]
        set slew [ps [$vertex slew $transition max]]
        dict for {clock late} [latencies $vertex $transition max] {
            puts $sinks "[get_full_name $pin] $clock $transition [ps $late] [ps [dict get $early $clock]] $slew"
            incr count
        }
    }
    close $sinks
    section clocks
    puts $report "sinks $count"
    capture report_clock_skew -setup -digits 1
    capture report_clock_skew -hold -digits 1
}

section end
close $report
