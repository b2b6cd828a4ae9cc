# routing layers
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0

# hold cells for the repair after global route, as after the tree
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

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

# the padding is taken off once the cells have moved, because the placement check would else fail on them
set_placement_padding -instances [get_cells $edge_cells] -left 0 -right 0
puts "routing: [llength $edge_cells] cells at the east edge padded"
