source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
load_design $stage.odb $stage.sdc
set routed [string match 6_* $stage]
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(FLOW_REPORTS)/checks_$stage.spef
    write_spef $spef
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $spef
    }
} else {
    estimate_parasitics -placement
}
set out [open $::env(CHECK_REPORT) w]
set block [ord::get_db_block]

# endpoints without a constraint
set setup_file $::env(FLOW_REPORTS)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $setup_file
# Once routed, the input ports that nothing reads are listed too. They are counted apart, and the structure
# check of sign-off holds them to its list.
set unconstrained 0
set unread 0
set lines 0
set log [open $setup_file]
foreach line [split [read $log] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    incr lines
    if {[regexp {(\d+)} $line -> count] && [regexp -nocase {warning} $line]} {
        incr unconstrained $count
        continue
    }
    set port [get_ports -quiet $line]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
        set net [[ord::get_db_block] findNet $line]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            incr unread
        }
    }
}
close $log
# a report with lines but no count is not understood, so it fails
if {$lines && !$unconstrained} {
    set unconstrained $lines
}
puts $out "unconstrained_endpoints [expr {$unconstrained - $unread}]"
puts $out "unread_inputs $unread"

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
# routed stage: hold, wires and the router's violations
if {$routed} {
    foreach clock {clk_core clk_link clk_reg} {
        set ends [find_timing_paths -path_delay min -path_group $clock -group_path_count 1]
        if {![llength $ends]} {
            puts $out "hold_slack_ps_$clock none"
            continue
        }
        puts $out [format "hold_slack_ps_%s %.1f" $clock [get_property [lindex $ends 0] slack]]
    }

    # a signal net with two or more pins and no wire is unrouted
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts $out "unrouted_nets $unrouted"

    set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
    if {![file exists $drc_file]} {
        error "no router report $drc_file"
    }
    set drc [open $drc_file]
    set violations [regexp -all -line {violation type} [read $drc]]
    close $drc
    puts $out "router_violations $violations"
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
