set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set channel $::env(MACRO_CHANNEL_WIDTH)

# macros by master and index
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    if {[regexp {g_bank\W*(\d+)\W.*u_sram_flit} $name -> bank]} {
        set flit($bank) [$inst getName]
        set flit_size $size
    } elseif {[regexp {g_bank\W*(\d+)\W.*u_sram_pointer} $name -> bank]} {
        set pointer($bank) [$inst getName]
        set pointer_size $size
    } elseif {[regexp {g_link\W*(\d+)\W.*u_reorder\W.*u_sram_(low|high)} $name -> link half]} {
        set reorder($link,$half) [$inst getName]
        set reorder_size $size
    } else {
        error "macro [$inst getName] ([$master getName]) has no place in the floorplan"
    }
}
if {[array size flit] != 8 || [array size pointer] != 8 || [array size reorder] != 2 * $::env(LINK_SLOTS)} {
    error "found [array size flit] flit, [array size pointer] pointer and [array size reorder] reorder SRAMs"
}

# bank rows, banks 0 to 3 north and 4 to 7 south, west to east
# Each row is two mirrored pairs around a pin channel. Pins face west in R0 and MX, east in MY and R180, and
# the read data sit at the row's inner edge.
lassign $flit_size flit_width flit_height
set row_left [expr {$core_left + $::env(WEST_STRIP_WIDTH) + $halo_x}]
set row_right [expr {$row_left + 4 * $flit_width + 2 * $channel}]
set east_strip [expr {$core_right - $row_right - $halo_x}]
puts [format "floorplan: bank rows from x %.2f to %.2f um, east strip %.2f um" $row_left $row_right $east_strip]
if {$east_strip < $::env(EAST_STRIP_MIN_WIDTH)} {
    error [format "the east strip is %.2f um, under its least width of %s um" $east_strip $::env(EAST_STRIP_MIN_WIDTH)]
}
# place_macro puts the pins on M4 tracks, so the north row is set on that grid below the core edge.
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set north_row [expr {floor(($core_top - $flit_height) * $dbu / $pitch) * $pitch / $dbu}]
set offsets [list 0 [expr {$flit_width + $channel}] [expr {2 * $flit_width + $channel}] \
    [expr {3 * $flit_width + 2 * $channel}]]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$row_left + [lindex $offsets $column]}]
    set faces_east [expr {$column % 2 == 0}]
    place_macro -macro_name $flit($column) -location [list $x $north_row] \
        -orientation [expr {$faces_east ? "MY" : "R0"}]
    place_macro -macro_name $flit([expr {$column + 4}]) -location [list $x $core_bottom] \
        -orientation [expr {$faces_east ? "R180" : "MX"}]
}

# pointer SRAMs in the centre band, two stacks on each side of the central column, all pins toward it
# The upper macro of a stack is mirrored, so that clock and address pins meet at the middle of the stack,
# where both halos leave a gap.
lassign $pointer_size pointer_width pointer_height
set band_bottom [expr {$core_bottom + $flit_height + $halo_y}]
set band_top [expr {$core_top - $flit_height - $halo_y}]
set stack_bottom [expr {($band_bottom + $band_top) / 2 - $pointer_height - $halo_y}]
if {$stack_bottom < $band_bottom + $halo_y} {
    error "the pointer stacks do not fit between the bank rows"
}
set west_outer [expr {$row_left}]
set west_inner [expr {$west_outer + $pointer_width + $channel}]
set east_outer [expr {$row_right - $pointer_width}]
set east_inner [expr {$east_outer - $pointer_width - $channel}]
set column_width [expr {$east_inner - $west_inner - $pointer_width - 2 * $halo_x}]
puts [format "floorplan: central column %.2f um wide" $column_width]
set stacks [list $west_outer MY R180 $west_inner MY R180 $east_inner R0 MX $east_outer R0 MX]
set bank 0
foreach {x lower upper} $stacks {
    set upper_bottom [expr {$stack_bottom + $pointer_height + 2 * $halo_y}]
    place_macro -macro_name $pointer($bank) -location [list $x $upper_bottom] -orientation $upper
    place_macro -macro_name $pointer([expr {$bank + 4}]) -location [list $x $stack_bottom] -orientation $lower
    incr bank
}

# reorder SRAMs in the west strip, a pair in the middle of each link slot, link 0 to the north
# Both face east, so the channel between them carries the outer one's pins alone. The placer keeps cells out
# of the channel, because cells there left the router more nets than tracks.
lassign $reorder_size reorder_width reorder_height
set slot_height [expr {($core_top - $core_bottom) / $::env(LINK_SLOTS)}]
for {set link 0} {$link < $::env(LINK_SLOTS)} {incr link} {
    set y [expr {$core_top - ($link + 0.5) * $slot_height - $reorder_height / 2}]
    place_macro -macro_name $reorder($link,low) -location [list $core_left $y] -orientation MY
    set x [expr {$core_left + $reorder_width + $channel}]
    place_macro -macro_name $reorder($link,high) -location [list $x $y] -orientation MY
    set outer [[$block findInst $reorder($link,low)] getBBox]
    set inner [[$block findInst $reorder($link,high)] getBBox]
    # soft, because the row-end cells next to the macros stand inside it
    set channel_blockage [odb::dbBlockage_create $block [$outer xMax] [$outer yMin] [$inner xMin] [$outer yMax]]
    $channel_blockage setSoft
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
}
