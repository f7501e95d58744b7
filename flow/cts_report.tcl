# ==============================================================================
# cts_report.tcl  Slack and clock figures of a stage
# ==============================================================================

# Late clock arrival of a pin, in ns. With both corners loaded the late
# arrival is the slow corner's.
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean {values} {
    if {[llength $values] == 0} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the registers of a clock, clock gates and SRAMs apart
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match *lgcp* $cell] && $cell ne $::env(SRAM_MASTER)} {
            lappend pins $pin
        }
    }
    return $pins
}

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
            lappend pins [get_pins "[$inst getName]/A_CLK"]
        }
    }
    return $pins
}

# Slow setup, fast hold, and the insertion delay and spread of each clock,
# SRAM clock pins counted with the registers
proc report_closure {stage} {
    set report [open $::env(REPORTS_DIR)/${stage}_closure.rpt w]
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set line [format "%s: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" \
        $stage $setup_wns $setup_tns $hold_wns]
    puts $line
    puts $report $line

    set sram_arrivals [lmap pin [sram_clock_pins] {clock_arrival $pin}]
    foreach clock {core_clk lite_clk} {
        set arrivals [lmap pin [register_clock_pins $clock] {clock_arrival $pin}]
        if {$clock eq "core_clk"} {
            set all [concat $arrivals $sram_arrivals]
        } else {
            set all $arrivals
        }
        set line [format "%s: %s insertion mean %.3f, min %.3f, max %.3f ns, skew %.3f ns over %d pins" \
            $stage $clock [mean $arrivals] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [llength $all]]
        puts $line
        puts $report $line
    }
    foreach pin [sram_clock_pins] {
        puts $report [format "%s: %s arrival %.3f ns" $stage [get_full_name $pin] [clock_arrival $pin]]
    }
    close $report

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 3 > $::env(REPORTS_DIR)/${stage}_hold.rpt
    report_clock_skew -setup -digits 3 >> $::env(REPORTS_DIR)/${stage}_closure.rpt
    report_clock_skew -hold -digits 3 >> $::env(REPORTS_DIR)/${stage}_closure.rpt
}
