# DFFHQNxN maps to SDFHxN of the same threshold. Both give QN, so the function is unchanged.
proc scan_twin {master_name} {
    if {![regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin]} {
        return ""
    }
    return $twin
}
