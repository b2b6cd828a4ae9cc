set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set report [open $::env(CHECK_REPORT) w]
set failed 0

proc judge {pass view text} {
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    puts $::report "$verdict $view: $text"
    if {!$pass} {
        set ::failed 1
    }
}

proc finish {} {
    close $::report
    exit $::failed
}

# outline and signal pins of the routed layout
set die {}
set def_pins 0
set power_pins 0
set def [open $::env(FINAL_DEF)]
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
    }
    if {[regexp {^\s+- \S+ \+ NET} $line]} {
        incr def_pins
    }
    if {[regexp {\+ USE (POWER|GROUND)} $line]} {
        incr power_pins
    }
    if {[string match "END PINS*" $line]} break
}
close $def
set signal_pins [expr {$def_pins - $power_pins}]
puts $report "design: die [format %.2f [lindex $die 0]] x [format %.2f [lindex $die 1]] um, $signal_pins signal pins"

# abstract
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
set view "lef sbs.lef"
if {![file exists $handoff/sbs.lef] || [catch {read_lef $handoff/sbs.lef} message]} {
    judge 0 $view "not read"
    finish
}
set master [[ord::get_db] findMaster sbs]
if {$master eq "NULL"} {
    judge 0 $view "no macro sbs"
    finish
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
judge [expr {abs($width - [lindex $die 0]) < 0.001 && abs($height - [lindex $die 1]) < 0.001}] $view \
    "size [format %.2f $width] x [format %.2f $height] um"
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
    }
}
judge [expr {[llength $lef_pins] == $signal_pins}] $view "[llength $lef_pins] signal pins"

# timing model
set view "liberty sbs_$corner.lib"
if {![file exists $handoff/sbs_$corner.lib] || [catch {read_liberty $handoff/sbs_$corner.lib} message]} {
    judge 0 $view "not read"
    finish
}
set cell [get_lib_cells -quiet sbs_$corner/sbs]
if {![llength $cell]} {
    judge 0 $view "no cell sbs in library sbs_$corner"
    finish
}
set lib_pins [get_lib_pins -quiet sbs_$corner/sbs/*]
judge [expr {[llength $lib_pins] == [llength $lef_pins]}] $view "[llength $lib_pins] pins"
set clock_pins {}
foreach pin $lib_pins {
    if {[get_property $pin is_clock]} {
        lappend clock_pins [get_name $pin]
    }
}
judge [expr {[llength $clock_pins] > 0}] $view "clock pins [lsort $clock_pins]"

# a top with the block alone
# The top is built in the database rather than read from Verilog, because the block's bus bits are separate
# LEF pins that a Verilog port list would have to name one by one.
set block [odb::dbBlock_create [odb::dbChip_create [ord::get_db]] sbs_top]
set instance [odb::dbInst_create $block $master u_sbs]
foreach name $lef_pins {
    set net [odb::dbNet_create $block $name]
    set port [odb::dbBTerm_create $net $name]
    $port setIoType [[$master findMTerm $name] getIoType]
    [$instance findITerm $name] connect $net
}
ord::design_created
set arcs [llength [get_timing_edges -of_objects [get_cells u_sbs]]]
judge [expr {$arcs > 0}] $view "$arcs timing arc sets"

# The clocks come from the hand-off constraints of mode func, without their port budgets, which name
# register pins inside the block.
set sdc [open $handoff/sbs_func.sdc]
foreach line [split [read $sdc] \n] {
    if {[string match "create_clock *" $line]} {
        eval $line
    }
}
close $sdc
set data_ports {}
foreach port [all_inputs] {
    if {[get_name $port] ni $clock_pins} {
        lappend data_ports $port
    }
}
set_input_delay 0 -clock clk_core $data_ports
set_output_delay 0 -clock clk_core [all_outputs]

# Port delays of 0 against clk_core make no budget, so only the number of ends that the model times is
# judged, not their slack.
set view "liberty sbs_$corner.lib in a top"
set setup [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]
set hold [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1]
judge [expr {[llength $setup] > 0 && [llength $hold] > 0}] $view \
    "[llength [get_cells *]] instance, [llength $setup] ends timed for setup and [llength $hold] for hold"
finish
