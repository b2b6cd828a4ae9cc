set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)
set report [open $::env(CHECK_REPORT) w]

proc fail {view text} {
    puts $::report "FAIL $view: $text"
    close $::report
    exit 1
}

foreach library $::env([string toupper $::env(CORNERS)]_LIB_FILES) {
    read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

set view "netlist sbs.v"
if {![file exists $handoff/sbs.v] || [catch {read_verilog $handoff/sbs.v; link_design sbs} message]} {
    fail $view "not read or not linked"
}
puts $report "PASS $view: [llength [get_cells *]] cells, [llength [get_ports *]] ports"

set view "spef sbs_$corner.spef"
if {![file exists $handoff/sbs_$corner.spef] || [catch {read_spef $handoff/sbs_$corner.spef} message]} {
    fail $view "not read"
}
puts $report "PASS $view"

set view "sdc sbs_$mode.sdc"
if {![file exists $handoff/sbs_$mode.sdc] || [catch {read_sdc $handoff/sbs_$mode.sdc} message]} {
    fail $view "not read"
}
if {![llength [all_clocks]]} {
    fail $view "no clock"
}
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
puts $report "PASS $view: clocks [lsort $clocks]"

# worst setup and hold of each clock
foreach clock [lsort $clocks] {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1]
        if {![llength $ends]} {
            puts $report "slack $mode $corner $clock $check none"
            continue
        }
        set end [lindex $ends 0]
        puts $report [format "slack %s %s %s %s %.1f %s" $mode $corner $clock $check [get_property $end slack] \
            [get_full_name [get_property $end endpoint]]]
    }
}
close $report
