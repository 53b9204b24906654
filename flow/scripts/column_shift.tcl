# ALIGNER COLUMNS
# Each column's aligners feed the two banks of their own column, but global placement draws the
# third column's toward their broadcast inputs in the west. An aligner cell that lands outside the
# spine over its own column is moved there by whole column widths, so the column keeps its own
# arrangement, and repair and legalization follow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [expr {round(3.0 * $dbu)}]
set spans {}
set spine_low 0
set spine_high 0
foreach column {0 1 2} north {5 4 3} {
    set south [$block findInst u_bank$column]
    set top [$block findInst u_bank$north]
    if {$south eq "NULL" || $top eq "NULL"} {
        error "column_shift: no bank u_bank$column or u_bank$north"
    }
    lappend spans [expr {[[$south getBBox] xMin] - $channel}] [expr {[[$south getBBox] xMax] + $channel}]
    set spine_low [[$south getBBox] yMax]
    set spine_high [[$top getBBox] yMin]
}
set moved 0
set members 0
foreach inst [$block getInsts] {
    if {![regexp {^u_front_end/g_column\\?\[(\d)\\?\]\.u_align_column/} [$inst getName] -> column]} continue
    incr members
    lassign [lrange $spans [expr {2 * $column}] [expr {2 * $column + 1}]] low high
    lassign [$inst getLocation] x y
    set width [expr {$high - $low - [[$inst getMaster] getWidth]}]
    set new_x $x
    while {$new_x < $low} { set new_x [expr {$new_x + $width}] }
    while {$new_x > $low + $width} { set new_x [expr {$new_x - $width}] }
    set new_y [expr {min(max($y, $spine_low), $spine_high - [[$inst getMaster] getHeight])}]
    if {$new_x != $x || $new_y != $y} {
        $inst setLocation $new_x $new_y
        incr moved
    }
}
if {$members == 0} {
    error "column_shift: no aligner cell found"
}
puts "column_shift: $moved of $members aligner cells moved into their own column"
