# BANK VIEWS
# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
# The SDC's view mode sets no driving cell, which write_timing_model would count into every arc.
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)
set ::esu_mode view
read_sdc $::env(VIEW_SDC)
# Views for the top's synthesis come from the placed bank, before it has parasitics of its own
if {$::env(VIEW_SPEF) eq "placement"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(VIEW_SPEF)
}
set_propagated_clock [all_clocks]

# The top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
# The model is written before any report, which would leave the SDC's output load counted into
# the output arcs (bist_done at SS read 404 ps for 377)
write_timing_model -library_name esu_bank_$::env(VIEW_CORNER) $::env(VIEW_DIR)/esu_bank_$::env(VIEW_CORNER).lib
report_checks -path_delay min_max -format end -group_path_count 3
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/esu_bank.lef
}
