# ==============================================================================
# place_report.tcl  Supply check and slow-corner timing after placement
# ==============================================================================

source [file join [file dirname [info script]] checks.tcl]

# Buffers and port cells from repair have no supply connections yet
global_connect
check_supplies detail_place
check_constrained detail_place

# ------------------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [format "placed timing: worst setup slack %.3f ns, worst hold slack %.3f ns (ideal clocks)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
