# ==============================================================================
# eco_steps.tcl  Figures, clock split and change tracking of the ECO
# ==============================================================================

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# router markers after the last detailed route of the round
set ::route_violations 0

# Worst slack, total negative slack and failing endpoints of one corner.
# The worst slack is taken first, since that search frees the path ends.
proc corner_slack {corner side} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set ends [sta::find_timing_paths -path_delay $side -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    set total 0.0
    foreach end $ends {
        set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
    }
    return [list $worst $total [llength $ends]]
}

# Nets with more sinks than the limit, counted by odb, because the timer's
# fanout violation count crashes in this version
proc fanout_over {limit nets} {
    set over 0
    foreach net $nets {
        if {[$net getSigType] ni {POWER GROUND} && [llength [net_sinks $net]] > $limit} {
            incr over
        }
    }
    return $over
}

proc closure_figures {} {
    set figures {}
    foreach corner $::env(CORNERS) {
        foreach side {max min} check {setup hold} {
            lassign [corner_slack $corner $side] worst total count
            dict set figures ${check}_${corner}_wns [format %.3f $worst]
            dict set figures ${check}_${corner}_tns [format %.3f $total]
            dict set figures ${check}_${corner}_endpoints $count
        }
    }
    dict set figures slew_pins   [sta::max_slew_violation_count]
    dict set figures cap_pins    [sta::max_capacitance_violation_count]
    dict set figures fanout_nets [fanout_over 8 [[ord::get_db_block] getNets]]
    dict set figures clock_fanout_nets [fanout_over 8 [clock_nets]]
    dict set figures clock_slew_pins [clock_slew_over]
    dict set figures route_violations $::route_violations
    dict set figures cells [llength [[ord::get_db_block] getInsts]]
    return $figures
}

# Logs the figures after a step with the time since the round started.
proc eco_step {step} {
    set figures [closure_figures]
    set line [format "eco %-18s %5d s" $step [expr {[clock seconds] - $::eco_start}]]
    foreach corner $::env(CORNERS) {
        append line [format "  %s setup %s (%s, %d)  hold %s (%s, %d)" $corner \
            [dict get $figures setup_${corner}_wns] [dict get $figures setup_${corner}_tns] \
            [dict get $figures setup_${corner}_endpoints] \
            [dict get $figures hold_${corner}_wns] [dict get $figures hold_${corner}_tns] \
            [dict get $figures hold_${corner}_endpoints]]
    }
    append line [format "  slew %d  cap %d  fanout %d  clock fanout %d  clock slew %d  route %d  cells %d" \
        [dict get $figures slew_pins] [dict get $figures cap_pins] [dict get $figures fanout_nets] \
        [dict get $figures clock_fanout_nets] [dict get $figures clock_slew_pins] \
        [dict get $figures route_violations] [dict get $figures cells]]
    puts $line
    return $figures
}

proc write_figures {path figures} {
    set output [open $path w]
    dict for {key value} $figures {
        puts $output "$key $value"
    }
    close $output
}

proc read_figures {path} {
    set input [open $path]
    set figures {}
    foreach line [split [string trim [read $input]] \n] {
        dict set figures {*}$line
    }
    close $input
    return $figures
}

# What each figure misses its limit by: total negative slack over the
# corners in ns, otherwise the pins, nets or router markers over their limit.
# Rerouting the touched nets can lengthen a few of them, so a round may end
# with a worse single path while its total shrinks, and the next round
# repairs that path on its extracted parasitics. The worst slack is logged
# but does not decide.
proc misses {figures} {
    set setup 0.0
    set hold 0.0
    foreach corner $::env(CORNERS) {
        set setup [expr {$setup - [dict get $figures setup_${corner}_tns]}]
        set hold  [expr {$hold  - [dict get $figures hold_${corner}_tns]}]
    }
    return [dict create setup $setup hold $hold \
        slew [dict get $figures slew_pins] cap [dict get $figures cap_pins] \
        fanout [dict get $figures fanout_nets] clock_slew [dict get $figures clock_slew_pins] \
        route [dict get $figures route_violations]]
}

