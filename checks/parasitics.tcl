# Routed parasitics of the loaded corner, written to a SPEF file and read back for the timer. A layout that the
# extraction refuses is extracted again with its faults kept, so that figures still come out, and the refusal
# is returned for the report, where it fails the check.
proc routed_parasitics {spef} {
    define_process_corner -ext_model_index 0 X
    set status clean
    if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
        set status "refused: [string map {"\n" " "} $message]"
        extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_FAULT_ARGS)
    }
    write_spef $spef
    read_spef $spef
    return $status
}
