# Each mode's file sets esu_mode and sources this one; the flow reads it alone
if {![info exists ::esu_mode]} {
    set ::esu_mode flow
}
set test_clock [expr {$::esu_mode in {shift capture}}]

# CLOCK
# Times in ps, loads in fF
set clk_period [expr {$test_clock ? 10000 : 943}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
switch $::esu_mode {
    func - mbist - view {
        # Functional and BIST modes hold the scan enable low, and so do the timing views
        set_case_analysis 0 [get_ports scan_en]
        # Test mode is off outside scan
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift holds the scan enable high
        set_case_analysis 1 [get_ports scan_en]
        # Scan runs in test mode
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # Capture leaves the scan enable free with its input delay below, so that its changes are
        # timed for setup and hold at every scan flop and clock gate
        # Scan runs in test mode
        set_case_analysis 1 [get_ports test_mode]
    }
    flow {
        # The flow leaves scan_en free so that repair sees the enable and shift paths, and keeps test mode off
        set_case_analysis 0 [get_ports test_mode]
        # The flow's wire estimate leaves out the vias of a routed net, which grow with its fanout:
        # a 57-load net in the pass stage read 107 ps of slew over its estimate in run B9. Repair
        # splits such nets before routing.
        set_max_fanout 24 [current_design]
        # The capture mode times the enable at the test period: 10,000 ps less its input delay there
        # leaves 5,850 ps, which bounds it here on top of this mode's input delay. Its hold is the
        # capture mode's, so repair sees it.
        set_max_delay 5850 -from [get_ports scan_en]
    }
    default {
        error "esu_bank.sdc: unknown mode $::esu_mode"
    }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so its own arcs get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# BOUNDARY
# A driver on clk would be counted into every arc of the timing views, so the flow leaves the clock
# pin undriven and the views no input at all
set driven [all_inputs]
if {$::esu_mode eq "flow"} {
    set driven [delete_from_list $driven [get_ports clk]]
}
if {$::esu_mode ne "view"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set bank_clock [at_mean_arrival clk]

# INPUTS FROM THE SPINE
# The top's bank-edge register (55 ps to Q) and up to 60 um of spine wire with two repeaters (110 ps)
# reach the pin by 165 ps, and 300 ps leaves room for the top's skew.
set spine_inputs [get_ports {rst_n bank_first bank_last dep_* port_* pass_start pass_set* pass_slot mem_* bist_start bist_select}]
set_input_delay {*}$bank_clock -max 300 $spine_inputs

# The top's registers are clocked with the banks' registers (15 ps of skew and 15 ps of OCV at FF,
# from the plan's clock budget), and their clock-to-output and wire take at least 35 ps, so data
# never arrives before this bank's mean arrival. The minimum of -20 ps keeps 20 ps of that in hand
# without the delay cells that -50 ps needed on every spine input.
set_input_delay {*}$bank_clock -min -20 $spine_inputs

# OUTPUTS TO THE SPINE
# The first digit-bus stage sits across the spine: 60 um with two repeaters (110 ps), the OR of a bank
# column (40 ps) and setup (25 ps), so 400 ps outside leaves 483 ps from the output register.
set spine_outputs [get_ports {digit* bist_done bist_fail* bist_signature*}]
set_output_delay {*}$bank_clock -max 400 $spine_outputs
set_output_delay {*}$bank_clock -min 0 $spine_outputs

# RING
# A hop between neighbouring banks has one cycle for the sender's register to ring_out, the wire
# between the pins, and the receiver's decode to its ring-in register. The budget is derived in the
# plan's ring section. The output delay is the part of the cycle that lies outside the sender, so
# 743 ps leaves it 170 ps from its clock to the pin. The input delay is what arrives from outside
# the receiver: the sender's 170 ps, 40 ps of wire, 20 ps of skew between neighbouring bank pins and
# 40 ps of OCV on the unshared clock paths, which leaves 643 ps from the pin to the register.
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$bank_clock -max 270 $ring_inputs
set_output_delay {*}$bank_clock -max 743 $ring_outputs

# Hold of a hop is covered by delay cells in the receiver, which take data up to 50 ps ahead of its
# mean arrival, and by a sender that keeps ring_out for 20 ps after its own mean arrival.
set_input_delay {*}$bank_clock -min -50 $ring_inputs
set_output_delay {*}$bank_clock -min -20 $ring_outputs

# SCAN
# scan_in comes straight from the top's scan_in pin through its input buffer, with no register or
# latch between: the tester's 40% of the period outside the top and 150 ps of buffer and wire to the
# bank pin. Its minimum is the spine inputs' -20 ps, since the pin's minimum of 0 is taken at the
# top's mean clock arrival.
set scan_budget [expr {0.4 * $clk_period + 150}]
set_input_delay {*}$bank_clock -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$bank_clock -min -20 [get_ports scan_in*]

# scan_out leaves the bank's own lockup latch for a top flop within 30 um (20 ps of wire and 25 ps
# of setup).
set_output_delay {*}$bank_clock -max 150 [get_ports scan_out*]
set_output_delay {*}$bank_clock -min 0 [get_ports scan_out*]

# TEST CONTROLS
# scan_en and test_mode come from the top's pins through its buffer tree: 40% of the period outside
# the top and 150 ps of tree. The minimum is the spine inputs' -20 ps, as for scan_in.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$bank_clock -max $scan_budget $test_inputs
set_input_delay {*}$bank_clock -min -20 $test_inputs
