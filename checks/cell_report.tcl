read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# cells by master, with the hold buffers of timing repair, which it names hold<number>
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $counts $name]} {
        dict set counts $name [list [$master getType] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] 0 0]
    }
    lassign [dict get $counts $name] type area count hold
    incr count
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold
    }
    dict set counts $name [list $type $area $count $hold]
}

set report_file $::env(CHECK_REPORT)
set report [open $report_file.partial w]
puts $report "database $::env(CHECK_ODB)"
puts $report [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach name [lsort [dict keys $counts]] {
    lassign [dict get $counts $name] type area count hold
    puts $report [format "master %s %s area %.6f count %d hold %d" $name $type $area $count $hold]
}
close $report
file rename -force $report_file.partial $report_file
