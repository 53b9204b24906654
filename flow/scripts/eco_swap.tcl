# THRESHOLD SWAPS ON A WRITTEN DATABASE
# eco_resize.tcl decides these swaps on the extraction of its own result, after it has written the
# database: extraction changes the wires' encoding in its session, so the database is not written
# there again. A threshold swap keeps the cell's footprint, pins and wires, so this session only
# changes masters. ECO_SWAPS holds one 'instance master' pair a line.
read_db $::env(ECO_ODB_OUT)
set block [ord::get_db_block]
set db [ord::get_db]
set handle [open $::env(ECO_SWAPS)]
set count 0
while {[gets $handle line] >= 0} {
    if {[llength $line] != 2} {
        error "eco_swap: unparsed line: $line"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_swap: no instance $name or master $master_name"
    }
    set old [[$inst getMaster] getName]
    regexp {^(.*)_ASAP7_75t_[A-Z]+$} $old -> old_base
    regexp {^(.*)_ASAP7_75t_[A-Z]+$} $master_name -> new_base
    if {![info exists old_base] || ![info exists new_base] || $old_base ne $new_base} {
        error "eco_swap: $name: $old to $master_name is not a threshold swap"
    }
    if {![$inst swapMaster $master]} {
        error "eco_swap: $name: swapMaster to $master_name failed"
    }
    unset old_base new_base
    incr count
}
close $handle
puts "eco_swap: $count threshold swaps written"
write_db $::env(ECO_ODB_OUT)
