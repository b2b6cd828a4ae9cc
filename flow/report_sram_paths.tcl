source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
source $::env(SBS_HOME)/flow/offsets.tcl

# worst slack into and out of each offset group
set report [open $::env(FLOW_REPORTS)/placed_sram_paths.txt w]
puts $report [format "%-14s %6s %12s %12s %14s" group pins "into (ps)" "out of (ps)" "balance (ps)"]
foreach {group entry} $clock_offsets {
    set pins [offset_sink_pins [dict get $entry sinks]]
    set inputs {}
    set outputs {}
    foreach pin $pins {
        set inst [get_cells -of_objects [get_pins $pin]]
        foreach name [dict get $entry inputs] {
            lappend inputs {*}[get_pins -quiet [get_full_name $inst]/$name]
        }
        foreach name [dict get $entry outputs] {
            lappend outputs {*}[get_pins -quiet [get_full_name $inst]/$name]
        }
    }
    if {![llength $pins] || ![llength $inputs] || ([llength [dict get $entry outputs]] && ![llength $outputs])} {
        error "offset group $group matches [llength $pins] clock pins, [llength $inputs] inputs, [llength $outputs] outputs"
    }
    set into [get_property [lindex [find_timing_paths -path_delay max -to $inputs] 0] slack]
    if {![llength $outputs]} {
        puts $report [format "%-14s %6d %12.1f %12s %14s" $group [llength $pins] $into - -]
        continue
    }
    set out_of [get_property [lindex [find_timing_paths -path_delay max -through $outputs] 0] slack]
    puts $report [format "%-14s %6d %12.1f %12.1f %14.1f" $group [llength $pins] $into $out_of \
        [expr {($out_of - $into) / 2.0}]]
}
close $report