# A round converges when no miss grows and at least one shrinks, both by
# more than a picosecond or a pin. It is met when nothing misses.
proc converged {before after} {
    set before [misses $before]
    set after [misses $after]
    set better 0
    dict for {name miss} $after {
        set was [dict get $before $name]
        if {$miss > $was + 0.001} {
            return "not converged, $name miss grew from $was to $miss"
        }
        if {$miss < $was - 0.001} {
            set better 1
        }
    }
    if {[met $after]} {
        return "met"
    }
    return [expr {$better ? "converged" : "not converged, no miss shrank"}]
}

# A round steps when its setup and hold misses together shrink, whatever
# its pin counts do. In the ECO trials' round 1 the setup miss went from
# 0.634 ns to none and three SRAM inputs, whose untouched nets the router
# had detoured, went over their slew limit. In run full-10's round 1 the
# setup miss went from 0.682 ns to none and every pin count to 0, while the
# fast hold miss went from 0.021 to 0.026 ns. The next round repairs from
# it, but only a round that converges against the last kept round is kept.
proc stepped {before after} {
    set before [misses $before]
    set after [misses $after]
    set was [expr {[dict get $before setup] + [dict get $before hold]}]
    set miss [expr {[dict get $after setup] + [dict get $after hold]}]
    return [expr {$miss < $was - 0.001}]
}

proc met {misses} {
    return [expr {[tcl::mathop::+ {*}[dict values $misses]] <= 0.0005}]
}

# ------------------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------------------

proc clock_cell {inst} {
    set master [$inst getMaster]
    expr {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] || [$master findMTerm GCLK] ne "NULL"}
}

# Every net from the clock ports down through buffers, inverters and the
# clock pins of clock gates
proc clock_nets {} {
    set block [ord::get_db_block]
    set front {}
    foreach port {clk lite_clk} {
        lappend front [[$block findBTerm $port] getNet]
    }
    set nets {}
    while {[llength $front]} {
        set front [lassign $front net]
        if {[dict exists $nets $net]} {
            continue
        }
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![clock_cell $inst]} {
                continue
            }
            if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
    }
    return [dict keys $nets]
}

