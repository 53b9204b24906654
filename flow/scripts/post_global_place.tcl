# RING SENDERS
# The ring budget gives the sending bank 170 ps from its clock to ring_out, which only a register
# beside its pin can meet, so each ring_out register and the cells between it and the pin are moved
# to the pin's row before repair and legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match ring_out_* [$bterm getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [$bterm getNet]
    set x [expr {[$core xMax] - round(2.0 * $dbu)}]
    # Walk back from the pin through buffers and inverters to the register
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [$driver getMaster]
        set x [expr {$x - [$master getWidth]}]
        $driver setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
        incr moved
        if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} break
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
    }
}
puts "post_global_place: moved $moved ring sender cells to their pins"
