# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the registers. The pins are
# hung on the register tree after it is built, each at its scheduled offset.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
if {[llength $::sram_clock_pins] != 32} {
    error "found [llength $::sram_clock_pins] SRAM clock pins, not 32"
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# root muxes beside the clock pins at the middle of the west edge
# Placement left the muxes over 150 um from the clock pins, and the tree would buffer that wire before the
# root. The clk_reg mux stands beside clk_shift too, rather than beside its own pin at the north corner, so
# that in mode shift clk_shift reaches the three roots together. The muxes and clock gates take SLVT to keep
# the insertion delay under 380 ps at SS.
source $::env(SBS_HOME)/flow/clock_tree.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach {port beside} {clk_core clk_core clk_link clk_link clk_reg clk_shift} {
    set mux [$block findInst [get_full_name [clock_root_mux $port]]]
    set pin [[lindex [[$block findBTerm $beside] getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$die xMin] + 2 * $dbu), [$die xMax] - 3 * $dbu)}]
    set y [expr {min(max([$pin yMin], [$die yMin] + 2 * $dbu), [$die yMax] - 3 * $dbu)}]
    $mux setLocation $x $y
    $mux swapMaster [$db findMaster [regsub {_[A-Z]+$} [[$mux getMaster] getName] _SL]]
}
# clk_shift buffer
# clk_shift is held by case analysis in mode func, so the flow buffers no other port as it does the functional
# clock pins, and the pin would drive the three muxes directly. The size is fixed here, because mode shift is
# not timed in the tree stage. A BUFx6f gave the functional ports the earliest flop arrivals on an earlier tree.
set shift_port [$block findBTerm clk_shift]
set shift_net [$shift_port getNet]
set shift_loads [$shift_net getITerms]
set shift_root [odb::dbNet_create $block clk_shift_root]
set shift_buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_SHIFT_BUFFER)] clk_shift_buffer]
foreach iterm $shift_loads {
    $iterm disconnect
    $iterm connect $shift_root
}
[$shift_buffer findITerm A] connect $shift_net
[$shift_buffer findITerm Y] connect $shift_root
foreach iterm [$shift_buffer getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
        $iterm connect [$block findNet VDD]
    } elseif {[$iterm getSigType] eq "GROUND"} {
        $iterm connect [$block findNet VSS]
    }
}
set pin [[lindex [$shift_port getBPins] 0] getBBox]
$shift_buffer setLocation [expr {max([$pin xMin], [$die xMin] + 2 * $dbu)}] \
    [expr {min(max([$pin yMin], [$die yMin] + 2 * $dbu), [$die yMax] - 3 * $dbu)}]
$shift_buffer setPlacementStatus PLACED
$shift_buffer setDoNotTouch 1

foreach inst [$block getInsts] {
    if {[regexp {^ICGx1_ASAP7_75t_[LR]$} [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
    }
}
detailed_placement
