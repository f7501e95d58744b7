# ==============================================================================
# read_back.tcl  Hand-off views read back as a macro in a small die
# ==============================================================================

# Run once for each corner, in a fresh session, on the views that make views
# wrote. Port timing of the model is held to the block's own figures from the
# views' corner session.
set name      sandspit_yc
set corner    $::env(READBACK_CORNER)
set views     $::env(READBACK_VIEWS)
set work      $::env(READBACK_WORK)
set tolerance $::env(READBACK_TOLERANCE)
file mkdir $work

set lef_file $views/$name.lef
set lib_file $views/${name}_$corner.lib
set sdc_file $views/$name.sdc
set figures  $views/work/$corner.ports
set corner_sdc_file $views/work/${name}_$corner.sdc
foreach path [list $lef_file $lib_file $sdc_file $corner_sdc_file $figures $views/$name.v] {
    if {![file exists $path]} {
        puts "read-back: FAIL, $path is missing"
        exit 1
    }
}

set report [open $::env(READBACK_REPORT) w]
set failures 0
proc judge {ok text} {
    upvar #0 report report failures failures
    set line "[expr {$ok ? {PASS} : {FAIL}}]  $text"
    puts $line
    puts $report $line
    if {!$ok} {
        incr failures
    }
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# comp_data[0] moved to the east edge and ycc_valid's clock to output made
# 1 ns longer must both fail.
if {[info exists ::env(READBACK_FAULT)] && $::env(READBACK_FAULT)} {
    set text [read_text $lef_file]
    regexp {SIZE\s+([\d.]+)\s+BY} $text -> width
    set start [string first "PIN comp_data\[0\]\n" $text]
    set end   [string first "END comp_data\[0\]\n" $text $start]
    set pin   [string range $text $start $end]
    regexp {RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)} $pin rect x1 y1 x2 y2
    set moved [format "RECT %.3f %s %.3f %s" [expr {$width - ($x2 - $x1)}] $y1 $width $y2]
    set text [string replace $text $start $end [string map [list $rect $moved] $pin]]
    set lef_file $work/fault.lef
    write_text $lef_file $text

    set text  [read_text $lib_file]
    set start [string first {pin("ycc_valid")} $text]
    set end   [string first "timing_type : rising_edge" $text $start]
    set end   [string first "fall_transition" $text $end]
    set arc   [string range $text $start $end]
    foreach table {cell_rise cell_fall} {
        regexp "$table\\(\[^)\]*\\) \{\[^\}\]*values\\(\"(\[^\"\]+)\"\\)" $arc -> values
        set later [join [lmap value [split $values ,] {format %.5f [expr {$value + 1.0}]}] ,]
        set arc [string map [list "values(\"$values\")" "values(\"$later\")"] $arc]
    }
    set text [string replace $text $start $end $arc]
    set lib_file $work/fault.lib
    write_text $lib_file $text
    puts "read-back: fault, comp_data\[0\] on the east edge, ycc_valid 1 ns later"
}

# ------------------------------------------------------------------------------
# Views and a wrapper around the macro
# ------------------------------------------------------------------------------

read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_CELL_LEF)
read_lef $lef_file
read_liberty $::env(READBACK_CELL_LIB)
read_liberty $lib_file

# The wrapper takes its ports from the netlist's declarations.
set declarations {}
set connections {}
set netlist_pins {}
foreach line [split [read_text $views/$name.v] \n] {
    if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction range high low port]} {
        lappend declarations "  $direction $range$port;"
        lappend connections "    .$port\($port\)"
        if {$range eq ""} {
            lappend netlist_pins "$port $direction"
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend netlist_pins "$port\[$bit\] $direction"
            }
        }
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
        break
    }
}
set ports [lmap connection $connections {regsub {^\s*\.(\w+).*} $connection {\1}}]
write_text $work/readback_top.v "module readback_top ([join $ports {, }]);\n[join $declarations \n]\n  $name u_block (\n[join $connections ,\n]\n  );\nendmodule\n"
read_verilog $work/readback_top.v
link_design readback_top

# ------------------------------------------------------------------------------
# Small die and the legalized macro
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster $name]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set margin 100.0
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 20 20 [expr {$width + 2 * $margin - 20}] [expr {$height + 2 * $margin - 20}]]
make_tracks

# An offset off every grid, which the placer must snap
place_macro -macro_name u_block -location [list [expr {$margin + 0.0137}] [expr {$margin + 0.0291}]] -orientation R0

