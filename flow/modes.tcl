# both modes in one session
# Mode func is timed at the slow and the fast corner, mode shift at the fast one. Hold repair then mends the
# shift paths (the crossings and the scan ports, which are paths of one clock there) without taking setup
# slack from the functional paths that share their cells: repaired alone, mode shift put 150 ps of hold cells
# on the ingress FIFO's read mux.
proc read_both_corners {} {
    foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
        read_liberty $file
    }
}

proc load_modes {{spef ""}} {
    set parasitics {}
    if {$spef ne ""} {
        read_spef -name routed $spef
        set parasitics [list -spef routed]
    }
    set_mode func
    define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES) {*}$parasitics
    define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES) {*}$parasitics
    set_mode shift
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) {*}$parasitics
    set ::clock_tree_built 1
    read_sdc -mode func $::env(CTS_SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    set_mode func
}
