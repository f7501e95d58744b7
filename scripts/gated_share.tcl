# ==============================================================================
# gated_share.tcl  Share of flops clocked through a clock gate
# ==============================================================================

set odb     $::env(GATED_ODB)
set minimum $::env(GATED_MIN_PCT)

if {![file exists $odb]} {
    puts "gated-share: FAIL, $odb is missing"
    exit 1
}
read_db $odb
set block [ord::get_db_block]

proc is_gate {master} {
    return [string match {sg13g2_*lgcp*} [$master getName]]
}

proc is_flop {master} {
    return [expr {[$master findMTerm CLK] ne "NULL" && ![is_gate $master] &&
                  ([$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL")}]
}

# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------

# Every gate bypassed, its loads moved to its own clock input, must fail.
if {[info exists ::env(GATED_FAULT)] && $::env(GATED_FAULT)} {
    set bypassed 0
    foreach inst [$block getInsts] {
        if {![is_gate [$inst getMaster]]} {
            continue
        }
        set input  [[$inst findITerm CLK] getNet]
        set output [[$inst findITerm GCLK] getNet]
        if {$input eq "NULL" || $output eq "NULL"} {
            continue
        }
        foreach load [$output getITerms] {
            if {[$load getInst] ne $inst} {
                $load connect $input
            }
        }
        incr bypassed
    }
    puts "gated-share: fault, $bypassed clock gates bypassed"
}

# ------------------------------------------------------------------------------
# Trace each flop's clock back through the tree
# ------------------------------------------------------------------------------

# A net is gated when its driver is a clock gate, or a buffer or inverter
# whose input net is gated.
proc net_gated {net} {
    global gated_nets
    set name [$net getName]
    if {[dict exists $gated_nets $name]} {
        return [dict get $gated_nets $name]
    }
    dict set gated_nets $name 0
    set result 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[is_gate $master]} {
            set result 1
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} [$master getName]]} {
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set result [net_gated [$input getNet]]
            }
        }
    }
    dict set gated_nets $name $result
    return $result
}

# Port that a clock net traces back to, through buffers, inverters and
# gates
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                foreach pin {A CLK} {
                    set input [$inst findITerm $pin]
                    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

set gated_nets {}
set flops 0
set gated 0
set ungated {}
set clock_pins {}
foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} {
        continue
    }
    incr flops
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [net_gated $net]} {
        incr gated
    } else {
        lappend ungated [$inst getName]
    }
    lappend clock_pins [list [string map {\\ {}} [$inst getName]] $net]
}

if {$flops == 0} {
    puts "gated-share: FAIL, no flops in $odb"
    exit 1
}
set share [expr {100.0 * $gated / $flops}]

# ------------------------------------------------------------------------------
# Share from the workload's activity
# ------------------------------------------------------------------------------

# A flop counts as gated when its clock pin toggled less often than the
# clock port that feeds it, so that its gate closed during the run. The
# activity is the sign-off power run's: toggles per second and duty of
# every pin, clock pins included.
set activity_share ""
set activity_lines {}
if {[info exists ::env(GATED_ACTIVITY)]} {
    set file $::env(GATED_ACTIVITY)
    if {![file exists $file]} {
        puts "gated-share: FAIL, activity $file is missing"
        exit 1
    }
    namespace eval ::so {}
    source $file
    set sources {}
    set stopped 0
    set missing 0
    set slowed 0.0
    foreach entry $clock_pins {
        lassign $entry name net
        set key "$name.CLK"
        if {$net eq "NULL" || ![info exists ::so::activity($key)]} {
            incr missing
            lappend activity_lines "  no activity: $name"
            continue
        }
        set name_of_net [$net getName]
        if {![dict exists $sources $name_of_net]} {
            dict set sources $name_of_net [clock_source $net]
        }
        set port [dict get $sources $name_of_net]
        if {$port eq "" || ![info exists ::so::activity($port)]} {
            incr missing
            lappend activity_lines "  no clock port: $name"
            continue
        }
        set port_rate [lindex $::so::activity($port) 0]
        set rate [lindex $::so::activity($key) 0]

        # planted fault: every gate open in every cycle
        if {[info exists ::env(GATED_FAULT)] && $::env(GATED_FAULT)} {
            set rate $port_rate
        }
        set slowed [expr {$slowed + $rate / $port_rate}]
        if {$rate < 0.99 * $port_rate} {
            incr stopped
        } else {
            lappend activity_lines "  free-running in the workload: $name"
        }
    }
    if {$missing > 0} {
        puts "gated-share: FAIL, $missing flops without clock activity"
        exit 1
    }
    set activity_share [expr {100.0 * $stopped / $flops}]
    set mean_rate [expr {100.0 * $slowed / $flops}]
}

set report [open $::env(GATED_REPORT) w]
puts $report [format "flops %d, behind a clock gate %d, share %.2f%% by structure" $flops $gated $share]
if {$activity_share ne ""} {
    puts $report [format "flops whose clock stopped in the workload %d, share %.2f%% (at least %s%%),\
        mean clock rate %.1f%% of the port's" $stopped $activity_share $minimum $mean_rate]
    puts $report "by activity:"
    foreach line $activity_lines {
        puts $report $line
    }
}
puts $report "ungated flops by structure:"
foreach name [lsort $ungated] {
    puts $report "  $name"
}
close $report

if {$activity_share ne ""} {
    set line [format "gated-share: %s, %d of %d flops stopped in the workload, %.2f%% (at least %s%%);\
        %.2f%% behind a gate by structure; mean clock rate %.1f%% of the port's" \
        [expr {$activity_share >= $minimum ? {PASS} : {FAIL}}] $stopped $flops $activity_share $minimum \
        $share $mean_rate]
    puts $line
    exit [expr {$activity_share >= $minimum ? 0 : 1}]
}
set line [format "gated-share: %s, %d of %d flops behind a clock gate, %.2f%% (at least %s%%)" \
    [expr {$share >= $minimum ? {PASS} : {FAIL}}] $gated $flops $share $minimum]
puts $line
exit [expr {$share >= $minimum ? 0 : 1}]
