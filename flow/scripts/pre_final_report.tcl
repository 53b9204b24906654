# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, which stops the final drop analysis, so they take the
# values of the kit's extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# SUPPLY PORTS
# The top's grid is built without pins, so the chip could not reach its supply: each M9 strap of
# VDD and VSS becomes a pin of its net's port
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$block findBTerm $name] ne "NULL"} continue
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    set pins 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M9"} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
            incr pins
        }
    }
    if {$pins == 0} {
        error "pre_final_report: $name has no M9 strap for its port"
    }
    puts "pre_final_report: port $name with $pins pins on M9"
}

# NET NAMES
# A net that shares its name with an instance makes the written Verilog unreadable (Yosys: "Cannot
# add cell ... because a signal with the same name was already created"), as the first clock trunk
# named its nets after their buffers
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new "${name}_net"
    while {[$block findNet $new] ne "NULL"} {
        append new _
    }
    $net rename $new
    incr renamed
}
puts "pre_final_report: $renamed nets renamed apart from instances"
