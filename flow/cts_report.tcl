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

# Registers that an SRAM reads from or writes to, through at most six
# cells of logic
proc sram_registers {sram} {
    set registers {}
    set visited {}
    set front {}
    foreach iterm [$sram getITerms] {
        set name [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || $name eq "A_CLK" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set forward [string match A_DOUT* $name]
        foreach other [$net getITerms] {
            if {[$other getInst] ne $sram && ($forward ? [$other isInputSignal] : [$other isOutputSignal])} {
                lappend front [list [$other getInst] $forward 0]
            }
        }
    }
    while {[llength $front]} {
        set front [lassign $front item]
        lassign $item inst forward depth
        if {[dict exists $visited [$inst getName]]} {
            continue
        }
        dict set visited [$inst getName] 1
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
            lappend registers [get_pins "[$inst getName]/CLK"]
            continue
        }
        if {$depth >= 6 || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
                ($forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal])} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && ($forward ? [$other isInputSignal] : [$other isOutputSignal])} {
                    lappend front [list [$other getInst] $forward [expr {$depth + 1}]]
                }
            }
        }
    }
    return $registers
}

proc sram_lead {sram registers} {
    set pin [get_pins "[$sram getName]/A_CLK"]
    return [expr {[mean [lmap register $registers {clock_arrival $register}]] - [clock_arrival $pin]}]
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
