# routing layers
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0

# reorder pin channels cleared
# The reorder pairs stand against the west edge around a pin channel of 10 um and the halos, which the link
# wires also pass.
# Cells placed there left the router more nets than tracks, so the channels are blocked and their cells moved.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_right [expr {[$core xMin] + $::env(WEST_STRIP_WIDTH) * $dbu}]
set widest [expr {15 * $dbu}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set channels {}
foreach west $macros {
    foreach east $macros {
        set gap [expr {[$east xMin] - [$west xMax]}]
        set bottom [expr {max([$west yMin], [$east yMin])}]
        set top [expr {min([$west yMax], [$east yMax])}]
        if {$gap <= 0 || $gap > $widest || $top <= $bottom || [$east xMax] > $strip_right} continue
        lappend channels [odb::dbBlockage_create $block [$west xMax] $bottom [$east xMin] $top]
    }
}
if {[llength $channels] != $::env(LINK_SLOTS)} {
    error "found [llength $channels] reorder channels for $::env(LINK_SLOTS) link slots"
}

# cells at the east edge spread
# Each vault slot brings 276 pins to the east edge, and the port buffers and registers beside them left more
# nets than tracks. Cells within 8 um of the edge get a site of padding on each side.
set edge_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    if {[[$inst getBBox] xMax] > [$core xMax] - 8 * $dbu} {
        lappend edge_cells [$inst getName]
    }
}
set_placement_padding -instances [get_cells $edge_cells] -left 1 -right 1
detailed_placement

# The padding is taken off and the blockages made soft once the cells have moved, because the placement check
# would else fail on them, and on the fixed edge cells under the blockages.
set_placement_padding -instances [get_cells $edge_cells] -left 0 -right 0
foreach blockage $channels {
    $blockage setSoft
}
puts "routing: [llength $channels] reorder channels cleared, [llength $edge_cells] cells at the east edge padded"
