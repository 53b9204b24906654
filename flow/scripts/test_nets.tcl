# STATIC TEST NETS
# The flow holds test_mode at 0 by case analysis, and repair leaves a constant net as it is, so the
# top's test_mode reached 1.665 ns of slew on 99 pins in run A5. Repair sees the net here with the
# case analysis lifted, and it is set again after.
set test_mode_port [get_ports -quiet test_mode]
if {[llength $test_mode_port]} {
    unset_case_analysis $test_mode_port
    estimate_parasitics -placement
    repair_design
    set_case_analysis 0 $test_mode_port
    estimate_parasitics -placement
}
