# New cells come from eco/derive.py. Every other cell keeps its place, and only the nets whose pins change are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SBS_HOME)/flow/modes.tcl
read_both_corners
read_db $::env(ECO_BASE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_EDITS)

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_pattern {^BUF}

# fill out, so that the gaps take the new cells
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}

set before {}
set base_file [open $::env(ECO_BASE_CELLS) w]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
    puts $base_file [$inst getName]
}
close $base_file
global_route -start_incremental

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the base layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

# The new flops of a sibling get a leaf buffer of their own, a copy of the sibling's leaf buffer on the same
# parent net, placed beside them. A leaf that took the flops of three ports came out 12 ps later than the
# tree's latest, and taking other nearby leaves gave a spread of 150 ps, because leaves of one unit differ.
set clock_leaves {}
proc clock_leaf {sibling_name sibling} {
    global clock_leaves
    if {[dict exists $clock_leaves $sibling_name]} {
        return [dict get $clock_leaves $sibling_name]
    }
    set leaf_net [pin_net $sibling CLK]
    set driver ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
        dict set clock_leaves $sibling_name $leaf_net
        return $leaf_net
    }
    set index [expr {[dict size $clock_leaves] + 1}]
    set buffer [odb::dbInst_create $::block [$driver getMaster] "eco_clock_leaf_$index"]
    [$buffer findITerm A] connect [pin_net $driver A]
    set net [odb::dbNet_create $::block "eco_clknet_leaf_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set ::anchor [$buffer getName] [center $sibling]
    lappend ::new_cells $buffer
    dict set clock_leaves $sibling_name $net
    return $net
}

# new flops, next to their sibling, on its scan enable
set new_cells {}
set anchor {}
set chain_after {}
foreach flop $eco_flops {
    lassign $flop name master_name sibling_name d_token
    set master [$db findMaster $master_name]
    set sibling [find_inst $sibling_name]
    # the database keeps the brackets of flat register names escaped, as the netlist reader wrote them
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    [$inst findITerm CLK] connect [clock_leaf $sibling_name $sibling]
    [$inst findITerm SE] connect [pin_net $sibling SE]
    dict set anchor [$inst getName] [center $sibling]
    dict lappend chain_after $sibling_name $name
    lappend new_cells $inst
}

# new nets and gates
set nets {}
proc token_net {token} {
    global nets block
    lassign [split $token :] kind value
    if {$kind eq "net"} {
        if {![dict exists $nets $value]} {
            dict set nets $value [odb::dbNet_create $block $value]
        }
        return [dict get $nets $value]
    }
    if {$kind eq "new"} {
        set slash [string last / $value]
        set net_name "eco_q_[string range $value 0 [expr {$slash - 1}]]"
        set net_name [regsub -all {[^A-Za-z0-9_]} $net_name _]
        if {![dict exists $nets $net_name]} {
            set inst [find_inst [string range $value 0 [expr {$slash - 1}]]]
            set net [odb::dbNet_create $block $net_name]
            [$inst findITerm [string range $value [expr {$slash + 1}] end]] connect $net
            dict set nets $net_name $net
        }
        return [dict get $nets $net_name]
    }
    error "eco: token $token is not a new net"
}

set gate_leaves {}
foreach gate $eco_cells {
    lassign $gate name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    foreach {pin token} $connections {
        if {[string match leaf:* $token] || [string match port:* $token]} {
            dict lappend gate_leaves $name [list $pin $token]
        } else {
            [$inst findITerm $pin] connect [token_net $token]
        }
    }
}

# A leaf of the base may drive a fanout tree of buffers. Each new load takes the net of that tree whose driver
# lies nearest. Buffers of scan links and of hold repair are not part of such a tree.
proc fanout_net {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return 0
        }
        incr loads
    }
    return [expr {$loads >= 4}]
}

proc tree_nets {net} {
    set result [list $net]
    set index 0
    while {$index < [llength $result]} {
        set current [lindex $result $index]
        incr index
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {![regexp $::buffer_pattern [[$load getMaster] getName]]} continue
            set output [$load findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [fanout_net [$output getNet]]} {
                lappend result [$output getNet]
            }
        }
    }
    return $result
}


proc leaf_root {token} {
    lassign [split $token :] kind value
    if {$kind eq "port"} {
        set bterm [$::block findBTerm $value]
        if {$bterm eq "NULL"} {
            error "eco: no port $value"
        }
        return [$bterm getNet]
    }
    set slash [string last / $value]
    return [pin_net [find_inst [string range $value 0 [expr {$slash - 1}]]] [string range $value [expr {$slash + 1}] end]]
}

# anchors of gates: the mean of the leaves that drive them, with far-reaching leaves left out, then of their
# new neighbours
set leaf_trees {}
foreach {name leaves} $gate_leaves {
    foreach leaf $leaves {
        set token [lindex $leaf 1]
        if {![dict exists $leaf_trees $token]} {
            dict set leaf_trees $token [tree_nets [leaf_root $token]]
        }
    }
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

foreach {name leaves} $gate_leaves {
    set points {}
    foreach leaf $leaves {
        set trees [dict get $leaf_trees [lindex $leaf 1]]
        if {[llength $trees] == 1 && [llength [[lindex $trees 0] getITerms]] <= 24} {
            set point [net_driver_center [lindex $trees 0]]
            if {$point ne ""} {
                lappend points $point
            }
        }
    }
    if {[llength $points]} {
        dict set anchor $name [mean $points]
    }
}

proc new_neighbours {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {$name ne [$inst getName] && [dict exists $::anchor $name]} {
                lappend result [dict get $::anchor $name]
            }
        }
    }
    return $result
}

