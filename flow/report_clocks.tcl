# The stage's own SDC names the slow library in set_driving_cell, so the constraints are read afresh.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)
if {$::env(REPORT_PARASITICS) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    # timing sees the extracted wires only once they are read back
    set spef $::env(FLOW_REPORTS)/$::env(REPORT_NAME)_$::env(REPORT_CORNER).spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -$::env(REPORT_PARASITICS)
}
# the port budgets are set against a register at the mean clock arrival, so the parasitics come first
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
source $::env(SBS_HOME)/flow/clock_tree.tcl
source $::env(OFFSETS_TCL)
set corner $::env(REPORT_CORNER)
set report [open $::env(FLOW_REPORTS)/$::env(REPORT_NAME)_$corner.txt w]

# insertion delay and skew per domain
puts $report "clock trees at $corner, latest arrival at the flop clock pins, derates included (ps)"
puts $report [format "%-10s %7s %9s %9s %9s %9s" clock flops mean insertion skew "to core"]
set core_mean [mean [flop_arrivals clk_core]]
foreach clock {clk_core clk_link clk_reg} {
    set arrivals [flop_arrivals $clock]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-10s %7d %9.1f %9.1f %9.1f %+9.1f" $clock [llength $arrivals] [mean $arrivals] \
        $high [expr {$high - $low}] [expr {[mean $arrivals] - $core_mean}]]
}

# offsets against the mean clk_core arrival
puts $report ""
puts $report "scheduled offsets at $corner (ps)"
puts $report [format "%-14s %5s %8s %8s %8s %8s %6s" group pins planned lowest mean highest within]
set far 0
foreach {group offset} $clock_offsets {
    set planned [dict get $offset $corner]
    set achieved [lmap pin [offset_sink_pins [dict get $offset sinks]] {
        expr {[get_property [get_pins $pin] arrival_max_rise] - $core_mean}
    }]
    set low [tcl::mathfunc::min {*}$achieved]
    set high [tcl::mathfunc::max {*}$achieved]
    set within [expr {abs($low - $planned) <= 15 && abs($high - $planned) <= 15}]
    if {!$within} {
        incr far
    }
    puts $report [format "%-14s %5d %+8d %+8.1f %+8.1f %+8.1f %6s" $group [llength $achieved] $planned $low \
        [mean $achieved] $high [expr {$within ? "yes" : "no"}]]
}

# worst setup and hold per clock
puts $report ""
puts $report [format "%-10s %12s %10s %12s %10s" clock "setup (ps)" failing "hold (ps)" failing]
foreach clock {clk_core clk_link clk_reg} {
    set line [list $clock]
    foreach kind {max min} {
        set ends [find_timing_paths -path_delay $kind -path_group $clock -group_path_count 100000 -slack_max 0]
        set worst [get_property [lindex [find_timing_paths -path_delay $kind -path_group $clock] 0] slack]
        lappend line $worst [llength $ends]
    }
    puts $report [format "%-10s %12.1f %10d %12.1f %10d" {*}$line]
}

# cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create L 0 R 0 SL 0]
set area 0.0
set hold_count 0
set hold_area 0.0
set clock_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold
    dict incr counts $threshold
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[regexp {^(clkbuf|clk_|sram_tap)} [$inst getName]]} {
        incr clock_count
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts $report ""
puts $report [format "cells %d, %.1f um2, SLVT %.1f%% (limit 28%%)" $total $area [expr {100.0 * [dict get $counts SL] / $total}]]
puts $report [format "hold buffers %d, %.1f um2, %.2f%% of cell area (limit 7%%)" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $area}]]
puts $report "clock tree cells $clock_count"
close $report
if {$far} {
    error "$far offset groups lie over 15 ps from their plan at $corner"
}
