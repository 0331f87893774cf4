# ----------------------------------------------------------------------------
# place_repair.tcl : setup repair after detailed placement
# ----------------------------------------------------------------------------

# Setup is repaired here with placement parasitics, so that the clock tree
# starts from a placement that meets the period. Hold waits for the tree,
# because with ideal clocks it is meaningless.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
