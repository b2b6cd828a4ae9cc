source $::env(SBS_HOME)/flow/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area of the scan netlist
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "no scan twin $twin in the libraries"
        }
        incr flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# core and die, outline 1 wide by 2 tall
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin $::env(CORE_MARGIN)
set ratio $::env(CORE_ASPECT_RATIO)
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set a $ratio
set b [expr {-2.0 * $margin * (1 + $ratio)}]
set c [expr {4.0 * $margin * $margin - $core_needed}]
set exact_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# the core width is a whole number of 5 sites (0.27 um), which is also a whole number of rows
set grid 0.27
set derived_width [expr {ceil(($exact_width - 2 * $margin) / $grid - 1e-6) * $grid}]
set core_width $derived_width
if {[info exists ::env(FROZEN_CORE_WIDTH)]} {
    set core_width $::env(FROZEN_CORE_WIDTH)
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$ratio * $die_width}]
set core_height [expr {$die_height - 2 * $margin}]
set core_area [expr {$core_width * $core_height}]

# derivation, into the log and the reports
set lines {}
lappend lines "scan netlist: [llength [$block getInsts]] instances, $flops flops swapped for scan flops"
lappend lines [format "standard-cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
lappend lines [format "core needed at %s%%: (%.1f + %.1f) / %.2f = %.1f um2" \
    $::env(CORE_UTILIZATION) $cell_area $macro_area $utilization $core_needed]
lappend lines [format "die 1 x %g with a margin of %.2f um: (w - %.2f)(%g w - %.2f) = %.1f gives w = %.2f um" \
    $ratio $margin [expr {2 * $margin}] $ratio [expr {2 * $margin}] $core_needed $exact_width]
lappend lines [format "core %.2f x %.2f um = %.1f um2, its width rounded up to steps of %.2f um" \
    $core_width $core_height $core_area $grid]
if {[info exists ::env(FROZEN_CORE_WIDTH)]} {
    lappend lines [format "core width frozen at %.2f um, derived %.2f um" $core_width $derived_width]
}
lappend lines [format "die %.2f x %.2f um" $die_width $die_height]
lappend lines [format "utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set report [open $::env(REPORTS_DIR)/2_core_size.txt w]
foreach line $lines {
    puts "core size: $line"
    puts $report $line
}
close $report

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset ::env(CORE_UTILIZATION)
