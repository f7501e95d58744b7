# ==============================================================================
# route_antennas.tcl  Antenna repair and figures after global route
# ==============================================================================

source [file join [file dirname [info script]] cts_report.tcl]

# The stock repair runs without a margin and is skipped. Detailed routing
# lengthens some nets, so diodes go in with a margin on the ratio.
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# After jumpers and diodes, global-route parasitics can be refused
# (EST-0104). The figures are then left to the routed database, and hold
# after the antenna repair is judged there.
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "route_antennas: no figures after the antenna repair: $message"
} else {
    report_closure 5_1_global_route
}
