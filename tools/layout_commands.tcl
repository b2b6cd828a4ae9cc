# the layout tool's own commands, which the flow's scripts call only through these procedures

# trial edits
# The clock-tree stage tries several taps for each SRAM clock pin and keeps the best, so each try is taken
# back, wires and timing graph included.
proc trial_begin {} {
    begin_trial
}

proc trial_undo {} {
    end_trial -undo
}

# failing endpoints by register, with the share of logic, wire and skew in each, as a table
proc report_failing_table {file count} {
    report_failing_paths -format tsv -max_count $count -file $file
}

# Hold repair of the ends that miss the margin alone. Without -hold_missed_only the repair also pads ends that
# meet hold narrowly, against coupling and variation, up to 0.6% of the cell area a call.
proc repair_hold_misses {args} {
    repair_timing -hold -hold_missed_only {*}$args
}

# timing endpoints (register data pins with checks, and output ports) that the given ports or pins reach
proc fanout_endpoints {from} {
    return [get_fanout -from $from -flat -endpoints_only]
}

# timing startpoints (register clock pins and input ports) that reach the given ports or pins
proc fanin_startpoints {to} {
    return [get_fanin -to $to -flat -startpoints_only]
}
