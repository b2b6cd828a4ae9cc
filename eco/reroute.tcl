# Legalization and routing after a repair round
# The cells locked for the repair get their status from the record back. Every net of a cell that is new or
# differs from its record is routed again, and loses its wires first where it has any (a net that the repair
# made or split has none). Returns the count of those nets.
proc legalize_and_reroute {before} {
    set block [ord::get_db_block]
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $before $name] 0]
        }
    }
    check_placement -verbose

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
    return [dict size $touched]
}