set block [ord::get_db_block]
set inst  [$block findInst u_block]
set box   [$inst getBBox]
set grid  [[ord::get_db_tech] getManufacturingGrid]
lassign [$inst getOrigin] x y
judge [expr {$x % $grid == 0 && $y % $grid == 0}] [format "%s macro at %.3f %.3f um, on the %d nm grid" \
    $corner [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $grid]
judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED PLACED}}] "$corner macro status [$inst getPlacementStatus]"
set core [$block getCoreArea]
judge [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$corner macro inside the core"
judge [expr {[$master getWidth] == [$box xMax] - [$box xMin] && [$master getHeight] == [$box yMax] - [$box yMin]}] \
    [format "%s outline %.2f x %.2f um" $corner $width $height]

# ------------------------------------------------------------------------------
# Pins by side and layer
# ------------------------------------------------------------------------------

# LEF, Liberty and netlist agree on the signal pins and their directions.
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins "[$mterm getName] [string tolower [$mterm getIoType]]"
    }
}
set lib_pins {}
foreach lib_pin [get_lib_pins $name/*] {
    if {![$lib_pin is_bus]} {
        lappend lib_pins "[get_full_name $lib_pin] [get_property $lib_pin direction]"
    }
}
set lef_pins [lsort $lef_pins]
judge [expr {[llength $lef_pins] > 0 && $lef_pins eq [lsort $lib_pins] && $lef_pins eq [lsort $netlist_pins]}] \
    "$corner LEF, Liberty and netlist: [llength $lef_pins], [llength $lib_pins] and [llength $netlist_pins] signal pins, directions alike"

proc given_side {pin} {
    foreach {pattern side} {comp_* west ycc_* east m_axi_* north s_axil_* south clk south lite_clk south
                            rst_n south lite_rst_n south scan_* south irq south} {
        if {[string match $pattern $pin]} {
            return $side
        }
    }
    return none
}

set sides {}
set misplaced {}
set layers {}
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                dict lappend layers $pin [[$shape getTechLayer] getName]
            }
        }
        continue
    }
    set pin_box [$iterm getBBox]
    set side none
    if {[$pin_box xMin] == [$box xMin]} {
        set side west
    } elseif {[$pin_box xMax] == [$box xMax]} {
        set side east
    } elseif {[$pin_box yMax] == [$box yMax]} {
        set side north
    } elseif {[$pin_box yMin] == [$box yMin]} {
        set side south
    }
    dict incr sides $side
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            dict incr layers signal:[[$shape getTechLayer] getName]
        }
    }
    if {$side ne [given_side $pin]} {
        lappend misplaced "$pin on the $side side, [given_side $pin] given"
    }
}
judge [expr {[llength $misplaced] == 0}] "$corner [dict size $sides] sides used ([join [lmap {side count} $sides {format {%s %d} $side $count}] {, }]), [llength $misplaced] pins off their side[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {; }]" : ""}]"

set signal_layers [lsort [lmap key [dict keys $layers signal:*] {string range $key 7 end}]]
judge [expr {[llength [lsearch -all -inline -not -regexp $signal_layers {^Metal[2-5]$}]] == 0}] \
    "$corner signal pins on [join $signal_layers {, }] (Metal2 to Metal5)"
foreach supply {VDD VSS} {
    set shapes [expr {[dict exists $layers $supply] ? [dict get $layers $supply] : {}}]
    judge [expr {[lsort -unique $shapes] eq "TopMetal1"}] \
        "$corner $supply pin: [llength $shapes] shapes on [join [lsort -unique $shapes] {, }] (TopMetal1)"
}

# ------------------------------------------------------------------------------
# Obstructions and antenna data
# ------------------------------------------------------------------------------

set obstructed {}
foreach obstruction [$master getObstructions] {
    dict set obstructed [[$obstruction getTechLayer] getName] 1
}
set obstructed [lsort [dict keys $obstructed]]
judge [expr {$obstructed eq [lsort {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]}] \
    "$corner obstructions on [join $obstructed {, }] (Metal1 to TopMetal1, TopMetal2 free)"

set covered {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            foreach obstruction [$master getObstructions] {
                if {[$obstruction getTechLayer] eq [$shape getTechLayer] &&
                    [$obstruction xMin] < [$shape xMax] && [$obstruction xMax] > [$shape xMin] &&
                    [$obstruction yMin] < [$shape yMax] && [$obstruction yMax] > [$shape yMin]} {
                    lappend covered [$mterm getName]
                }
            }
        }
    }
}
judge [expr {[llength $covered] == 0}] "$corner [llength [lsort -unique $covered]] pins under an obstruction of their layer"

# Every input that a model arc starts from has a gate area, and every output
# with an arc a diffusion area.
set lef_text [read_text $lef_file]
set lib_text [read_text $lib_file]
set starts [regexp -all -indices -inline {pin\("[^"]+"\)} $lib_text]
lappend starts [list [string length $lib_text] 0]
set bare {}
set timed 0
foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
    set group [string range $lib_text [lindex $start 0] [lindex $next 0]]
    regexp {pin\("([^"]+)"\)} $group -> pin
    if {![string match *timing_type* $group]} {
        continue
    }
    incr timed
    set first [string first "PIN $pin\n" $lef_text]
    set pin_text [string range $lef_text $first [string first "END $pin\n" $lef_text $first]]
    set keyword [expr {[string match "*DIRECTION INPUT*" $pin_text] ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
    if {![regexp "$keyword\\s+(\[\\d.\]+)" $pin_text -> area] || $area <= 0} {
        lappend bare $pin
    }
}
judge [expr {[llength $bare] == 0 && $timed > 0}] \
    "$corner antenna data on [expr {$timed - [llength $bare]}] of $timed timed pins[expr {[llength $bare] ? ", none on [join [lrange $bare 0 4] {, }]" : ""}]"

# ------------------------------------------------------------------------------
# Port timing against the block
# ------------------------------------------------------------------------------

# The macro's SDC takes -max delays from the slow corner and -min delays
# from the fast one. Each corner is timed with its own resolved delays, and
# the macro's SDC must hold that corner's side of them.
proc delay_lines {path side} {
    set text [string map [list "\\\n" ""] [read_text $path]]
    return [lsort [lsearch -all -inline -regexp [split $text \n] "^set_(in|out)put_delay .* -$side "]]
}
set side [expr {[string match slow* $corner] ? "max" : "min"}]
set own_lines [delay_lines $corner_sdc_file $side]
judge [expr {[llength $own_lines] > 0 && [delay_lines $sdc_file $side] eq $own_lines}] \
    "$corner [llength $own_lines] -$side port delays of the macro's SDC are this corner's"

# The chip derates the model's delay arcs as it derates its own cells.
read_sdc $corner_sdc_file
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

proc as_number {value} {
    if {[regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $value] && abs($value) < 1e20} {
        return $value
    }
    return INF
}

set worst {}
set apart {}
set compared 0
set unread 0
foreach line [split [read_text $figures] \n] {
    if {[lindex $line 0] ne "port"} {
        continue
    }
    lassign $line - port direction block_setup block_hold loads
    if {$direction eq "input" && $loads == 0} {
        incr unread
        continue
    }
    set top_port [get_ports $port]
    set interface [lindex [split $port _] 0]
    if {$interface in {m s}} {
        set interface [join [lrange [split $port _] 0 1] _]
    }
    foreach check {setup hold} block_value [list $block_setup $block_hold] \
            top_value [list [get_property $top_port slack_max] [get_property $top_port slack_min]] {
        set block_value [as_number $block_value]
        set top_value   [as_number $top_value]
        incr compared
        if {$block_value eq "INF" || $top_value eq "INF"} {
            if {$block_value ne $top_value} {
                lappend apart $port
                judge 0 "$corner $port $check: model $top_value, block $block_value"
            }
            continue
        }
        set difference [expr {$top_value - $block_value}]
        set key "$direction $check $interface"
        if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
            dict set worst $key [list $difference $port]
        }
        if {abs($difference) > $tolerance} {
            lappend apart $port
            judge 0 [format "%s %s %s: model %.3f, block %.3f ns" $corner $port $check $top_value $block_value]
        }
    }
}
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] difference port
    set line [format "NOTE  %s %-28s largest difference %+.3f ns at %s" $corner $key $difference $port]
    puts $line
    puts $report $line
}
judge [expr {[llength $apart] == 0 && $compared > 0}] \
    [format "%s %d port slacks of the model within %.3f ns of the block's, %d apart, %d unread inputs left out" \
        $corner $compared $tolerance [llength $apart] $unread]

close $report
if {$failures} {
    puts "read-back: FAIL, $failures items at $corner"
    exit 1
}
puts "read-back: PASS at $corner"
exit 0
