source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -placement
set out [open $::env(CHECK_REPORT) w]
set block [ord::get_db_block]

# endpoints without a constraint
set setup_file $::env(FLOW_REPORTS)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $setup_file
set unconstrained 0
set lines 0
set log [open $setup_file]
foreach line [split [read $log] \n] {
    if {[string trim $line] eq ""} continue
    incr lines
    if {[regexp {(\d+)} $line -> count] && [regexp -nocase {warning} $line]} {
        incr unconstrained $count
    }
}
close $log
# a report with lines but no count is not understood, so it fails
if {$lines && !$unconstrained} {
    set unconstrained $lines
}
puts $out "unconstrained_endpoints $unconstrained"

# macros placed, fixed, inside the core and apart
set core [$block getCoreArea]
set illegal 0
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        incr illegal
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr illegal
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr illegal
        }
    }
}
puts $out "macros [llength $macros]"
puts $out "illegal_macros $illegal"

# every supply pin on its net
set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
        }
    }
}
puts $out "unconnected_supply_pins $unconnected"

# standard-cell placement
set placement_status [catch {check_placement} message]
puts $out "illegal_cell_placement $placement_status"

# worst setup slack per clock at the slow corner
foreach clock {clk_core clk_link clk_reg} {
    set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    if {![llength $ends]} {
        puts $out "setup_slack_ps_$clock none"
        continue
    }
    puts $out [format "setup_slack_ps_%s %.1f" $clock [get_property [lindex $ends 0] slack]]
}
# constraints that match nothing, read again last, after the figures above
set unmatched 0
foreach mode {func shift} {
    set log_file $::env(FLOW_REPORTS)/sdc_$mode.log
    set status [catch {
        sta::redirect_file_begin $log_file
        read_sdc $::env(SBS_HOME)/constraints/sbs_$mode.sdc
        sta::redirect_file_end
    } message]
    if {$status} {
        puts $out "sdc_read_errors_$mode 1"
        incr unmatched
        continue
    }
    set log [open $log_file]
    foreach line [split [read $log] \n] {
        if {[regexp {not found|matches nothing|no such} $line]} {
            incr unmatched
        }
    }
    close $log
}
puts $out "unmatched_constraints $unmatched"

close $out