# Input pins and output ports of a net. Antenna diodes load a net but are
# no fanout, as at sign-off.
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks $bterm
        }
    }
    return $sinks
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sink_location {sink} {
    if {[string match *ITerm* $sink]} {
        set box [[$sink getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$sink getFirstPinLocation] ok x y
    return [list $x $y]
}

# Halves the sinks across their wider extent until each group holds at most
# limit sinks.
proc sink_groups {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set placed [lmap sink $sinks {concat [list $sink] [sink_location $sink]}]
    set xs [lmap item $placed {lindex $item 1}]
    set ys [lmap item $placed {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap item [lsort -integer -index [expr {$wide ? 1 : 2}] $placed] {lindex $item 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [sink_groups [lrange $sorted $half end] $limit]]
}

proc sta_pin {sink} {
    if {[string match *ITerm* $sink]} {
        return [sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    }
    return [sta::find_pin [$sink getName]]
}

proc centroid {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [sink_location $sink] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# A tree net that also feeds the SRAM taps can pass the fanout limit. The
# two taps of a facing pair then share one buffer ahead of them, which delays
# those two SRAM clocks by a buffer and leaves every other sink of the net
# where it was. In run full-10 the split below put a buffer ahead of all nine
# sinks of such a net, a quarter of the line buffer's tree, and hold stood
# at -0.36 ns after routing. Pin moves and deletions outside insert_buffer
# left the incremental parasitics inconsistent for the next buffer
# insertion (EST-0104).
proc merge_sram_taps {limit} {
    set block [ord::get_db_block]
    set index 0
    foreach net [clock_nets] {
        for {set channel 0} {$channel < 4 && [llength [net_sinks $net]] > $limit} {incr channel} {
            set outer [$block findInst sram_clock_buffer_[expr {2 * $channel}]]
            set inner [$block findInst sram_clock_buffer_[expr {2 * $channel + 1}]]
            if {$outer eq "NULL" || $inner eq "NULL" ||
                [[$outer findITerm A] getNet] ne $net || [[$inner findITerm A] getNet] ne $net} {
                continue
            }
            set taps [list [$outer findITerm A] [$inner findITerm A]]
            lassign [centroid $taps] x y
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap tap $taps {sta_pin $tap}] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_sram_tap_[incr index] -net_name eco_sram_tap_net_$index
        }
    }
    puts "eco: $index buffers ahead of the SRAM taps of a pair"
}

# Splits every clock net with more than limit sinks by a buffer ahead of
# each group of sinks. Clones of the driver would keep a level out, but
# they made the split branches earlier and gave more hold misses.
proc split_clock_fanout {limit} {
    set index 0
    set drivers {}
    for {set pass 0} {$pass < 4} {incr pass} {
        set split 0
        foreach net [clock_nets] {
            set sinks [net_sinks $net]
            set driver [net_driver $net]
            if {[llength $sinks] <= $limit || $driver eq ""} {
                continue
            }
            dict incr drivers [[[$driver getInst] getMaster] getName]
            foreach group [sink_groups $sinks $limit] {
                lassign [centroid $group] x y
                set pins [lmap sink $group {sta_pin $sink}]
                insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name eco_clock_[incr index] -net_name eco_clock_net_$index
            }
            incr split
        }
        if {$split == 0} {
            break
        }
    }
    puts "eco: $index clock buffers ahead of the sinks of nets driven by $drivers"
}

# Clock pins of registers, the sinks of the clock nets other than clock
# cells and macros
proc register_clock_pins {} {
    set pins {}
    foreach net [clock_nets] {
        foreach sink [net_sinks $net] {
            if {[string match *ITerm* $sink] && ![clock_cell [$sink getInst]] &&
                ![[[$sink getInst] getMaster] isBlock]} {
                lappend pins $sink
            }
        }
    }
    return $pins
}

# The sign-off holds each register clock pin to 0.150 ns at the typical
# corner, which the ECO does not load. A slow-corner slew stands in for it,
# in ns. On run full-10's sign-off database the 29 register clock pins over
# 0.090 ns typical had 1.25 to 1.64 times that slew at the slow corner, the
# least on the most wire-bound pin, so 0.175 ns keeps the typical slew under
# 0.146 ns down to a ratio of 1.2. It is set here and not in flow/config.mk,
# which every stage reads.
set ::eco_clock_slew 0.175

proc clock_slew_over {} {
    set over 0
    foreach sink [register_clock_pins] {
        if {[slew_over $sink $::eco_clock_slew]} {
            incr over
        }
    }
    return $over
}

# A register placed far from the rest of its leaf's cluster gets a clock
# slew that the tree's own repair does not see. In run full-10 a register
# 450 um from its leaf buffer had 173 ps at the typical corner and the next
# sink of that net 129 ps. Each register clock pin over that slew gets a
# buffer of its own halfway between the net's driver and the register, which
# leaves about a quarter of the wire's delay to each half. The worst pin
# goes first and each pin is judged again after the buffers before it, since
# taking the far register off a net also speeds its other sinks.
proc buffer_far_clock_sinks {cell} {
    set over {}
    foreach sink [register_clock_pins] {
        set slew [get_property [sta_pin $sink] slew_max]
        if {$slew > $::eco_clock_slew} {
            lappend over [list $sink $slew]
        }
    }
    set index 0
    foreach item [lsort -real -decreasing -index 1 $over] {
        set sink [lindex $item 0]
        if {![slew_over $sink $::eco_clock_slew]} {
            continue
        }
        lassign [iterm_location [net_driver [$sink getNet]]] driver_x driver_y
        lassign [sink_location $sink] x y
        set x [expr {([ord::dbu_to_microns $x] + $driver_x) / 2.0}]
        set y [expr {([ord::dbu_to_microns $y] + $driver_y) / 2.0}]
        insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $sink]] -location [list $x $y] \
            -buffer_name eco_clock_sink_[incr index] -net_name eco_clock_sink_net_$index
    }
    puts "eco: $index register clock pins over [format %.3f $::eco_clock_slew] ns buffered by $cell"
    return $index
}

# ------------------------------------------------------------------------------
# Macro inputs
# ------------------------------------------------------------------------------

# Smallest max_transition in the slow-corner Liberty files whose names match
# pattern, in ns
proc liberty_slew_limit {pattern} {
    set limit ""
    foreach path $::env(SLOW_LIB_FILES) {
        if {![string match $pattern [file tail $path]]} {
            continue
        }
        set input [open $path]
        foreach line [split [read $input] \n] {
            if {[regexp {^\s*(default_)?max_transition\s*:\s*"?([0-9.]+)"?} $line -> default value] &&
                ($limit eq "" || $value < $limit)} {
                set limit $value
            }
        }
        close $input
    }
    if {$limit eq ""} {
        utl::error FLW 952 "no max_transition in the slow Liberty files matching $pattern"
    }
    return $limit
}

proc slew_over {iterm limit} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [expr {[get_property $pin slew_max] > $limit}]
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The SRAM's inputs allow 0.5952 ns at the slow corner where the standard
# cells allow 2.5 ns, and repair_design splits neither a one-size driver nor a
# far one. In full-3 these inputs missed at up to 0.73 ns behind o21ai_1
# write-data drivers and buf_4 drivers 500 um away. Each input over the
# limit less margin percent gets a buffer of its own beside the pin.
proc buffer_macro_inputs {margin cell} {
    set limit [expr {[liberty_slew_limit *$::env(SRAM_MASTER)*] * (1.0 - $margin / 100.0)}]
    set index 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" ||
                [[$iterm getMTerm] getName] eq "A_CLK" || ![slew_over $iterm $limit]} {
                continue
            }
            insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $iterm]] \
                -location [iterm_location $iterm] \
                -buffer_name eco_macro_[incr index] -net_name eco_macro_net_$index
        }
    }
    puts "eco: $index macro inputs over [format %.3f $limit] ns buffered by $cell"
    return $index
}

