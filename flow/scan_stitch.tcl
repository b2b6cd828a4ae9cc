global block clock_ports_of
set block [ord::get_db_block]

# first placement, since the flow skips it once every pin is placed
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        incr placed
    }
}
if {$placed < [llength [$block getInsts]] / 2} {
    global_placement -density [place_density_with_lb_addon] -skip_routability
}

# The domain of a clock net is the functional clock port behind its clock mux. Clock gates are followed
# through their clock pin, other cells through every input, and registers end the search.
proc clock_ports {net} {
    global clock_ports_of
    if {[info exists clock_ports_of($net)]} {
        return $clock_ports_of($net)
    }
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend ports [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[regexp {^ICG} $master] && [[$input getMTerm] getName] ne "CLK"} continue
            lappend ports {*}[clock_ports [$input getNet]]
        }
    }
    set clock_ports_of($net) [lsort -unique $ports]
    return $clock_ports_of($net)
}

# scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set ports [clock_ports [[$inst findITerm CLK] getNet]]
    set domain [lmap port $ports { expr {$port in $::env(SCAN_CLOCK_PORTS) ? $port : [continue]} }]
    if {[llength $domain] != 1} {
        error "flop [$inst getName] has the clock ports {$ports}, not one functional clock"
    }
    dict set domain_of $inst [lindex $domain 0]
    lappend flops $inst
}

# Crossing ends are the flops whose data input is reached, through at most four cells of logic, by an
# asynchronous port or by a flop of another domain. Every synchronizer first stage is one, and no chain may
# end on one.
set mask_of {}
set bit 1
foreach domain $::env(SCAN_CLOCK_PORTS) {
    dict set mask_of $domain $bit
    set bit [expr {$bit << 1}]
}
set async_bit $bit
set reach [dict create]
set frontier [dict create]
foreach flop $flops {
    set net [[$flop findITerm QN] getNet]
    if {$net ne "NULL"} {
        set bits [expr {[dict exists $frontier $net] ? [dict get $frontier $net] : 0}]
        dict set frontier $net [expr {$bits | [dict get $mask_of [dict get $domain_of $flop]]}]
    }
}
foreach port $::env(SCAN_ASYNC_PORTS) {
    set net [[$block findBTerm $port] getNet]
    dict set frontier $net $async_bit
}
for {set level 0} {$level <= 4 && [dict size $frontier]} {incr level} {
    set next [dict create]
    dict for {net bits} $frontier {
        set known [expr {[dict exists $reach $net] ? [dict get $reach $net] : 0}]
        if {($known | $bits) == $known} continue
        dict set reach $net [expr {$known | $bits}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set out [$output getNet]
                    dict set next $out [expr {([dict exists $next $out] ? [dict get $next $out] : 0) | $bits}]
                }
            }
        }
    }
    set frontier $next
}
set crossing_ends [dict create]
foreach flop $flops {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL" || ![dict exists $reach $net]} continue
    set own [dict get $mask_of [dict get $domain_of $flop]]
    if {[dict get $reach $net] & ~$own} {
        dict set crossing_ends $flop 1
    }
}
puts "scan: [dict size $crossing_ends] flops end crossings"

# A buffer at each scan port, as at every other port. The flow buffers the ports before the chains exist,
# so the scan ports would meet a flop or a functional net directly.
proc port_buffer {from name {to ""}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
    if {$to eq ""} {
        set to [odb::dbNet_create $block ${name}_net]
    }
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] eq "POWER" || [$iterm getSigType] eq "GROUND"} {
            $iterm connect [$block findNet [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]]
        }
    }
    # timing repair removed an unmarked one, which left scan_in[39] on a flop's pin
    $buffer setDoNotTouch 1
    return $to
}

# chains per domain, each at most SCAN_MAX_LENGTH flops, every scan port used
foreach flop $flops {
    dict lappend flops_of [dict get $domain_of $flop] $flop
}
set scan_ports [llength [lsearch -all -inline -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[}]]
set needed 0
dict for {domain members} $flops_of {
    dict set chain_count $domain [expr {([llength $members] + $::env(SCAN_MAX_LENGTH) - 1) / $::env(SCAN_MAX_LENGTH)}]
    incr needed [dict get $chain_count $domain]
}
if {$needed > $scan_ports} {
    error "the domains need $needed chains of at most $::env(SCAN_MAX_LENGTH) flops, and there are $scan_ports scan ports"
}
for {set spare [expr {$scan_ports - $needed}]} {$spare > 0} {incr spare -1} {
    set longest ""
    dict for {domain count} $chain_count {
        set length [expr {double([llength [dict get $flops_of $domain]]) / $count}]
        if {$longest eq "" || $length > $best} {
            set longest $domain
            set best $length
        }
    }
    dict incr chain_count $longest
}

