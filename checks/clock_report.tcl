# Each session loads one corner and one mode, because generated clocks mix corners where several are loaded.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set ::clock_tree_built 1
source $::env(SBS_HOME)/constraints/sbs_$::env(CHECK_MODE).sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(SBS_HOME)/flow/clock_tree.tcl
source $::env(SBS_HOME)/checks/parasitics.tcl

set report_file $::env(CHECK_REPORT)
set report [open $report_file.partial w]
puts $report "mode $::env(CHECK_MODE)"
puts $report "corner $::env(CHECK_CORNER)"
puts $report "database $::env(CHECK_ODB)"
puts $report "parasitics [routed_parasitics $::env(CHECK_SPEF)]"

# clock pins of each tree, traced from its root mux
# The trees are traced in the database rather than by clock, because in mode shift clk_shift reaches all three.
proc tree_sinks {port} {
    set block [ord::get_db_block]
    set flops {}
    set macros {}
    set seen {}
    set frontier [list [$block findNet [get_full_name [clock_root_net $port]]]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [$inst getName]/[[$iterm getMTerm] getName]
                if {[$master isBlock]} {
                    lappend macros [list $pin [$master getName]]
                } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                    lappend flops $pin
                } elseif {[regexp {^(BUF|INV|ICG|CKINV)} [$master getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    error "clock tree of $port reaches $pin ([$master getName]), which is neither a flop, a macro nor a tree cell"
                }
            }
        }
        set frontier $next
    }
    return [list $flops $macros]
}

proc late_arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
        error "$pin has no clock arrival"
    }
    return $value
}

proc pin_slew {pin} {
    set pin [get_pins $pin]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# insertion, spread and slew per tree, at the flops only
foreach port {clk_core clk_link clk_reg} {
    lassign [tree_sinks $port] flops macros
    if {![llength $flops]} {
        error "the tree of $port reaches no flop"
    }
    set arrivals [lmap pin $flops {late_arrival $pin}]
    set slews [lmap pin $flops {pin_slew $pin}]
    set clocks [lsort -unique [lmap clock [get_property [get_pins [lindex $flops 0]] clocks] {get_name $clock}]]
    puts $report [format "tree %s clock %s flops %d mean %.1f earliest %.1f latest %.1f slew %.1f" $port \
        [join $clocks ,] [llength $arrivals] [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
    foreach entry $macros {
        lassign $entry pin master
        puts $report [format "macro %s %s tree %s arrival %.1f" $pin $master $port [late_arrival $pin]]
    }
}
close $report
file rename -force $report_file.partial $report_file
