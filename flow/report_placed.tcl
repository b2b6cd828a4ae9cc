source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LAYOUT_COMMANDS_TCL)
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set out $::env(FLOW_REPORTS)

# cells by threshold, taps and macros aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create L 0 R 0 SL 0]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold]} {
        error "cell [$inst getName] of [$master getName] has no threshold"
    }
    dict incr counts $threshold
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set cells [open $out/placed_cells.txt w]
puts $cells [format "%d cells, %.1f um2" $total $area]
dict for {threshold count} $counts {
    puts $cells [format "%-3s %7d %5.1f%%" $threshold $count [expr {100.0 * $count / $total}]]
}
close $cells

# worst setup paths per clock
set summary [open $out/placed_timing.txt w]
puts $summary [format "%-10s %12s %12s %10s" clock "worst (ps)" "total (ps)" failing]
foreach clock {clk_core clk_link clk_reg} {
    set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -slack_max 1e6]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $summary [format "%-10s %12.1f %12.1f %10d" $clock $worst $total $failing]
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {fanout cap slew} \
        -digits 1 > $out/placed_paths_$clock.txt
    report_checks -path_delay max -path_group $clock -group_path_count 30 -format end -digits 1 \
        >> $out/placed_paths_$clock.txt
}
close $summary

# Named loops that set the clock, each from its start registers or pins to its end ones. A loop whose
# patterns match nothing fails the report, since it would else pass unseen.
proc pins_matching {pattern pin_names} {
    set found {}
    foreach inst [get_cells *] {
        if {[regexp $pattern [string map {\\ ""} [get_full_name $inst]]]} {
            foreach pin [get_pins -of_objects $inst] {
                foreach name $pin_names {
                    if {[string match $name [$pin port_name]]} {
                        lappend found $pin
                    }
                }
            }
        }
    }
    return $found
}
set named_loops {
    "pointer chase, first half" {^u_queue_manager\.head_(bank|index)} {CLK}
        {^g_bank\[\d+\]\.u_bank\.u_sram_pointer\.u_macro$} {addr_in* ce_in we_in}
    "pointer chase, second half" {^g_bank\[\d+\]\.u_bank\.u_sram_pointer\.u_macro$} {clk}
        {^u_queue_manager\.head_(bank|index)} {D}
    "slot allocation" {^g_bank\[\d+\]\.u_bank\.(free_bitmap|prefetch_)} {CLK}
        {^g_bank\[\d+\]\.u_bank\.(free_bitmap|prefetch_)} {D}
    "reorder valid" {^g_link\[\d+\]\.u_link\.u_reorder\.(valid|head_)} {CLK}
        {^g_link\[\d+\]\.u_link\.u_reorder\.(valid|head_)} {D}
    "enqueue" {^(u_enqueue\.|u_queue_manager\.tail_bank)} {CLK}
        {^(u_enqueue\.vault_lock|u_queue_manager\.tail_bank)} {D}
}
set loops [open $out/placed_loops.txt w]
set missing 0
foreach {name from_pattern from_pins to_pattern to_pins} $named_loops {
    set from [pins_matching $from_pattern $from_pins]
    set to [pins_matching $to_pattern $to_pins]
    if {![llength $from] || ![llength $to]} {
        puts $loops "$name: no pins match ([llength $from] from, [llength $to] to)"
        incr missing
        continue
    }
    set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
    if {![llength $ends]} {
        puts $loops "$name: no timed path"
        incr missing
        continue
    }
    set end [lindex $ends 0]
    puts $loops [format "%s: worst slack %.1f ps, from %s to %s" $name [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $loops
report_failing_table $out/placed_failing.tsv 200
if {$missing} {
    error "$missing named loops have no timed path"
}