# Cells that the kit makes in one size only, such as o21ai_1, can be left on
# a long route that repair_design neither upsizes nor splits (full-3: 186 fF
# and 2.75 ns). A buffer beside each such driver takes its loads.
proc buffer_weak_drivers {margin cell} {
    set limit [expr {[liberty_slew_limit sg13g2_stdcell_*] * (1.0 - $margin / 100.0)}]
    set clocks [dict create {*}[concat {*}[lmap net [clock_nets] {list $net 1}]]]
    set index 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $clocks $net]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || ![slew_over $driver $limit]} {
            continue
        }
        insert_buffer -buffer_cell $cell -net [$net getName] -location [iterm_location $driver] \
            -buffer_name eco_drive_[incr index] -net_name eco_drive_net_$index
    }
    puts "eco: $index drivers over [format %.3f $limit] ns buffered by $cell"
    return $index
}

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# insert_buffer numbers buffers and nets from one counter, so a buffer can take
# the name of an earlier net with the same prefix. Verilog refuses a module
# with an instance and a net of one name, so such nets are renamed.
proc rename_colliding_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set new ${name}_net
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
            append new _
        }
        $net rename $new
        incr renamed
    }
    puts "eco: $renamed nets renamed that shared an instance's name"
    return $renamed
}

# ------------------------------------------------------------------------------
# Change tracking
# ------------------------------------------------------------------------------

