# NETLISTS AND ABSTRACT
read_db $::env(HANDOFF_ODB)
write_verilog $::env(HANDOFF_DIR)/$::env(HANDOFF_LEVEL).v
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/$::env(HANDOFF_LEVEL)_pg.v
if {$::env(HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
