source /opt/signoff/sdc.tcl
set_cmd_units -time ps -capacitance fF

# clk_core
create_clock -name clk_core -period 678 [get_ports clk_core]
set_clock_uncertainty -setup 20.34 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_link
create_clock -name clk_link -period 1000 [get_ports clk_link]
set_clock_uncertainty -setup 30 [get_clocks clk_link]
set_clock_uncertainty -hold 8 [get_clocks clk_link]

# clk_reg
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# mode
# test_mode 0 makes every clock mux pass its functional clock
set_case_analysis 0 [get_ports test_mode]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/sbs_common.sdc

# loads, lighter on the link ports because the link layer abuts
set_load 4 [get_ports {link*} -filter "direction == output"]
set_load 10 [get_ports {vault* reg_* scan_out*} -filter "direction == output"]

# link interface
set link_inputs [get_ports {link*} -filter "direction == input"]
set link_outputs [get_ports {link*} -filter "direction == output"]
set link_clock [at_mean_arrival clk_link]
set_input_delay {*}$link_clock -max 400 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max 400 $link_outputs
set_output_delay {*}$link_clock -min 0 $link_outputs

# vault interface
set vault_inputs [get_ports {vault*} -filter "direction == input"]
set vault_outputs [get_ports {vault*} -filter "direction == output"]
set vault_clock [at_mean_arrival clk_core]
set_input_delay {*}$vault_clock -max 340 $vault_inputs
set_input_delay {*}$vault_clock -min 0 $vault_inputs
set_output_delay {*}$vault_clock -max 340 $vault_outputs
set_output_delay {*}$vault_clock -min 0 $vault_outputs

# register interface
set register_inputs [get_ports {reg_*} -filter "direction == input"]
set register_outputs [get_ports {reg_*} -filter "direction == output"]
set register_clock [at_mean_arrival clk_reg]
set_input_delay {*}$register_clock -max 5000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 5000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# crossings between clk_link and clk_core
# Gray-coded FIFO pointers cross here. The bound is the launching clock's period, so that the bits of a
# pointer arrive within one of its steps.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_link] -to [get_clocks clk_core]
# the synchronizers take the crossing, so it has no hold check
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
# Gray-coded FIFO pointers cross back, bounded by the clk_core period
set_max_delay -ignore_clock_latency 678 -from [get_clocks clk_core] -to [get_clocks clk_link]
# the synchronizers take the crossing, so it has no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

# crossings between clk_reg and clk_core
# the register handshake holds its data until the acknowledge returns, so the bound is the 1 ns limit
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the synchronizers take the crossing, so it has no hold check
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the acknowledge and read data cross back, bounded by the clk_core period
set_max_delay -ignore_clock_latency 678 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# the synchronizers take the crossing, so it has no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# resets
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_link [get_ports rst_link_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
# the resets are asynchronous and enter through synchronizers, so each is bounded by the 1 ns limit
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_*]
# the reset synchronizers take the crossing, so it has no hold check
set_false_path -hold -from [get_ports rst_*]

# tester pins
# the tester holds its clock still in this mode
set_case_analysis 0 [get_ports clk_shift]
# Scan is off in this mode, so the scan flops and clock gates take their functional inputs. The layout flow
# alone leaves scan_en free (SCAN_EN_FREE in its settings): held at 0, the scan inputs count for nothing, and
# repair rewired some of them to the inverted copy of their flop's output, which broke the chains.
if {[info exists ::env(SCAN_EN_FREE)]} {
    set_input_delay {*}[at_mean_arrival clk_core] -max 0 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
    # scan_en is static in this mode and changes only between shift and capture, so it has no setup check here
    set_false_path -setup -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}
# the tester holds the scan inputs still in this mode
set_case_analysis 0 [get_ports scan_in*]
set_output_delay 0 -clock clk_core [get_ports scan_out*]
# the tester reads the scan chains in mode shift only
set_false_path -to [get_ports scan_out*]