for {set round 0} {$round < 20} {incr round} {
    set open 0
    foreach inst $new_cells {
        set name [$inst getName]
        if {[dict exists $anchor $name]} continue
        set points [new_neighbours $inst]
        if {[llength $points]} {
            dict set anchor $name [mean $points]
        } else {
            incr open
        }
    }
    if {$open == 0} break
}
if {$open} {
    error "eco: $open new cells have no anchor"
}

# leaf connections
foreach {name leaves} $gate_leaves {
    set inst [find_inst $name]
    lassign [dict get $anchor $name] x y
    foreach leaf $leaves {
        lassign $leaf pin token
        set best ""
        set best_distance 0
        foreach net [dict get $leaf_trees $token] {
            set point [net_driver_center $net]
            if {$point eq ""} continue
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        [$inst findITerm $pin] connect $best
    }
}

# D pins of the new flops
foreach flop $eco_flops {
    lassign $flop name master_name sibling_name d_token
    [[find_inst $name] findITerm D] connect [token_net $d_token]
}

# changed registers: gates in front of the D pin
set patch_count 0
foreach patch $eco_patches {
    lassign $patch flop_name gates
    set flop [find_inst $flop_name]
    set d_iterm [$flop findITerm D]
    set old_net [$d_iterm getNet]
    set out_net [odb::dbNet_create $block "eco_patch_[incr patch_count]"]
    set mid_net ""
    set gate_index 0
    foreach gate $gates {
        lassign $gate master_name connections
        set name "eco_patch_${patch_count}_[incr gate_index]"
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        lappend new_cells $inst
        dict set anchor $name [center $flop]
        foreach {pin token} $connections {
            switch -glob -- $token {
                dnet {set net $old_net}
                out {set net $out_net}
                mid {
                    if {$mid_net eq ""} {
                        set mid_net [odb::dbNet_create $block "eco_patch_${patch_count}_mid"]
                    }
                    set net $mid_net
                }
                leaf:* {set net [leaf_root $token]}
                default {set net [token_net $token]}
            }
            [$inst findITerm $pin] connect $net
        }
    }
    $d_iterm disconnect
    $d_iterm connect $out_net
}

# scan: the new flops follow their sibling in its chain, whose link may run through buffers and pairs of
# inverters from the repair
proc chain_next {flop} {
    set queue [list [pin_net $flop QN]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            set load [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
                lappend queue [pin_net $load Y]
            }
        }
    }
    foreach bterm [[pin_net $flop QN] getBTerms] {
        return $bterm
    }
    error "eco: [$flop getName] has no next flop in its chain"
}

# The next flop of the chain can have a later clock, behind a clock gate, than the new flops. A hold buffer in
# front of it stands in for the delay of the link that the splice cut off.
set scan_file [open $::env(ECO_SCAN_INSERTED) w]
set scan_holds 0
dict for {sibling_name names} $chain_after {
    set sibling [find_inst $sibling_name]
    set next [chain_next $sibling]
    if {[string match *dbITerm* $next]} {
        set feed [$next getNet]
        $next disconnect
    } else {
        error "eco: the chain of $sibling_name ends at a port"
    }
    foreach name $names {
        set flop [find_inst $name]
        [$flop findITerm SI] connect $feed
        set feed [pin_net $flop QN]
    }
    set hold [odb::dbInst_create $block [$db findMaster $::env(ECO_SCAN_HOLD_CELL)] "eco_scan_hold_[incr scan_holds]"]
    [$hold findITerm A] connect $feed
    set hold_net [odb::dbNet_create $block "eco_scan_hold_net_$scan_holds"]
    [$hold findITerm Y] connect $hold_net
    $next connect $hold_net
    dict set anchor [$hold getName] [center $sibling]
    lappend new_cells $hold
    puts $scan_file "$sibling_name $names"
}
close $scan_file

# placement of the new cells near their anchors, every other cell held where it is
foreach inst $new_cells {
    lassign [dict get $anchor [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
proc hold_base {status} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::before $name]} continue
        if {$status eq "LOCKED" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        } elseif {$status ne "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $::before $name] 0]
        }
    }
}
hold_base LOCKED
detailed_placement

# The copied cones come as synthesis mapped them, with small cells and one gate for a leaf such as the core
# reset, so they are buffered and sized here, with the base's nets that they load. The base's other nets and
# its cells are held out of this repair, which judges placed wires only.
load_modes
estimate_parasitics -placement
set new_loads {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set new_loads [[$iterm getNet] getName] 1
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $new_loads [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set count_before [llength [$block getInsts]]
repair_design -verbose
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts "eco: the placed repair added [expr {[llength [$block getInsts]] - $count_before}] cells"
detailed_placement
hold_base PLACED
check_placement -verbose

# nets with a new or moved pin are routed again
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach patch $eco_patches {
    set flop [find_inst [lindex $patch 0]]
    foreach pin {D} {
        dict set touched [[pin_net $flop $pin] getName] [pin_net $flop $pin]
    }
}
dict for {sibling_name names} $chain_after {
    foreach name $names {
        set net [pin_net [find_inst $name] QN]
        dict set touched [$net getName] $net
    }
}
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $fill_removed fill cells removed, [llength $new_cells] cells added, [llength $eco_patches] registers patched,\
    [dict size $touched] nets touched, $rerouted of them had wires"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)

write_db $::env(RESULTS_DIR)/5_2_route.odb
