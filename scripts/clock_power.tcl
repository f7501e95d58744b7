# ==============================================================================
# clock_power.tcl  Workload clock power by tree segment
# ==============================================================================

# Run at the typical corner alone. With POWER_SPEF empty the wires are
# estimated from placement, and with POWER_PROPAGATE set every clock tree
# pin takes the activity of the gate or port above it, so that a tree that
# the workload never simulated can be judged.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. flow cts_report.tcl]

set odb         $::env(POWER_ODB)
set spef        $::env(POWER_SPEF)
set activity    $::env(POWER_ACTIVITY)
set report_path $::env(POWER_REPORT)
set propagate   [expr {[info exists ::env(POWER_PROPAGATE)] && $::env(POWER_PROPAGATE)}]

foreach path [concat $odb $spef $activity] {
    if {![file exists $path]} {
        puts "clock-power: FAIL, $path is missing"
        exit 1
    }
}
read_db $odb
set block [ord::get_db_block]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Wires
# The fitted layer values are stated for the slow corner, at 1.12 times the
# typical capacitance.
if {$spef ne ""} {
    read_spef $spef
    set wires "extracted, [file tail $spef]"
} else {
    set fitted 0
    set file [open [file join [file dirname [info script]] .. flow layer_rc.tcl]]
    foreach line [split [read $file] \n] {
        if {[regexp {^set_layer_rc -corner slow -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
            set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap / 1.12}]
            incr fitted
        } elseif {[regexp {^set_wire_rc -corner slow -(signal|clock)\s+-resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
            set_wire_rc -$kind -resistance $res -capacitance [expr {$cap / 1.12}]
            incr fitted
        }
    }
    close $file
    if {$fitted != 6} {
        puts "clock-power: FAIL, $fitted of 6 slow-corner wire values found in layer_rc.tcl"
        exit 1
    }
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# Workload activity
# A table of the gates' enables and the clock ports, as written by
# clock_enables.py, is enough for a tree whose gates keep their names.
set enables {}
if {[file extension $activity] eq ".tsv"} {
    set propagate 1
    set file [open $activity]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match "#*" $line] || [string match "pin\t*" $line]} {
            continue
        }
        if {[llength [split $line \t]] != 3} {
            puts "clock-power: FAIL, unparsed line in [file tail $activity]: $line"
            exit 1
        }
        lassign [split $line \t] pin rate duty
        dict set enables $pin [list $rate $duty]
    }
    close $file
    # Every other pin is held still, which spares the timer its activity
    # propagation through the whole netlist and leaves the clock cells alone.
    foreach pin [get_pins -hierarchical *] {
        sta::set_power_pin_activity $pin 0 0
    }
    foreach port [get_ports *] {
        if {[get_property $port direction] eq "input"} {
            sta::set_power_input_port_activity $port 0 0
        }
    }
    foreach port {clk lite_clk} {
        if {![dict exists $enables $port]} {
            puts "clock-power: FAIL, no activity for port $port in [file tail $activity]"
            exit 1
        }
        sta::set_power_input_port_activity [get_ports $port] {*}[dict get $enables $port]
    }
} else {
    namespace eval ::so {}
    source $activity
}
set port_density [lindex [get_property [get_ports clk] activity] 0]
if {$port_density <= 0} {
    puts "clock-power: FAIL, no activity on port clk"
    exit 1
}

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

proc is_gate {inst} {
    return [string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]
}

proc is_root_gate {inst} {
    return [expr {[is_gate $inst] && [string match {*u_root_gate*} [$inst getName]]}]
}

