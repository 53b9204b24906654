# Each mode's file sets esu_mode and sources this one; the flow reads it alone
if {![info exists ::esu_mode]} {
    set ::esu_mode flow
}
set test_clock [expr {$::esu_mode in {shift capture}}]

# CLOCKS
# Times in ps, loads in fF
set clk_period [expr {$test_clock ? 10000 : 943}]
create_clock -name clk -period $clk_period [get_ports clk]

# In test mode the clock mux gives the TAP flops clk, so tck reaches no register and has no clock
if {!$test_clock} {
    create_clock -name tck -period 20000 [get_ports tck]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
switch $::esu_mode {
    func - mbist - view {
        # Functional and BIST modes hold the scan enable low, and so does the hand-off timing model
        set_case_analysis 0 [get_ports scan_en]
        # Test mode is off, so the clock mux passes tck
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift holds the scan enable high
        set_case_analysis 1 [get_ports scan_en]
        # Test mode selects clk at the clock mux
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # Capture leaves the scan enable free with its 40% input delay, so that its changes are timed
        # for setup and hold at every scan flop and clock gate, and both the capture and the shift
        # paths at the test period
        # Test mode selects clk at the clock mux
        set_case_analysis 1 [get_ports test_mode]
    }
    flow {
        # The flow leaves scan_en free so that repair sees the enable and shift paths, and keeps test mode off
        set_case_analysis 0 [get_ports test_mode]
        # The flow's wire estimate leaves out the vias of a routed net, which grow with its fanout
        set_max_fanout 24 [current_design]
        # The capture mode times the enable at the test period: 10,000 ps less its 40% input delay
        # leaves 6,000 ps, which bounds it here on top of this mode's input delay. Its hold is the
        # capture mode's, so repair sees it.
        set_max_delay 6000 -from [get_ports scan_en]
        # The TAP's falling-edge flops take clk's falling edge in test mode, so the capture mode
        # gives the enable half the test period less its input delay, 1,000 ps, less the flops'
        # setup and the uncertainty: about 900 ps from the pin to their SE pins. Here the bound
        # counts this mode's 377 ps input delay and no clock latency, which leaves the path
        # 1,150 - 377 - setup, about 730 ps, some 170 ps short of the capture mode's.
        set_max_delay 1150 -ignore_clock_latency -from [get_ports scan_en] \
            -to [all_registers -edge_triggered -fall_clock tck]
    }
    default {
        error "elorn_esu.sdc: unknown mode $::esu_mode"
    }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# BOUNDARY
# A driver on clk would be counted into every arc of the hand-off timing model, so that has none
if {$::esu_mode ne "view"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# OPERANDS
set operand_inputs [get_ports {op_valid op_data* op_lane_en* op_ctx* op_last}]
set_input_delay {*}$core_clock -max 425 $operand_inputs
set_input_delay {*}$core_clock -min 0 $operand_inputs
set_output_delay {*}$core_clock -max 380 [get_ports op_ready]
set_output_delay {*}$core_clock -min 0 [get_ports op_ready]

# RESULTS
set result_outputs [get_ports {res_valid res_data* res_flags* res_ctx*}]
set_output_delay {*}$core_clock -max 380 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs
set_input_delay {*}$core_clock -max 425 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]

# REGISTER PORT
# rst_n comes from the core's reset register beside the register file, so it shares this budget
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$core_clock -max 470 $register_inputs
set_input_delay {*}$core_clock -min 0 $register_inputs
set_output_delay {*}$core_clock -max 470 $register_outputs
set_output_delay {*}$core_clock -min 0 $register_outputs

# TAP
set tap_inputs [get_ports {tap_tms tap_tdi}]
if {$test_clock} {
    # The TAP is idle during scan test, and TDO leaves a falling-edge flop half a period after
    # its launch, so the TAP's output gets 20% of the test period
    set tap_clock $core_clock
    set tap_budget [expr {0.4 * $clk_period}]
    set tdo_budget [expr {0.2 * $clk_period}]
} else {
    set tap_clock [at_mean_arrival tck]
    set tap_budget 8000
    set tdo_budget $tap_budget
}
set_input_delay {*}$tap_clock -max $tap_budget $tap_inputs
set_input_delay {*}$tap_clock -min 0 $tap_inputs
set_output_delay {*}$tap_clock -max $tdo_budget [get_ports tap_tdo]
set_output_delay {*}$tap_clock -min 0 [get_ports tap_tdo]

# SCAN AND TEST CONTROLS
# The tester drives the scan pins from the same timing set as the TAP, so they get 40% of the period
# of clk, which shifts them in test mode and leaves them idle otherwise.
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# CROSSINGS
if {!$test_clock} {
    # Each scan_in port drives only its bank chain's first flop, through its SI pin, which the
    # flop ignores while scan_en is low, as it is in func and mbist. The path carries data only in
    # shift, where the shift mode times it at the test period, so it gets one shift period here.
    set_max_delay 10000 -from [get_ports scan_in*]

    if {$::esu_mode in {func mbist}} {
        # Each bank's scan_out leaves its chain's closing lockup latch on the falling edge and drives
        # only the SI pin of the chain's next top flop, which the flop ignores while scan_en is low,
        # as func and mbist hold it. The path carries data only in shift, where the shift mode times
        # it at the test period, so it gets one shift period here, as the scan_in ports do. The flow
        # leaves scan_en free and keeps the half cycle. scripts/scan_chains.py proves the premise on
        # the routed netlist (item 'scan inputs held by scan_en': every load is an SI pin whose SE is
        # scan_en uninverted, and whose cell's next state does not depend on SI while SE is low).
        set_max_delay 10000 -through [get_pins u_bank*/scan_out*]
    }

    # The start toggle and the macro select leave tck for clk through a synchronizer or as a static
    # value, so one clk period bounds them and hold has no meaning
    set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
    # Asynchronous crossing, bounded above
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

    # BIST done enters tck through a synchronizer, and the BIST results change only at a start, which
    # clears done first: they hold from done until the next start, through rst_n, so they are stable
    # while the synchronized done is seen. One clk period bounds them and hold has no meaning
    set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
    # Asynchronous crossing, bounded above
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}
