# EXCEPTION RECORD
# write_sdc drops every comment, so each exception command is wrapped to note the file and line it
# was called from and its arguments, with design objects by kind and name. The reasons are put
# back from that record once the SDC is written.
namespace eval handoff {
    variable record [open $::env(HANDOFF_RECORD) w]
    variable kinds {Port ports Pin pins Clock clocks Instance cells Net nets LibertyCell lib_cells LibertyPort lib_pins}
}

proc handoff::word {value} {
    set objects {}
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] || ![dict exists $::handoff::kinds $type]} {
            return $value
        }
        lappend objects "[dict get $::handoff::kinds $type]:[get_full_name $item]"
    }
    if {![llength $objects]} {
        return $value
    }
    return "@[join [lsort -unique $objects] |]"
}

# The frame of the SDC line that called the command: the nearest sourced one that starts with it
proc handoff::caller {command} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source"} continue
        if {[lindex [split [string trim [dict get $frame cmd]]] 0] eq $command} {
            return "[dict get $frame file]:[dict get $frame line]"
        }
    }
    return -
}

proc handoff::note {command arguments} {
    set words [lmap word $arguments {handoff::word $word}]
    puts $::handoff::record [join [list $command [handoff::caller $command] {*}$words] \t]
}

# OpenSTA reads each frame's command as a list to name the SDC line in its messages, so every line
# of the wrapper must parse as one
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
                 set_disable_timing set_clock_groups set_clock_sense set_sense set_data_check
                 create_clock create_generated_clock} {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::handoff::original_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        handoff::note COMMAND $args
        set call [linsert $args 0 ::handoff::original_COMMAND]
        uplevel 1 $call
    }]
}

# CORNERS
# The port budgets take the register clock pin nearest the mean arrival at every corner at once
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
    foreach library $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(HANDOFF_ODB)
foreach corner $::env(HANDOFF_CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::esu_mode $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
close $handoff::record

report_checks -path_delay min_max -format end -group_path_count 3
write_sdc -no_timestamp $::env(HANDOFF_OUT)
