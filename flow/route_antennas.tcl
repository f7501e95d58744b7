# ==============================================================================
# route_antennas.tcl  Antenna repair and figures after global route
# ==============================================================================

source [file join [file dirname [info script]] cts_report.tcl]

# The stock repair runs without a margin and is skipped. Detailed routing
# lengthens some nets, so diodes go in with a margin on the ratio.
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_closure 5_1_global_route
