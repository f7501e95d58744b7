# ==============================================================================
# check_clocks.tcl  Clock insertion, spread and SRAM lead at one corner
# ==============================================================================

# Run once for each corner, with that corner's Liberty alone, on the routed
# database and its extracted parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. flow cts_report.tcl]

set corner      $::env(CORNERS)
set odb         $::env(CLOCK_ODB)
set spef        $::env(CLOCK_SPEF)
set report_path $::env(CLOCK_REPORT)

foreach path [list $odb $spef] {
    if {![file exists $path]} {
        puts "check-clocks: FAIL, $path is missing"
        exit 1
    }
}
read_db $odb
read_spef $spef
set block [ord::get_db_block]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------

# One SRAM clocked from the latest register clock net must fail its lead.
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT)} {
    set latest ""
    foreach pin [register_clock_pins core_clk] {
        if {$latest eq "" || [clock_arrival $pin] > [clock_arrival $latest]} {
            set latest $pin
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
            set sram $inst
            break
        }
    }
    set late_net [[sta::sta_to_db_pin $latest] getNet]
    [$sram findITerm A_CLK] connect $late_net
    puts "check-clocks: fault, [$sram getName] clocked from [$late_net getName]"
}

# ------------------------------------------------------------------------------
# Figures and limits
# ------------------------------------------------------------------------------

set report [open $report_path w]
set failures 0
proc judge {ok text} {
    upvar report report failures failures
    set line "[expr {$ok ? {PASS} : {FAIL}}]  $text"
    puts $line
    puts $report $line
    if {!$ok} {
        incr failures
    }
}

set limit_insertion $::env(CLOCK_MAX_INSERTION)
set limit_match     $::env(CLOCK_MAX_MISMATCH)
set limit_spread    $::env(CLOCK_MAX_SPREAD)

# stall_q is clocked from the trunk on purpose and is reported apart.
set means {}
foreach clock {core_clk lite_clk} {
    set pins {}
    foreach pin [register_clock_pins $clock] {
        if {[string match {u_stall.stall_q*} [get_full_name [get_cells -of_objects $pin]]]} {
            set line [format "NOTE  %s stall_q clock %.3f ns" $corner [clock_arrival $pin]]
            puts $line
            puts $report $line
        } else {
            lappend pins $pin
        }
    }
    set arrivals [lmap pin $pins {clock_arrival $pin}]
    if {[llength $arrivals] == 0} {
        judge 0 "$corner $clock has no register clock pins"
        continue
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    dict set means $clock [mean $arrivals]
    judge [expr {$high <= $limit_insertion}] [format "%s %s insertion mean %.3f, min %.3f, max %.3f ns over %d registers (max at most %.2f)" \
        $corner $clock [mean $arrivals] $low $high [llength $arrivals] $limit_insertion]
    judge [expr {$high - $low <= $limit_spread}] [format "%s %s register spread %.3f ns (at most %.2f)" \
        $corner $clock [expr {$high - $low}] $limit_spread]
}
if {[dict size $means] == 2} {
    set mismatch [expr {abs([dict get $means core_clk] - [dict get $means lite_clk])}]
    judge [expr {$mismatch <= $limit_match}] [format "%s core_clk and lite_clk means differ by %.3f ns (at most %.2f)" \
        $corner $mismatch $limit_match]
}

# The lead budget holds at the slow corner. At the fast one each SRAM must
# still be clocked ahead of its registers.
if {$corner eq "slow"} {
    set lead_min $::env(SRAM_CLOCK_LEAD_MIN)
    set lead_max $::env(SRAM_CLOCK_LEAD_MAX)
} else {
    set lead_min 0.0
    set lead_max $::env(SRAM_CLOCK_LEAD_MAX)
}
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    incr srams
    set registers [sram_registers $inst]
    if {[llength $registers] == 0} {
        judge 0 "$corner [$inst getName] reaches no register"
        continue
    }
    set lead [sram_lead $inst $registers]
    judge [expr {$lead >= $lead_min && $lead <= $lead_max}] [format "%s %s clock %.3f ns ahead of its %d registers (%.2f to %.2f)" \
        $corner [$inst getName] $lead [llength $registers] $lead_min $lead_max]
}
judge [expr {$srams == 8}] "$corner $srams SRAMs found (8)"

close $report
if {$failures} {
    puts "check-clocks: FAIL, $failures items at the $corner corner"
    exit 1
}
puts "check-clocks: PASS at the $corner corner"
exit 0
