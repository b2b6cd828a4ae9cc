source /opt/signoff/sdc.tcl
set_cmd_units -time ps -capacitance fF

# clk_shift
create_clock -name clk_shift -period 5000 [get_ports clk_shift]
set_clock_uncertainty -setup 150 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_shift]

# mode
# test_mode 1 makes every clock mux pass clk_shift for the whole test. scan_en is left free, so shift and
# capture are both timed.
set_case_analysis 1 [get_ports test_mode]
# the functional clocks are held still while the tester runs
set_case_analysis 0 [get_ports {clk_core clk_link clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/sbs_common.sdc

# loads
set_load 10 [all_outputs]

# tester ports
set tester_inputs [get_ports {link* vault* reg_* rst_* scan_*} -filter "direction == input"]
set tester_outputs [get_ports {link* vault* reg_* scan_*} -filter "direction == output"]
set tester_clock [at_mean_arrival clk_shift]
set_input_delay {*}$tester_clock -max 2000 $tester_inputs
set_input_delay {*}$tester_clock -min 0 $tester_inputs
set_output_delay {*}$tester_clock -max 2000 $tester_outputs
set_output_delay {*}$tester_clock -min 0 $tester_outputs
