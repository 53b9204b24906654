read_db $::env(HANDOFF_ODB)

# PHYSICAL CELLS
# Fill, decap and tap cells have no signal pin. They stay in the netlist with supplies, which LVS
# reads, and leave the logical one, which has no timing view for them.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set mterm
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}

# NETLISTS AND ABSTRACT
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$::env(HANDOFF_LEVEL).v
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/$::env(HANDOFF_LEVEL)_pg.v
if {$::env(HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
