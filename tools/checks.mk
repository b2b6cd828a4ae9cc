# The layout tool's extraction refuses a layout with opens or shorts. The own checks then extract again with
# the faults kept, so that the clock figures still come out, and fail on the refusal.
export EXTRACT_FAULT_ARGS = -allow_connection_faults