proc is_clock_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach pin {X Y GCLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc net_wire_cap {net} {
    return [$net wire_capacitance [sta::cmd_scene] max]
}

proc sta_pin {inst pin} {
    return [get_pins "[$inst getName]/$pin"]
}

# Segment of each clock cell, its depth in cells below the port, and the
# activity of its output
set segment {}
set depth {}
set density {}
set leaf_registers {}
set register_depth {}
set register_pins {}

proc walk {net state level rate duty tree} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[is_clock_buffer $inst]} {
            set output [output_iterm $inst]
            if {$output eq "NULL"} {
                continue
            }
            if {[string match sram_clock_* $name]} {
                set next sram
            } elseif {$name eq "clock_root_buffer"} {
                set next above
            } elseif {$state eq "above"} {
                set next free
            } else {
                set next $state
            }
            set out_duty [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? 1.0 - $duty : $duty}]
            record $inst $next $level $rate $duty $out_duty $tree
            walk [$output getNet] $next [expr {$level + 1}] $rate $out_duty $tree
        } elseif {[is_gate $inst] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [output_iterm $inst]
            if {$output eq "NULL"} {
                continue
            }
            set gclk [lindex [get_property [sta_pin $inst GCLK] activity] 0]
            set gclk_duty [lindex [get_property [sta_pin $inst GCLK] activity] 1]
            if {$::propagate} {
                # a gated clock pulses in the cycles that its enable is high
                set key "[string map {\\ {}} $name].GATE"
                if {[dict exists $::enables $key]} {
                    sta::set_power_pin_activity [sta_pin $inst GATE] {*}[dict get $::enables $key]
                } elseif {[dict size $::enables]} {
                    puts "clock-power: FAIL, no enable activity for gate $name"
                    exit 1
                }
                set enable [lindex [get_property [sta_pin $inst GATE] activity] 1]
                set gclk [expr {$rate * $enable}]
                set gclk_duty [expr {$duty * $enable}]
            }
            if {$state eq "lite"} {
                set next lite
            } elseif {[is_root_gate $inst]} {
                set next root
                set tree $name
            } else {
                set next leaf
                dict set ::leaf_registers $name 0
            }
            record $inst [dict get {root "root gates" leaf "leaf gates" lite lite} $next] $level $rate $duty $gclk_duty $tree $gclk
            walk [$output getNet] $next [expr {$level + 1}] $gclk $gclk_duty [expr {$next eq "leaf" ? $tree : $tree}]
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            dict lappend ::register_depth $tree $level
            dict lappend ::register_pins $tree "[$inst getName]/CLK"
            if {$state eq "leaf"} {
                set gate [leaf_gate_of $net]
                if {$gate ne ""} {
                    dict incr ::leaf_registers $gate
                }
            }
        }
    }
}

# The leaf gate above a net, through buffers
proc leaf_gate_of {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

proc record {inst state level rate in_duty out_duty tree {out_rate ""}} {
    if {$out_rate eq ""} {
        set out_rate $rate
    }
    set name [$inst getName]
    dict set ::segment $name $state
    dict set ::depth $name $level
    dict set ::density $name $out_rate
    dict set ::tree_of $name $tree
    if {$::propagate} {
        foreach {pin rate_value duty_value} [list [expr {[is_gate $inst] ? "CLK" : "A"}] $rate $in_duty] {
            sta::set_power_pin_activity [sta_pin $inst $pin] $rate_value $duty_value
        }
        set output [[output_iterm $inst] getMTerm]
        sta::set_power_pin_activity [sta_pin $inst [$output getName]] $out_rate $out_duty
    }
}

set tree_of {}
set core_net [[$block findBTerm clk] getNet]
walk $core_net above 0 $port_density 0.5 free-running
set lite_density [lindex [get_property [get_ports lite_clk] activity] 0]
walk [[$block findBTerm lite_clk] getNet] lite 0 $lite_density 0.5 lite_clk

# The sign-off's clock group: every cell with a clock on an output
set clock_group {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        if {[[$inst getMaster] isSequential] && ![is_gate $inst]} {
            continue
        }
        dict set clock_group [$inst getName] 1
    }
}

# ------------------------------------------------------------------------------
# Figures by segment
# ------------------------------------------------------------------------------

set order {above "root gates" "root to leaf gates" "root to registers" "leaf gates" \
           "below leaf gates" free sram lite other}
