source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set ::clock_tree_built 1
source $::env(SBS_HOME)/constraints/sbs_func.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(SBS_HOME)/flow/clock_tree.tcl
source $::env(SBS_HOME)/flow/offsets.tcl
source $::env(SBS_HOME)/checks/parasitics.tcl

set report_file $::env(CHECK_REPORT)
set report [open $report_file.partial w]
puts $report "mode func"
puts $report "corner $::env(CHECK_CORNER)"
puts $report "database $::env(CHECK_ODB)"
puts $report "parasitics [routed_parasitics $::env(CHECK_SPEF)]"

proc group_pins {inst_names pin_names} {
    set pins {}
    foreach inst $inst_names {
        foreach name $pin_names {
            lappend pins {*}[get_pins -quiet $inst/$name]
        }
    }
    return $pins
}

proc path_line {group side delay paths} {
    if {![llength $paths]} {
        error "offset group $group has no $delay path $side its SRAMs"
    }
    set path [lindex $paths 0]
    return [format "path %s %s %s slack %.1f from %s to %s" $group $side $delay [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# worst path into and out of each group, setup and hold
# A group without SRAM outputs on its clock (the write port) gets a line saying so, because no path leaves it.
foreach {group entry} $clock_offsets {
    set clock_pins [offset_sink_pins [dict get $entry sinks]]
    set insts [lmap pin $clock_pins {get_full_name [get_cells -of_objects [get_pins $pin]]}]
    set inputs [group_pins $insts [dict get $entry inputs]]
    set outputs [group_pins $insts [dict get $entry outputs]]
    if {![llength $clock_pins] || ![llength $inputs] || ([llength [dict get $entry outputs]] && ![llength $outputs])} {
        error "offset group $group matches [llength $clock_pins] clock pins, [llength $inputs] inputs, [llength $outputs] outputs"
    }
    puts $report "group $group pins [llength $clock_pins]"
    foreach delay {max min} check {setup hold} {
        puts $report [path_line $group into $check [find_timing_paths -path_delay $delay -to $inputs]]
        if {[llength $outputs]} {
            puts $report [path_line $group out $check [find_timing_paths -path_delay $delay -through $outputs]]
        } else {
            puts $report "path $group out $check none"
        }
    }
}
close $report
file rename -force $report_file.partial $report_file
