# LIBRARIES
# One corner a session, because with several loaded the fast model takes the slow clock-to-output
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# CONSTRAINTS AND PARASITICS
# The view mode sets no driving cell, which write_timing_model would count into every arc
set ::esu_mode view
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# The integrator's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

# MODEL
# The model must be written before anything is timed. After a report it keeps the SDC's output
# loads in every clock-to-output arc and adds the integrator's load on top (27 ps on the bank's
# bist_done at SS).
write_timing_model -library_name $::env(HANDOFF_LEVEL)_$::env(HANDOFF_CORNER) $::env(HANDOFF_OUT)
report_checks -path_delay min_max -format end -group_path_count 3