set titles [dict create above "above the root gates" "root gates" "root gates" \
    "root to leaf gates" "root gate to leaf gate" "root to registers" "root gate to registers" \
    "leaf gates" "leaf gates" "below leaf gates" "below the leaf gates" \
    free "free-running tree" sram "SRAM taps" lite "lite_clk tree" other "other clock cells"]

# Buffers below a root gate split by whether a leaf gate hangs below them
proc feeds_gate {inst} {
    set output [output_iterm $inst]
    if {$output eq "NULL"} {
        return 0
    }
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_gate $load]} {
            return 1
        }
        if {[is_clock_buffer $load] && [feeds_gate $load]} {
            return 1
        }
    }
    return 0
}

set cells {}
set tree_power {}
set tree_cells {}
set power {}
set wire {}
set rates {}
set total 0.0
set walked_total 0.0
foreach name [dict keys $clock_group] {
    if {![dict exists $segment $name]} {
        dict set segment $name other
        dict set density $name 0
    }
}
dict for {name state} $segment {
    set inst [$block findInst $name]
    if {$state eq "root"} {
        set state [expr {[feeds_gate $inst] ? "root to leaf gates" : "root to registers"}]
    } elseif {$state eq "leaf"} {
        set state "below leaf gates"
    }
    set master [[$inst getMaster] getName]
    set values [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]]
    lassign $values internal switching leakage all
    dict set cells $state $master [expr {[dict exists $cells $state $master] ? [dict get $cells $state $master] + 1 : 1}]
    foreach {key value} [list internal $internal switching $switching leakage $leakage total $all] {
        dict set power $state $key [expr {([dict exists $power $state $key] ? [dict get $power $state $key] : 0.0) + $value}]
    }
    if {[dict exists $clock_group $name]} {
        set total [expr {$total + $all}]
    }
    set walked_total [expr {$walked_total + $all}]
    set output [output_iterm $inst]
    if {$output ne "NULL"} {
        set net_name [[$output getNet] getName]
        set capacitance [net_wire_cap [get_nets $net_name]]
        dict set wire $state [expr {([dict exists $wire $state] ? [dict get $wire $state] : 0.0) + $capacitance}]
    }
    dict lappend rates $state [expr {[dict get $density $name] / $port_density}]
    set tree [expr {[dict exists $tree_of $name] ? [dict get $tree_of $name] : "other"}]
    dict set tree_power $tree [expr {([dict exists $tree_power $tree] ? [dict get $tree_power $tree] : 0.0) + $all}]
    dict incr tree_cells $tree
}

# ------------------------------------------------------------------------------
# Padding in the insertion
# ------------------------------------------------------------------------------

# Delay cells and chains that the flow adds only to balance a tree: the tree
# builder's delaybuf cells, the chains at the tree tops, the SRAM tap trims
# and the lite_clk chain. Their share of each register's arrival is summed
# along its clock path.
proc is_padding {name} {
    return [regexp {^(delaybuf_|root_delay|sram_clock_delay_|lite_clock_delay_)} $name]
}

proc cell_delay {inst} {
    set input [expr {[is_gate $inst] ? "CLK" : "A"}]
    set output [[[output_iterm $inst] getMTerm] getName]
    return [expr {[clock_arrival [sta_pin $inst $output]] - [clock_arrival [sta_pin $inst $input]]}]
}

