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

set gated_nets {}
set flops 0
set gated 0
set ungated {}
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
}

if {$flops == 0} {
    puts "gated-share: FAIL, no flops in $odb"
    exit 1
}
set share [expr {100.0 * $gated / $flops}]
set report [open $::env(GATED_REPORT) w]
puts $report [format "flops %d, behind a clock gate %d, share %.2f%% (at least %s%%)" $flops $gated $share $minimum]
puts $report "ungated flops:"
foreach name [lsort $ungated] {
    puts $report "  $name"
}
close $report

set line [format "gated-share: %s, %d of %d flops behind a clock gate, %.2f%% (at least %s%%)" \
    [expr {$share >= $minimum ? {PASS} : {FAIL}}] $gated $flops $share $minimum]
puts $line
exit [expr {$share >= $minimum ? 0 : 1}]
