# SCAN FLOP SWAP
# Every DFFHQN flop becomes the SDFH of the same drive and Vt, and every DFFLQN the SDFL. Both
# pairs have QN only, so the data polarity does not change. SE goes to scan_en. SI is tied to the flop's own QN until the chains
# are stitched in placement order after global placement, which keeps the flop's function in
# shift mode well defined and leaves no input floating.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en in [$block getName]"
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $name -> edge drive vt]} {
        continue
    }
    set scan_name "SDF${edge}x${drive}_ASAP7_75t_${vt}"
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no $scan_name for [$inst getName]"
    }
    # The masters differ in pins, so a new instance takes over the old one's name, place and nets
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set scan_inst [odb::dbInst_create $block $scan_master "${inst_name}__scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "scan_swap: $inst_name has nothing on $pin"
        }
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    $scan_inst setOrient $orient
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan_swap: $swapped flops swapped to SDFH or SDFL, $left plain flops left"
if {$left} {
    error "scan_swap: $left flops have no scan twin"
}
