proc fail {message} {
    puts stderr "handoff_flat_ports.tcl: $message"
    exit 1
}

proc ps {seconds} {
    format %.2f [sta::time_sta_ui $seconds]
}

# LIBRARIES AND NETLISTS
foreach liberty $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty
}
foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
}
if {[catch {link_design $::env(HANDOFF_DESIGN)} message]} {
    fail "$::env(HANDOFF_DESIGN) does not link: $message"
}

# A netlist without its partition still links, with black boxes
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
    if {![string match TAPCELL_* [get_property $cell ref_name]]} {
        fail "[get_full_name $cell] ([get_property $cell ref_name]) has no definition"
    }
}

# CONSTRAINTS
# As for the timing model: the view mode, propagated clocks from a source latency of 0, and no
# derates. Uncertainty and CRPR do not enter the arcs.
set ::esu_mode view
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# PARASITICS
# After the SDC, because a load set later is timed wrongly until the SPEF is read again
read_spef $::env(HANDOFF_SPEF)
if {$::env(HANDOFF_PARTITION) ne ""} {
    set partitions [get_cells -filter "ref_name == $::env(HANDOFF_PARTITION)" *]
    if {![llength $partitions]} {
        fail "no instance of $::env(HANDOFF_PARTITION)"
    }
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(HANDOFF_PARTITION_SPEF)
    }
}

# PORTS
# Arcs of the model hang on the clock's port, so each clock is named by its source
set clock_ports {}
set clock_port {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
        dict set clock_port [get_name $clock] [get_full_name $source]
    }
}
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]

set out [open $::env(HANDOFF_OUT) w]
puts $out "# kind\tport\tcheck\trelated_pin\tedge\tps\tendpoint"

# INPUTS
# Setup: data delay less the capture clock's latency plus the check. Hold: latency less data delay
# plus the check. The largest over the endpoints of each clock edge, as the model keeps. The data
# delay counts from the port, so the SDC's input delay drops out.
foreach port $inputs {
    set name [get_full_name $port]
    set worst {}
    foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [$end target_clk]
        if {$clock eq "NULL"} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
            set check setup
            set margin [expr {$data - $latency + [$end margin]}]
        } else {
            set check hold
            set margin [expr {$latency - $data + [$end margin]}]
        }
        set edge [string map {^ rise v fall} [[$end target_clk_edge] transition]]
        set key [list $check [get_name $clock] $edge]
        if {![dict exists $worst $key] || [lindex [dict get $worst $key] 0] < $margin} {
            dict set worst $key [list $margin [get_full_name [$end pin]]]
        }
    }
    dict for {key value} $worst {
        lassign $key check clock edge
        lassign $value margin endpoint
        puts $out [join [list input $name $check [dict get $clock_port $clock] $edge [ps $margin] $endpoint] \t]
    }
}

# OUTPUTS
# The latest arrival at the pin after each clock edge, counted from the edge at the clock's source
sta::find_timing
set clocks [lmap clock [all_clocks] {get_name $clock}]
set input_names [lmap port [all_inputs] {get_full_name $port}]
foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set latest {}
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
            if {$clock ni $clocks} continue
            if {[get_full_name [[$path start_path] pin]] in $input_names} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
            set key [list $clock $edge]
            if {![dict exists $latest $key] || [dict get $latest $key] < $arrival} {
                dict set latest $key $arrival
            }
        }
        $paths finish
    }
    dict for {key arrival} $latest {
        lassign $key clock edge
        puts $out [join [list output $name clock_to_output [dict get $clock_port $clock] $edge [ps $arrival] -] \t]
    }
}

close $out
