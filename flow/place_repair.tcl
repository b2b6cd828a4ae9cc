# setup repair on the legal placement
# Timing-driven placement leaves a few units spread over 150 to 340 um between close endpoints (link ingress
# FIFOs, vault port registers). Repairing here, before the tree, keeps those paths from reaching the clock
# tree stage tens of picoseconds short.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_last_gasp -verbose

# legalize what repair moved or added
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
