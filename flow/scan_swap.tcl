source $::env(SBS_HOME)/flow/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop is replaced by its scan twin under the same name. The test input stays open until the chains are
# stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