# The flops behind one clock gate are kept together along a chain, at the mean x of the group, because the
# tree reaches a gated branch through two more levels than its neighbours. Stitched by location alone, about
# half the chain's hops crossed between branches, and their skew took 25,000 hold cells on the scan inputs.
proc along {entries direction} {
    set groups {}
    foreach entry $entries {
        lassign $entry flop x y
        set clock [[[$flop findITerm CLK] getNet] getName]
        dict lappend groups $clock $entry
    }
    set items {}
    dict for {clock members} $groups {
        set driver [[[ord::get_db_block] findNet $clock] getFirstOutput]
        set gated [expr {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]}]
        if {$gated} {
            set xs [lmap member $members { lindex $member 1 }]
            lappend items [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
                [lsort -integer -$direction -index 1 $members]]
        } else {
            foreach member $members {
                lappend items [list [lindex $member 1] [list $member]]
            }
        }
    }
    set ordered {}
    foreach item [lsort -real -$direction -index 0 $items] {
        lappend ordered {*}[lindex $item 1]
    }
    return $ordered
}

# Chains go by location. A domain's flops are cut into bands of equal size from north to south, and each band
# is run east along its upper half and back west along its lower half, so that both ends lie to the west.
set chains {}
foreach domain [lsort [dict keys $flops_of]] {
    set located [lmap flop [dict get $flops_of $domain] { list $flop {*}[$flop getLocation] }]
    set sorted [lsort -integer -decreasing -index 2 $located]
    set count [dict get $chain_count $domain]
    set size [expr {double([llength $sorted]) / $count}]
    for {set band 0} {$band < $count} {incr band} {
        set members [lrange $sorted [expr {round($band * $size)}] [expr {round(($band + 1) * $size) - 1}]]
        set half [expr {[llength $members] / 2}]
        set upper [along [lrange $members 0 [expr {$half - 1}]] increasing]
        set lower [along [lrange $members $half end] decreasing]
        set chain [lmap entry [concat $upper $lower] { lindex $entry 0 }]
        for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $crossing_ends [lindex $chain $last]]} break
        }
        if {$last >= 0} {
            set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        }
        lappend chains [list $domain $chain]
    }
}

# stitching
proc output_net {flop} {
    global block
    set iterm [$flop findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    return [$iterm getNet]
}

# the scan outputs were tied low, and the tie cells and buffers left without a load go
proc remove_driver_of {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} return
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_driver_of $input
    }
}

set file [open $::env(SCAN_CHAINS_FILE) w]
puts $file "# chains from scan_in to scan_out, by instance name without escapes"
puts $file "# each flop inverts, since SDFH has only QN"
set index 0
foreach entry $chains {
    lassign $entry domain chain
    if {[dict exists $crossing_ends [lindex $chain end]]} {
        error "chain $index ends on the crossing [[lindex $chain end] getName]"
    }
    if {[llength $chain] > $::env(SCAN_MAX_LENGTH)} {
        error "chain $index has [llength $chain] flops"
    }
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $in_net
    }
    set previous [port_buffer $in_net "scan_in_buffer_$index"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        remove_driver_of $old
    }
    set out_net [odb::dbNet_create $block "scan_out_port_$index"]
    $scan_out connect $out_net
    port_buffer $previous "scan_out_buffer_$index" $out_net

    puts $file "\n\[\[chain\]\]"
    puts $file "index = $index"
    puts $file "domain = \"$domain\""
    puts $file "scan_in = \"scan_in\[$index\]\""
    puts $file "scan_out = \"scan_out\[$index\]\""
    puts $file "length = [llength $chain]"
    puts $file "flops = \["
    foreach flop $chain {
        puts $file "  \"[string map {\\ ""} [$flop getName]]\","
    }
    puts $file "\]"
    puts "scan: chain $index in $domain, [llength $chain] flops"
    incr index
}
close $file