# Master and location of every instance, and the pins of every net
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $cells $nets]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc unchanged {cells inst} {
    set name [$inst getName]
    return [expr {[dict exists $cells $name] &&
        [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

# Locks every placed cell that is as it was, and returns them.
proc lock_unchanged {snapshot} {
    lassign $snapshot cells
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $cells $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: [llength $locked] unchanged cells locked"
    return $locked
}

# Nets that are new, whose pins changed, or that reach a new, resized or
# moved cell
proc touched_nets {snapshot} {
    lassign $snapshot cells nets
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
            dict set touched $net 1
            continue
        }
        foreach iterm [$net getITerms] {
            if {![unchanged $cells [$iterm getInst]]} {
                dict set touched $net 1
                break
            }
        }
    }
    return [dict keys $touched]
}

# ------------------------------------------------------------------------------
# Registers at the SRAM outputs
# ------------------------------------------------------------------------------

# The cells that SRAM A_DOUT pins drive stand within 100 um of the pin
# (specification section 10, check-floorplan). A larger cell can be legalized
# away: run full-7's round 2 sized one such flop up, and detailed placement
# moved it 34 um, to 101.4 um from its pin. They keep their cell, and with it
# their place, since only new and resized cells move: size-up leaves them
# out, and a cell that the resizer gave them is undone before placement.
# The resizer sizes such a flop up for the load on its output, so the output
# then gets an sg13g2_buf_4 beside the flop instead: run eco-fix-1's round 2
# undid two sizes and ended with those two flops' outputs over the 0.30 pF
# limit (0.38 and 0.35 pF). dont_touch would also stop the resizer buffering
# their inputs (RSZ-3006). Returns their names with their cells.
proc hold_sram_output_loads {} {
    set held [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    dict set held [[$load getInst] getName] [[[$load getInst] getMaster] getName]
                }
            }
        }
    }
    return $held
}

proc restore_sram_output_loads {held} {
    set block [ord::get_db_block]
    set restored 0
    set index 0
    dict for {name master} $held {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            while {[$block findInst sram_output_buffer_$index] ne "NULL"} {
                incr index
            }
            insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name sram_output_buffer_$index -net_name sram_output_buffer_$index
        }
    }
    return $restored
}

# ------------------------------------------------------------------------------
# lite_clk match
# ------------------------------------------------------------------------------

# A session with both corners gives the slow corner's late arrival as a
# pin's max arrival and the fast corner's early one as its min. check-clocks
# reads each corner alone and late, so an early figure is scaled by the
# ratio of the SDC's late to early clock derates (1.05 / 0.95). On run
# full-7's ECO database this gave check-clocks' fast means to 1 ps.
set ::late_over_early [expr {1.05 / 0.95}]

proc late_arrival {pin corner} {
    if {$corner eq "slow"} {
        return [get_property $pin arrival_max_rise]
    }
    return [expr {[get_property $pin arrival_min_rise] * $::late_over_early}]
}

# Mean late arrival at the registers of a clock at a corner, clock gates and
# SRAMs apart
proc register_mean {clock corner} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match *lgcp* $cell] && $cell ne $::env(SRAM_MASTER)} {
            lappend arrivals [late_arrival $pin $corner]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# How much later lite_clk reaches its registers than core_clk, in ns, at the
# slow and the fast corner
proc lite_gaps {} {
    return [lmap corner {slow fast} {
        expr {[register_mean lite_clk $corner] - [register_mean core_clk $corner]}
    }]
}

# Delay of a chain buffer at the slow and the fast corner
proc buffer_delays {inst} {
    set name [$inst getName]
    return [lmap corner {slow fast} {
        expr {[late_arrival [get_pins $name/X] $corner] - [late_arrival [get_pins $name/A] $corner]}
    }]
}

# The lite_clk delay chain from the port end
proc lite_chain {} {
    set chain {}
    set net [[[ord::get_db_block] findBTerm lite_clk] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match lite_clock_delay* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $chain
        }
        lappend chain $next
        set net [[$next findITerm X] getNet]
    }
}

