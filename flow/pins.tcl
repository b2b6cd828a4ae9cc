global block tech dbu pitch die_width die_height
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]
set pitch $::env(PIN_PITCH_TRACKS)

# Deals the ports to the layers in turn. On the west and east edges each layer's pins are spread evenly over
# the whole span from the top down, at no less than the pin pitch in tracks, because pins packed at the least
# pitch left more nets than tracks beside them. On the north edge they run east from the low end at the pitch.
proc place_group {ports layers side low high} {
    global block tech dbu pitch die_width die_height
    set count [llength $ports]
    set layer_count [llength $layers]
    for {set turn 0} {$turn < $layer_count} {incr turn} {
        set layer [lindex $layers $turn]
        set layer_ports {}
        for {set index $turn} {$index < $count} {incr index $layer_count} {
            lappend layer_ports [lindex $ports $index]
        }
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        if {$side eq "north"} {
            set tracks [$grid getGridX]
        } else {
            set tracks [$grid getGridY]
        }
        set inside {}
        foreach track $tracks {
            set position [expr {$track / double($dbu)}]
            if {$position >= $low && $position <= $high} {
                lappend inside $position
            }
        }
        set needed [expr {[llength $layer_ports] * $pitch}]
        if {$needed > [llength $inside]} {
            error "[llength $layer_ports] pins do not fit on $layer between $low and $high um"
        }
        # each pin at the middle of an equal share of the span, so that neighbouring groups never meet
        set step $pitch
        set first 0
        if {$side ne "north"} {
            set inside [lreverse $inside]
            set step [expr {[llength $inside] / double([llength $layer_ports])}]
            set first [expr {$step / 2}]
        }
        set number 0
        foreach port $layer_ports {
            set position [lindex $inside [expr {int($first + $number * $step)}]]
            switch $side {
                west { set location [list 0 $position] }
                east { set location [list $die_width $position] }
                north { set location [list $position $die_height] }
            }
            place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
            incr number
        }
    }
}

proc ports_matching {pattern} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# link slots on the west edge, link 0 to the north
# The reorder macros of a slot stand in its middle against the edge, so requests enter above them and
# responses leave below them.
set slot_height [expr {$core_height / $::env(LINK_SLOTS)}]
set reorder_height 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_link.*u_reorder} [$inst getName]]} {
        set reorder_height [expr {max($reorder_height, [[$inst getMaster] getHeight] / double($dbu))}]
    }
}
set reorder_span [expr {$reorder_height / 2 + [lindex $::env(MACRO_PLACE_HALO) 1]}]
for {set link 0} {$link < $::env(LINK_SLOTS)} {incr link} {
    set top [expr {$core_top - $link * $slot_height}]
    set middle [expr {$top - $slot_height / 2}]
    set layers $::env(PIN_LAYERS_VERTICAL_EDGE)
    # the slot ends are left free, since the clock pins stand at the boundary of links 1 and 2
    place_group [ports_matching "^link${link}_rx_"] $layers west [expr {$middle + $reorder_span}] [expr {$top - 3}]
    place_group [ports_matching "^link${link}_tx_"] $layers west [expr {$top - $slot_height + 3}] \
        [expr {$middle - $reorder_span}]
}

# vault slots on the east edge, vault 0 to the north
set slot_height [expr {$core_height / $::env(VAULT_SLOTS)}]
for {set vault 0} {$vault < $::env(VAULT_SLOTS)} {incr vault} {
    set top [expr {$core_top - $vault * $slot_height}]
    place_group [ports_matching "^vault${vault}_"] $::env(PIN_LAYERS_VERTICAL_EDGE) east [expr {$top - $slot_height}] $top
}

# clk_core, clk_link and the scan clock at the middle of the west edge, between links 1 and 2
# In mode shift clk_shift feeds all three root muxes, which stand here, so the trees keep the insertion and the
# matching that they have in function.
set middle [expr {$core_bottom + $core_height / 2}]
place_group [ports_matching {^clk_(core|link|shift)$}] $::env(PIN_LAYERS_VERTICAL_EDGE) west \
    [expr {$middle - 2}] [expr {$middle + 2}]

# north edge from the west corner, clk_reg first
set north_ports [concat [ports_matching {^clk_reg$}] [ports_matching {^reg_}] [ports_matching {^rst_}] \
    [ports_matching {^(test_mode|scan_en)$}] [ports_matching {^scan_(in|out)\[}]]
place_group $north_ports $::env(PIN_LAYERS_HORIZONTAL_EDGE) north $core_left $::env(WEST_STRIP_WIDTH)

foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no place"
    }
}
