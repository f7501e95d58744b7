# ==============================================================================
# route_antennas.tcl  Antenna repair, hold repair and figures
# ==============================================================================

source [file join [file dirname [info script]] cts_report.tcl]

# The stock repair runs without a margin and is skipped. Detailed routing
# lengthens some nets, so diodes go in with a margin on the ratio.
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Jumpers and diodes change the wires of the repaired nets, so hold is
# repaired once more on the final global routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_closure 5_1_global_route
