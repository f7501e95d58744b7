# ==============================================================================
# check_floorplan.tcl  Placed design held to floorplan and scan targets
# ==============================================================================

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set targets {
    CORE_WIDTH_UM     2438.40
    CORE_HEIGHT_UM    1629.18
    CORE_ASPECT       1.5
    SRAM_CHANNEL      150
    SRAM_HALO_PIN     10
    SRAM_HALO         40
    MAX_ROUTING_LAYER Metal5
    SCAN_CHAINS       8
    SCAN_LITE_CHAIN   7
}
foreach {name target} $targets {
    set value [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]
    set same [expr {[string is double -strict $target] && [string is double -strict $value] ?
                    $value == $target : $value eq $target}]
    result "setting $name" $same "$value (target $target)"
}
result "setting MIN_ROUTING_LAYER" [expr {$::env(MIN_ROUTING_LAYER) in {Metal1 Metal2}}] $::env(MIN_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
result "outline core 3:2" [near [expr {$core_width / $core_height}] 1.5 0.01] \
    [format "%.2f x %.2f um" $core_width $core_height]
result "outline die 3:2" [near [expr {double([$die dx]) / [$die dy]}] 1.5 0.01] \
    [format "%.2f x %.2f um" [um [$die dx]] [um [$die dy]]]

# synthesized area, SRAMs included, as the outline was sized from it
set report [open $::env(REPORTS_DIR)/synth_stat.txt]
set chip_area 0
foreach line [split [read $report] "\n"] {
    if {[regexp {Chip area for module '\\?([^']+)': ([0-9.eE+]+)} $line -> module area] && $module eq $::env(DESIGN_NAME)} {
        set chip_area $area
    }
}
close $report
set utilization [expr {$chip_area / ($core_width * $core_height)}]
result "outline frozen" [expr {[near $core_width 2438.40 0.005] && [near $core_height 1629.18 0.005]}] \
    [format "core %.2f x %.2f um" $core_width $core_height]
result "start utilization" [expr {$chip_area > 0 && $utilization <= 0.52}] \
    [format "%.2f%% (at most 52.00%%)" [expr {100 * $utilization}]]

# ------------------------------------------------------------------------------
# SRAM pairs
# ------------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER) &&
        [regexp {g_sram\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict set srams $index $inst
    }
}
result "SRAM count" [expr {[dict size $srams] == 8}] "[dict size $srams] found"

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel_target [ord::microns_to_dbu 150]
set keepouts {}

for {set c 0} {$c < 4 && [dict size $srams] == 8} {incr c} {
    set north [expr {$c < 2}]
    set west  [expr {$c % 2 == 0}]
    set outer [dict get $srams [expr {2 * $c}]]
    set inner [dict get $srams [expr {2 * $c + 1}]]
    set outer_box [$outer getBBox]
    set inner_box [$inner getBBox]
    set corner "[expr {$north ? "north" : "south"}]-[expr {$west ? "west" : "east"}]"

    if {$north} {
        set orients [list R0 MX]
        set flush [expr {[$core yMax] - [$outer_box yMax] < $row_height}]
        set channel [expr {[$outer_box yMin] - [$inner_box yMax]}]
        set stacked [expr {[$inner_box yMax] < [$outer_box yMin]}]
    } else {
        set orients [list MX R0]
        set flush [expr {[$outer_box yMin] - [$core yMin] < $row_height}]
        set channel [expr {[$inner_box yMin] - [$outer_box yMax]}]
        set stacked [expr {[$outer_box yMax] < [$inner_box yMin]}]
    }
    foreach box [list $outer_box $inner_box] {
        if {$west} {
            set flush [expr {$flush && [$box xMin] - [$core xMin] < $site_width}]
        } else {
            set flush [expr {$flush && [$core xMax] - [$box xMax] < $site_width}]
        }
    }
    set orient_ok [expr {[$outer getOrient] eq [lindex $orients 0] && [$inner getOrient] eq [lindex $orients 1]}]

    result "channel $c corner" [expr {$flush && $stacked}] "$corner, flush with the core edges"
    result "channel $c orientation" $orient_ok \
        "outer [$outer getOrient], inner [$inner getOrient] (target [join $orients /])"
    result "channel $c width" [expr {$channel >= $channel_target && $channel < $channel_target + $row_height}] \
        [format "%.2f um between pin edges" [um $channel]]

    # keep-out of each SRAM: 10 um on the pin side, 40 um elsewhere
    foreach inst [list $outer $inner] {
        set box [$inst getBBox]
        set pins_up [expr {[$inst getOrient] eq "MX"}]
        set below [ord::microns_to_dbu [expr {$pins_up ? 40 : 10}]]
        set above [ord::microns_to_dbu [expr {$pins_up ? 10 : 40}]]
        set side  [ord::microns_to_dbu 40]
        lappend keepouts [list [$inst getName] [expr {[$box xMin] - $side}] [expr {[$box yMin] - $below}] \
                                               [expr {[$box xMax] + $side}] [expr {[$box yMax] + $above}]]
    }
}

set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend intruders "[$inst getName] near $name"
        }
    }
}
result "SRAM keep-outs" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside [lrange $intruders 0 2]"