# The lite_clk delay chain was matched to core_clk on placement estimates,
# and either tree can come out faster once routed (trial area-9: 0.324 ns
# earlier). check-clocks holds the two trees' means within 0.10 ns at the
# slow corner and at the fast one, on the parasitics without fill, and the
# core_clk tree has more wire than the chain, so buffers move the slow gap
# about 2.4 times as far as the fast one (run full-7: 0.13 and 0.055 ns for
# an sg13g2_buf_4). The chain is therefore matched on the previous round's
# extraction without fill, at both corners: buffers leave from the port end
# or sg13g2_buf_4 stages join there, in the number that makes the larger of
# the two gaps smallest, and nothing changes while both are within the
# tolerance. Added stages are predicted from a buf_4 of the chain, measured
# in place. The session then reads the grounded-fill parasitics back for the
# repair. The plan is made before any edit, since a changed net would not
# match its lines in the SPEF files, and returns the change in chain length.
proc plan_lite_chain {tolerance free_stem filled_stem} {
    reread_extraction $free_stem
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    lassign [lite_gaps] slow fast
    set chain [lite_chain]
    set stage ""
    foreach inst $chain {
        if {[[$inst getMaster] getName] eq "sg13g2_buf_4"} {
            set stage [buffer_delays $inst]
            break
        }
    }
    if {$stage eq "" && [llength $chain]} {
        set stage [buffer_delays [lindex $chain 0]]
    }

    # Candidates: remove the first k buffers of the chain, or add m stages.
    set best 0
    set best_cost [expr {max(abs($slow), abs($fast))}]
    set best_gaps [list $slow $fast]
    if {$best_cost > $tolerance} {
        set gap_slow $slow
        set gap_fast $fast
        set count 0
        foreach inst $chain {
            lassign [buffer_delays $inst] delay_slow delay_fast
            set gap_slow [expr {$gap_slow - $delay_slow}]
            set gap_fast [expr {$gap_fast - $delay_fast}]
            incr count -1
            set cost [expr {max(abs($gap_slow), abs($gap_fast))}]
            if {$cost < $best_cost - 0.001} {
                lassign [list $count $cost [list $gap_slow $gap_fast]] best best_cost best_gaps
            }
        }
        if {$stage ne ""} {
            lassign $stage delay_slow delay_fast
            for {set count 1} {$count <= 16} {incr count} {
                set gap_slow [expr {$slow + $count * $delay_slow}]
                set gap_fast [expr {$fast + $count * $delay_fast}]
                set cost [expr {max(abs($gap_slow), abs($gap_fast))}]
                if {$cost < $best_cost - 0.001} {
                    lassign [list $count $cost [list $gap_slow $gap_fast]] best best_cost best_gaps
                }
            }
        }
    }

    reread_extraction $filled_stem
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    puts [format "eco: lite_clk %.3f ns slow, %.3f ns fast after core_clk without fill; planned %d chain buffers removed, %d added, predicted %.3f and %.3f ns" \
        $slow $fast [expr {max(0, -$best)}] [expr {max(0, $best)}] {*}$best_gaps]
    return $best
}

# Removes chain buffers from the port end (a negative count) or adds
# sg13g2_buf_4 stages there, as the clock-tree stage placed them.
proc apply_lite_chain {best} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm lite_clk] getNet]
    for {set count 0} {$count > $best} {incr count -1} {
        set buffer [lindex [lite_chain] 0]
        set output [[$buffer findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $port_net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    lassign [[$block findBTerm lite_clk] getFirstPinLocation] ok port_x port_y
    set location [list [ord::dbu_to_microns $port_x] [expr {[ord::dbu_to_microns $port_y] + 20}]]
    set index 0
    for {set count 0} {$count < $best} {incr count} {
        while {[$block findInst lite_clock_delay_eco_$index] ne "NULL"} {
            incr index
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$port_net getName] -location $location \
            -buffer_name lite_clock_delay_eco_$index -net_name lite_clock_delay_eco_$index
    }
    lassign [lite_gaps] slow fast
    puts [format "eco: %d lite_clk chain buffers removed, %d added; lite_clk %.3f ns slow, %.3f ns fast after core_clk on the grounded fill" \
        [expr {max(0, -$best)}] [expr {max(0, $best)}] $slow $fast]
}

# ------------------------------------------------------------------------------
# Weak drivers on setup paths
# ------------------------------------------------------------------------------

# The next larger drive strength of each cell family in the libraries, for
# the sizes that the flow may use. Buffers and inverters of sizes 1 and 2 go
# to size 4, since a size 2 on a long route still gave 0.75 ns of slew on
# run full-5's worst path. Clock gates, delay cells and physical cells are
# left alone.
proc larger_cell_map {} {
    set dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]
    set sizes [dict create]
    foreach cell [get_lib_cells *] {
        set name [get_name $cell]
        if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family size] ||
            [regexp {^sg13g2_(s?lgcp|dlygate|fill|decap|sighold|antenna|tie)} $name]} {
            continue
        }
        set usable 1
        foreach pattern $dont_use {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {$usable} {
            dict set sizes $family $size 1
        }
    }
    set larger [dict create]
    dict for {family present} $sizes {
        set ordered [lsort -integer [dict keys $present]]
        foreach size [lrange $ordered 0 end-1] next [lrange $ordered 1 end] {
            if {$family in {sg13g2_buf sg13g2_inv} && $size < 4 && [dict exists $present 4]} {
                set next 4
            }
            dict set larger ${family}_$size ${family}_$next
        }
        # a size below the smallest usable one, such as buf_1
        foreach size {1 2} {
            if {$size < [lindex $ordered 0]} {
                dict set larger ${family}_$size [dict get $larger ${family}_[lindex $ordered 0]]
            }
        }
    }
    return $larger
}