proc path_padding {pin} {
    set padding 0.0
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[is_padding [$inst getName]]} {
            set padding [expr {$padding + [cell_delay $inst]}]
        }
        set input [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $padding
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $report_path w]
proc out {text} {
    puts $::report $text
    puts $text
}
out "clock-power: [file tail $odb], wires $wires, activity [file tail [file dirname [file dirname $activity]]]/[file tail $activity]"
out "clock-power: activity [expr {$propagate ? "propagated from the gates' enables" : "as annotated"}], port clk [format %.4g $port_density] transitions/s"
out ""
out [format "%-24s %6s %9s %9s %9s %9s %9s  %s" segment cells "wire pF" "rate" "int mW" "sw mW" "total mW" "cells by master"]
set sum 0.0
foreach state $order {
    if {![dict exists $power $state]} {
        continue
    }
    set count [tcl::mathop::+ {*}[dict values [dict get $cells $state]]]
    set masters [join [lmap {master number} [dict get $cells $state] {format "%s %d" [string map {sg13g2_ {}} $master] $number}] ", "]
    set state_total [dict get $power $state total]
    set sum [expr {$sum + $state_total}]
    out [format "%-24s %6d %9.3f %9.4f %9.3f %9.3f %9.3f  %s" [dict get $titles $state] $count \
        [expr {([dict exists $wire $state] ? [dict get $wire $state] : 0.0) * 1e12}] \
        [mean [dict get $rates $state]] [expr {[dict get $power $state internal] * 1e3}] \
        [expr {[dict get $power $state switching] * 1e3}] [expr {$state_total * 1e3}] $masters]
}
out [format "%-24s %6d %9s %9s %9s %9s %9.3f" "all walked" [dict size $segment] "" "" "" "" [expr {$sum * 1e3}]]
out [format "CLOCK_POWER_MW %.3f (the sign-off's clock group, %d cells)" [expr {$total * 1e3}] [dict size $clock_group]]
set missing [lmap name [dict keys $clock_group] {expr {[dict get $segment $name] eq "other" ? $name : [continue]}}]
out "clock-power: [llength $missing] cells of the clock group outside the walked trees[expr {[llength $missing] ? ", e.g. [lrange $missing 0 4]" : ""}]"
out ""

# Power by tree
out [format "%-36s %6s %9s" tree cells "total mW"]
foreach tree [lsort [dict keys $tree_power]] {
    out [format "%-36s %6d %9.3f" $tree [dict get $tree_cells $tree] [expr {[dict get $tree_power $tree] * 1e3}]]
}
out ""

# Leaf gates
set histogram {}
foreach {gate registers} $leaf_registers {
    set bin [expr {$registers <= 8 ? "1-8" : $registers <= 16 ? "9-16" : $registers <= 32 ? "17-32" : $registers <= 64 ? "33-64" : $registers <= 128 ? "65-128" : ">128"}]
    dict incr histogram $bin
}
out "leaf gates: [dict size $leaf_registers], registers below each:"
foreach bin {1-8 9-16 17-32 33-64 65-128 >128} {
    out [format "  %-7s %4d" $bin [expr {[dict exists $histogram $bin] ? [dict get $histogram $bin] : 0}]]
}
out ""

set all_arrivals {}
set all_padding {}

# Depth and insertion per tree
out [format "%-36s %9s %5s %5s %9s %9s %7s" tree registers "min" "max" "mean ns" "pad ns" "pad %"]
foreach tree [lsort [dict keys $register_depth]] {
    set levels [dict get $register_depth $tree]
    set arrivals {}
    set paddings {}
    foreach name [dict get $register_pins $tree] {
        set pin [get_pins $name]
        lappend arrivals [clock_arrival $pin]
        lappend paddings [path_padding $pin]
    }
    out [format "%-36s %9d %5d %5d %9.3f %9.3f %7.1f" $tree [llength $levels] [tcl::mathfunc::min {*}$levels] \
        [tcl::mathfunc::max {*}$levels] [mean $arrivals] [mean $paddings] [expr {100.0 * [mean $paddings] / [mean $arrivals]}]]
    lappend all_arrivals {*}$arrivals
    lappend all_padding {*}$paddings
}
out [format "%-36s %9d %5s %5s %9.3f %9.3f %7.1f" "all registers" [llength $all_arrivals] "" "" [mean $all_arrivals] \
    [mean $all_padding] [expr {100.0 * [mean $all_padding] / [mean $all_arrivals]}]]
close $report