# A_DOUT drives at most 64 fF, so its register (and the reset gate ahead of
# it) stands within 100 um of the pin
set farthest 0
set loads 0
dict for {index inst} $srams {
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set box [[$load getInst] getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
            set farthest [expr {max($farthest, $distance)}]
            incr loads
        }
    }
}
result "A_DOUT loads" [expr {$loads > 0 && $farthest <= [ord::microns_to_dbu 100]}] \
    [format "%d loads, farthest %.1f um from its pin" $loads [um $farthest]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set sides {
    comp_*      left
    ycc_*       right
    m_axi_*     top
    s_axil_*    bottom
    irq         bottom
    clk         bottom
    lite_clk    bottom
    rst_n       bottom
    lite_rst_n  bottom
    scan_*      bottom
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set target ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set target $side
            break
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edge [expr {[$box xMin] == [$die xMin] ? "left" :
                            [$box xMax] == [$die xMax] ? "right" :
                            [$box yMax] == [$die yMax] ? "top" :
                            [$box yMin] == [$die yMin] ? "bottom" : "inside"}]
            if {$edge ne $target || $layer ni {Metal2 Metal3}} {
                lappend misplaced "$name $edge $layer"
            }
        }
    }
    incr counted
}
result "pin sides" [expr {$counted > 0 && [llength $misplaced] == 0}] \
    "$counted ports, [llength $misplaced] off their side or layer [lrange $misplaced 0 2]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow checks.tcl]

# next flop on a chain net, through buffers
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[$master findMTerm A] ne "NULL" && [$master findMTerm X] ne "NULL" && [$master getName] ne "sg13g2_slgcp_1"} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_loads $out]
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master findMTerm A] ne "NULL" && [$master findMTerm X] ne "NULL"} {
            set out [[[$iterm getInst] findITerm X] getNet]
            if {$out ne "NULL" && [reaches_port $out $port]} {
                return 1
            }
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set broken ""
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            if {[llength $next] > 1} {
                set broken "forks after $length flops"
            }
            break
        }
        set flop [lindex $next 0]
        dict incr clocks [clock_port [$flop findITerm CLK]]
        incr length
        set net [[$flop findITerm Q] getNet]
    }
    set ends [reaches_port $net "scan_out\[$chain\]"]
    set domain [expr {$chain == 7 ? "lite_clk" : "clk"}]
    set pure [expr {[dict size $clocks] == 1 && [dict exists $clocks $domain]}]
    result "scan chain $chain" [expr {$length > 0 && $ends && $pure && $broken eq ""}] \
        "$length flops on [join [dict keys $clocks] /][expr {$ends ? "" : ", does not reach scan_out"}] $broken"
    incr stitched $length
}

# every lite_clk flop must sit on chain 7, and every flop on some chain
result "scan coverage" [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops stitched"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
result "TopMetal2 free" [expr {$top_shapes == 0}] "$top_shapes shapes"

set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict incr supply_pins "[$bterm getName]:[[$box getTechLayer] getName]"
            }
        }
    }
}
result "supply pins" [expr {[dict size $supply_pins] == 2 && [dict exists $supply_pins VDD:TopMetal1] &&
                             [dict exists $supply_pins VSS:TopMetal1]}] [join [dict keys $supply_pins] ", "]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