# Extracted parasitics back on every net after cells were replaced:
# replace_cell leaves the estimator inconsistent (EST-0104 at the next
# insert_buffer), and the replaced cells keep their routes.
proc reread_extraction {spef_stem} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner ${spef_stem}_$corner.spef
    }
}

# Drivers on a setup path within the margin whose output slew is over the
# limit, launching flops included, take the next larger drive strength of
# their family. They are judged on the extracted parasitics with the fill,
# before any edit: a net that a repair changes falls back to a placement
# estimate, which on run full-5's worst path was 1.6 ns more optimistic than
# the routes, so repair_timing's own sizing there is not to be trusted.
# Sizing one endpoint's worst path exposes the next path to it: in the ECO
# trials' round 1 (runs/eco_trials1.rst) a path that a single pass had left
# alone ended the round at -0.139 ns with an inv_1 on 175 fF. So passes repeat
# on the extraction until no driver qualifies, and a pass that lowers the
# worst slack is undone. The cells named in held keep their size.
proc size_up_slow_drivers {margin limit spef_stem held {max_passes 8}} {
    set larger [larger_cell_map]
    set keep [dict create]
    foreach name [dict keys $held] {
        dict set keep $name 1
    }
    set total 0
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set sized [dict create]
        set paths 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max $margin] {
            incr paths
            foreach pin [[$path_end path] pins] {
                if {![$pin is_driver] || [$pin is_top_level_port]} {
                    continue
                }
                set inst [$pin instance]
                set name [get_full_name $inst]
                set cell [get_property $inst ref_name]
                if {[dict exists $sized $name] || [dict exists $keep [[sta::sta_to_db_inst $inst] getName]] ||
                    ![dict exists $larger $cell] ||
                    [get_property $pin slew_max] <= $limit} {
                    continue
                }
                dict set sized $name $cell
            }
        }
        if {![dict size $sized]} {
            puts "eco: size-up pass $pass, no driver over $limit ns on $paths paths within $margin ns"
            break
        }
        dict for {name cell} $sized {
            replace_cell [get_cells $name] [dict get $larger $cell]
        }
        reread_extraction $spef_stem
        set reached [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {$reached < $worst - 0.001} {
            dict for {name cell} $sized {
                replace_cell [get_cells $name] $cell
            }
            reread_extraction $spef_stem
            puts "eco: size-up pass $pass undone, [dict size $sized] drivers took the worst slack from [format %.3f $worst] to [format %.3f $reached] ns"
            break
        }
        incr total [dict size $sized]
        puts "eco: size-up pass $pass, [dict size $sized] drivers over $limit ns on $paths paths within $margin ns sized up, worst slack [format %.3f $worst] to [format %.3f $reached] ns"
    }
    return $total
}
