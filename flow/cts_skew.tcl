# ==============================================================================
# cts_skew.tcl  Useful skew, port budgets and repair after the tree
# ==============================================================================

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] cts_report.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_closure 4_1_tree

# ------------------------------------------------------------------------------
# Clock drivers within the fanout limit
# ------------------------------------------------------------------------------

# The tree builder leaves the root buffer of some gated trees with up to 32
# sinks, against the Liberty fanout limit of 8. Such loads are split by
# location into groups of eight at most, each behind a buffer of its own.
proc split_loads {loads} {
    if {[llength $loads] <= 8} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
                   [split_loads [lrange $sorted $half end]]]
}

set split 0
for {set round 0} {$round < 4} {incr round} {
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                lappend loads [list [$iterm getInst] $x $y [[$iterm getMTerm] getName]]
            }
        }
        if {[llength $loads] > 8} {
            lappend wide [list $net $loads]
        }
    }
    if {[llength $wide] == 0} {
        break
    }
    foreach entry $wide {
        lassign $entry net loads
        foreach group [split_loads $loads] {
            set pins [lmap load $group {get_pins "[[lindex $load 0] getName]/[lindex $load 3]"}]
            set x [expr {round([mean [lmap load $group {lindex $load 1}]])}]
            set y [expr {round([mean [lmap load $group {lindex $load 2}]])}]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_split_$split -net_name clock_split_$split
            lassign [lindex $group 0] load_inst x y load_pin
            [[$load_inst findITerm $load_pin] getNet] setSigType CLOCK
            incr split
        }
    }
}
puts "cts: $split buffers split clock nets to eight loads at most"

# ------------------------------------------------------------------------------
# Root gates on the port
# ------------------------------------------------------------------------------

# The tree builder balances the root gates against the free-running
# registers with delay buffers above the gates, which would keep running
# when the gates close. Those buffers are removed, the gates hang on one
# buffer at the port, and each gated tree is delayed below its gate.
proc is_root_gate {inst} {
    return [expr {[string match {*u_root_gate*} [$inst getName]] &&
                  [string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]}]
}

proc is_clock_buffer {inst} {
    return [regexp {^sg13g2_(buf|clkbuf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach pin {X Y GCLK} {
        if {[$inst findITerm $pin] ne "NULL"} {
            return [[$inst findITerm $pin] getNet]
        }
    }
    return NULL
}

# Register clock pins below a clock net, through buffers and gates
proc tree_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_clock_buffer $inst] || [string match {sg13g2_*lgcp*} $master]} {
            set output [output_net $inst]
            if {$output ne "NULL"} {
                lappend pins {*}[tree_registers $output]
            }
        } elseif {$master ne $::env(SRAM_MASTER) && [$iterm getMTerm] ne "NULL" &&
                  [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [get_pins "[$inst getName]/CLK"]
        }
    }
    return $pins
}

set port_net [[$block findBTerm clk] getNet]
set root_gates [lmap inst [$block getInsts] {expr {[is_root_gate $inst] ? $inst : [continue]}}]
if {[llength $root_gates] == 0} {
    utl::error FLW 935 "no root clock gates"
}

set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [[$block findBTerm clk] getFirstPinLocation] ok port_x port_y
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_root_buffer]
$root_buffer setLocation $port_x [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 4]}]
$root_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm X] connect $root_net
foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $root_net
}
foreach gate $root_gates {
    set clock_iterm [$gate findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $root_net
}

# Buffers left without loads go, with the dummy loads (buffers with an
# open output) that the tree builder hung on their nets.
proc is_dummy {inst} {
    return [expr {[is_clock_buffer $inst] && [output_net $inst] eq "NULL"}]
}

# A dummy can come later in the same pass than the buffer that it was hung
# on, so destroyed instances are skipped by handle.
set removed 0
set changed 1
set destroyed {}
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[dict exists $destroyed $inst] || ![is_clock_buffer $inst]} {
            continue
        }
        set net [output_net $inst]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set dummies {}
        set real 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                if {[is_dummy [$iterm getInst]]} {
                    lappend dummies [$iterm getInst]
                } else {
                    incr real
                }
            }
        }
        if {$real > 0} {
            continue
        }
        foreach dummy $dummies {
            dict set destroyed $dummy 1
            odb::dbInst_destroy $dummy
        }
        dict set destroyed $inst 1
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set changed 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# The tree builder moves each root gate to the middle of its loads. The gates
# go back beside the port, and a buf_16 after each drives the way to its
# tree, so that the way stops with the gate.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch [ord::microns_to_dbu 8]
set x [expr {$port_x - ([llength $root_gates] - 1) * $pitch / 2}]
set y [expr {[[$block getCoreArea] yMin] + 8 * $row_height}]
set heads {}
foreach gate $root_gates {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    insert_buffer -buffer_cell sg13g2_buf_16 -net [[output_net $gate] getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + $row_height}]]] \
        -buffer_name root_drive -net_name root_drive
    set gate_net [output_net $gate]
    $gate_net setSigType CLOCK
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isInputSignal]} {
            set head [$iterm getInst]
            [output_net $head] setSigType CLOCK
        }
    }
    dict set heads [$gate getName] $head
    incr x $pitch
}
global_connect
estimate_parasitics -placement
puts "cts: [llength $root_gates] root gates beside the port on clock_root, $removed buffers above them removed"

# ------------------------------------------------------------------------------
# Delay chains below the leaf gates
# ------------------------------------------------------------------------------

# The tree builder balances a leaf gate's branch with a chain of its delay
# buffers ahead of the gate, where the chain runs at the root gate's rate
# (open 99.7% of the workload's cycles). Moved below the gate, the same
# chain delays the same registers but toggles only when the gate is open.
# The gate then sees the clock that much earlier.
proc single_load {net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}
if {[info exists ::env(CTS_CHAINS_BELOW_GATES)] && $::env(CTS_CHAINS_BELOW_GATES)} {
    set moved_gates 0
    set moved_buffers 0
    foreach gate [$block getInsts] {
        if {![string match {sg13g2_*lgcp*} [[$gate getMaster] getName]] || [is_root_gate $gate]} {
            continue
        }
        set gate_clock [$gate findITerm CLK]
        set chain {}
        set net [$gate_clock getNet]
        while {$net ne "NULL" && [single_load $net] ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![string match delaybuf_* [$driver getName]]} {
                break
            }
            set chain [linsert $chain 0 $driver]
            set net [[$driver findITerm A] getNet]
        }
        set gate_out [output_net $gate]
        if {[llength $chain] == 0 || $gate_out eq "NULL"} {
            continue
        }
        # gate on the chain's input net, chain on the gate's output, the
        # gate's former loads on the chain's last net
        set first [lindex $chain 0]
        set last_net [output_net [lindex $chain end]]
        set feed [[$first findITerm A] getNet]
        set loads [lmap iterm [$gate_out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        $gate_clock disconnect
        $gate_clock connect $feed
        [$first findITerm A] disconnect
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $last_net
        }
        [$first findITerm A] connect $gate_out
        # the chain goes beside the gate, where its loads are
        lassign [$gate getLocation] gate_x gate_y
        foreach buffer $chain {
            $buffer setLocation $gate_x $gate_y
            $buffer setPlacementStatus PLACED
        }
        incr moved_gates
        incr moved_buffers [llength $chain]
    }
    estimate_parasitics -placement
    puts "cts: delay chains of $moved_buffers buffers moved below $moved_gates leaf gates"
}

# ------------------------------------------------------------------------------
# Clock buffers sized to their load
# ------------------------------------------------------------------------------

# The tree builder puts buf_16 everywhere, though most of its buffers drive
# eight flops within CTS_CLUSTER_DIAMETER, and the buffers' own internal
# power then takes most of the clock power. With CTS_SIZE_HEIGHT set, each
# buffer whose subtree is at most that many buffers deep (1: it drives
# registers alone) takes the smallest of buf_2, buf_4 and buf_8 that keeps
# the slew at its loads within CTS_SIZE_SLEW at the slow corner and its
# stage delay within a step of the tree builder's. The line buffer's tree
# (CTS_SIZE_KEEP) is the latest and sets the insertion, so its step is
# CTS_SIZE_DELAY; every other tree is padded at its top to the latest one
# below, so its leaves may take CTS_SIZE_DELAY_EARLY.
proc clock_buffer_levels {net} {
    set levels {}
    set front [list [list $net 0]]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net level
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || !([is_clock_buffer $inst] || [string match {sg13g2_*lgcp*} $master])} {
                continue
            }
            set output [output_net $inst]
            if {$output eq "NULL"} {
                continue
            }
            if {[string match sg13g2_buf_* $master] && ![string match root_drive* [$inst getName]]} {
                lappend levels [list $inst $level]
            }
            lappend front [list $output [expr {$level + 1}]]
        }
    }
    return $levels
}

# A weaker buffer also slows the stage after it through the slew, so the
# delay is judged one stage further down, at the outputs of the buffers and
# gates that it drives.
proc load_pins {inst} {
    set loads {}
    set outputs {}
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        lappend loads [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
        set output [output_net $load]
        if {([is_clock_buffer $load] || [string match {sg13g2_*lgcp*} [[$load getMaster] getName]]) && $output ne "NULL"} {
            foreach pin {X Y GCLK} {
                if {[$load findITerm $pin] ne "NULL"} {
                    lappend outputs [get_pins "[$load getName]/$pin"]
                }
            }
        } else {
            lappend outputs [lindex $loads end]
        }
    }
    return [list $loads $outputs]
}

proc load_timing {inst pins} {
    lassign $pins loads outputs
    set slew [get_property [get_pins "[$inst getName]/X"] slew_max]
    foreach pin $loads {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set arrival 0.0
    foreach pin $outputs {
        set arrival [expr {max($arrival, [clock_arrival $pin])}]
    }
    return [list $slew $arrival]
}

# The timer does not see a new size in the wire estimate of the nets on
# the cell, which hides about 25 ps of each step. Each height, lowest first,
# therefore tries one size at a time for all its buffers with a fresh
# estimate, and a buffer keeps the smallest size whose stage delay, from its
# input to the outputs that it drives, grows by at most its tree's step,
# with the slew at its loads within CTS_SIZE_SLEW.
proc stage_timing {inst pins} {
    lassign [load_timing $inst $pins] slew arrival
    return [list $slew [expr {$arrival - [clock_arrival [get_pins "[$inst getName]/A"]]}]]
}

proc size_trees {entries} {
    set levels {}
    foreach entry $entries {
        lassign $entry inst level step
        dict lappend levels $level [list $inst $step]
    }
    set undo {}
    foreach level [lsort -integer -decreasing [dict keys $levels]] {
        set open {}
        foreach item [dict get $levels $level] {
            lassign $item inst step
            set pins [load_pins $inst]
            lappend open [list $inst $step $pins [$inst getMaster] [stage_timing $inst $pins]]
            lappend undo $inst [$inst getMaster]
        }
        foreach size $::clock_sizes {
            set trying [lmap item $open {expr {[$size getWidth] < [[lindex $item 3] getWidth] ? $item : [continue]}}]
            if {[llength $trying] == 0} {
                continue
            }
            foreach item $trying {
                [lindex $item 0] swapMaster $size
            }
            estimate_parasitics -placement
            set failed {}
            foreach item $trying {
                lassign $item inst step pins original old
                lassign [stage_timing $inst $pins] slew delay
                # The timer has been seen to keep a few stages' old figures
                # after the swap (the register trees below the tree
                # builder's delay chains): unchanged figures count as a miss.
                if {$slew > $::env(CTS_SIZE_SLEW) || $delay - [lindex $old 1] > $step ||
                    ($slew == [lindex $old 0] && $delay == [lindex $old 1])} {
                    $inst swapMaster $original
                    lappend failed $inst
                }
            }
            set open [lmap item $open {expr {[lindex $item 0] in $failed ? $item : [continue]}}]
        }
        estimate_parasitics -placement
    }
    return $undo
}

# A buffer is judged while its siblings try the same size, so its input
# slew is then sharper than once some of them have gone back up. Each sized
# buffer is therefore checked again against its first figures once the
# whole tree is estimated, and a miss goes one size up, until none is left
# (16 rounds at most).
proc check_sizes {entries old_timing} {
    set sizes [concat $::clock_sizes [list [[ord::get_db] findMaster sg13g2_buf_16]]]
    for {set round 0} {$round < 16} {incr round} {
        estimate_parasitics -placement
        set raised 0
        foreach entry $entries {
            lassign $entry inst level step
            if {![dict exists $old_timing $inst]} {
                continue
            }
            lassign [dict get $old_timing $inst] pins original old
            if {[$inst getMaster] eq $original} {
                continue
            }
            lassign [stage_timing $inst $pins] slew delay
            if {$slew > $::env(CTS_SIZE_SLEW) || $delay - [lindex $old 1] > $step + 0.005} {
                set next [lindex $sizes [expr {[lsearch -exact $sizes [$inst getMaster]] + 1}]]
                if {[$next getWidth] >= [$original getWidth]} {
                    set next $original
                }
                $inst swapMaster $next
                incr raised
            }
        }
        puts "cts: size check round $round, $raised buffers one size up"
        if {$raised == 0} {
            return
        }
    }
}

# Height of a clock cell: 1 for one that drives registers alone
proc clock_height {inst} {
    if {[dict exists $::clock_heights $inst]} {
        return [dict get $::clock_heights $inst]
    }
    set height 0
    set output [output_net $inst]
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && ([is_clock_buffer $load] || [string match {sg13g2_*lgcp*} [[$load getMaster] getName]])} {
                set height [expr {max($height, [clock_height $load])}]
            }
        }
    }
    incr height
    dict set ::clock_heights $inst $height
    return $height
}

# Half the perimeter of the box around a net's pins, in um. The timer
# in this step kept a buf_4's delay at 0.21 ns on such a net whose loads
# lie 700 um apart (0.48 ns once the layout was read again), so only
# buffers whose loads lie within CTS_SIZE_SPAN are sized.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set ::cts_size_keep [expr {[info exists ::env(CTS_SIZE_KEEP)] ? $::env(CTS_SIZE_KEEP) : ""}]
if {[info exists ::env(CTS_SIZE_HEIGHT)] && $::env(CTS_SIZE_HEIGHT) > 0} {
    set ::clock_sizes [lmap name {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {[ord::get_db] findMaster $name}]
    set ::clock_heights {}
    set entries {}
    set lite_net [[$block findBTerm lite_clk] getNet]
    foreach iterm [concat [$root_net getITerms] [$lite_net getITerms]] {
        set top [$iterm getInst]
        if {![$iterm isInputSignal] || [output_net $top] eq "NULL"} {
            continue
        }
        set step [expr {[$top getName] in $::cts_size_keep || ![info exists ::env(CTS_SIZE_DELAY_EARLY)] ?
                        $::env(CTS_SIZE_DELAY) : $::env(CTS_SIZE_DELAY_EARLY)}]
        foreach entry [clock_buffer_levels [output_net $top]] {
            set inst [lindex $entry 0]
            set height [clock_height $inst]
            if {$height <= $::env(CTS_SIZE_HEIGHT) && [net_span [output_net $inst]] <= $::env(CTS_SIZE_SPAN)} {
                lappend entries [list $inst [expr {-$height}] $step]
            }
        }
    }
    set old_timing {}
    foreach entry $entries {
        set inst [lindex $entry 0]
        set pins [load_pins $inst]
        dict set old_timing $inst [list $pins [$inst getMaster] [stage_timing $inst $pins]]
    }
    size_trees $entries
    check_sizes $entries $old_timing
    set counts {}
    foreach entry $entries {
        dict incr counts [[[lindex $entry 0] getMaster] getName]
    }
    puts "cts: [llength $entries] clock buffers of height at most $::env(CTS_SIZE_HEIGHT) sized for a slew of $::env(CTS_SIZE_SLEW) ns: $counts"
}

# Each tree is delayed at its top until its registers' mean arrival meets
# the latest tree's.
set tops {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal]} {
        if {[dict exists $heads [$inst getName]]} {
            dict set tops [$inst getName] [dict get $heads [$inst getName]]
        } else {
            dict set tops [$inst getName] $inst
        }
    }
}
proc tree_means {tops} {
    set means {}
    dict for {name inst} $tops {
        set pins [tree_registers [output_net $inst]]
        if {[llength $pins]} {
            dict set means $name [mean [lmap pin $pins {clock_arrival $pin}]]
        }
    }
    return $means
}

set means [tree_means $tops]
dict for {name mean} $means {
    puts [format "cts: tree %s mean insertion %.3f ns before balancing" $name $mean]
}

# The free-running tree was padded by the tree builder to the gates'
# former arrival. Its delay buffers in a chain at the top go first.
set target [tcl::mathfunc::max {*}[lmap gate $root_gates {dict get $means [$gate getName]}]]
set stripped 0
dict for {name inst} $tops {
    if {[is_root_gate $inst]} {
        continue
    }
    while {[dict get $means $name] > $target + 0.05 && [string match delaybuf_* [$inst getName]]} {
        set net [output_net $inst]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            break
        }
        set load [lindex $loads 0]
        set next [$load getInst]
        $load disconnect
        $load connect $root_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set tops [dict remove $tops $name]
        set name [$next getName]
        set inst $next
        dict set tops $name $inst
        estimate_parasitics -placement
        set means [tree_means $tops]
        incr stripped
    }
}
puts "cts: $stripped delay buffers stripped from the top of the free-running tree"

# Then every tree is delayed at its top toward the latest one. The target
# stays fixed, so that no tree chases another.
set target [tcl::mathfunc::max {*}[dict values $means]]
set delays 0
set done {}
for {set round 0} {$round < 40} {incr round} {
    set changed 0
    dict for {name mean} $means {
        set gap [expr {$target - $mean}]
        if {[dict exists $done $name]} {
            continue
        } elseif {$gap > 0.35} {
            set cell sg13g2_buf_1
        } elseif {$gap > 0.08} {
            set cell sg13g2_buf_4
        } else {
            dict set done $name 1
            continue
        }
        set inst [dict get $tops $name]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins [get_pins "[$inst getName]/A"] \
            -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 4}]] \
            -buffer_name root_delay -net_name root_delay
        set input_net [[$inst findITerm A] getNet]
        $input_net setSigType CLOCK
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set delay [$iterm getInst]
                [[$delay findITerm A] getNet] setSigType CLOCK
            }
        }
        incr delays
        set changed 1
    }
    if {!$changed} {
        break
    }
    estimate_parasitics -placement
    set means [tree_means $tops]
}
dict for {name mean} $means {
    puts [format "cts: tree %s mean insertion %.3f ns" $name $mean]
}
puts "cts: $delays delay buffers at the tops of the trees"

# ------------------------------------------------------------------------------
# Ungated branches
# ------------------------------------------------------------------------------

# Buffered branches below a clock net, with the arrival at their driver
proc branches_below {net} {
    set branches {}
    set front [list $net]
    while {[llength $front]} {
        set front [lassign $front net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }

            # the tree builder leaves dummy loads with an open output
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            lappend branches [list $output [clock_arrival [get_pins "[$inst getName]/X"]] $x $y]
            lappend front $output
        }
    }
    return $branches
}

set branches [branches_below $port_net]
puts "cts: [llength $branches] free-running core_clk branches"

# ------------------------------------------------------------------------------
# Stall register on the trunk
# ------------------------------------------------------------------------------

# stall_q feeds the enable of every clock gate. Its clock pin moves to the
# nearest branch that is no later than the gates, so that the enables get
# an early launch.
set stall ""
foreach inst [$block getInsts] {
    if {[string match {u_stall.stall_q*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set stall $inst
    }
}
if {$stall eq ""} {
    utl::error FLW 930 "no stall_q register"
}

set gate_arrivals {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![is_root_gate $inst]} {
        lappend gate_arrivals [clock_arrival [get_pins "[$inst getName]/CLK"]]
    }
}
set gate_arrival [mean $gate_arrivals]

lassign [$stall getLocation] stall_x stall_y
# The tap lies between STALL_CLOCK_LEAD ahead of the gates and the gates'
# own arrival, because an earlier tap costs the stall decision its cycle.
set trunk ""
foreach branch $branches {
    lassign $branch net arrival x y
    if {$arrival > $gate_arrival || $arrival < $gate_arrival - $::env(STALL_CLOCK_LEAD)} {
        continue
    }
    set distance [expr {abs($x - $stall_x) + abs($y - $stall_y)}]
    if {$trunk eq "" || $distance < $trunk_distance} {
        set trunk $net
        set trunk_distance $distance
    }
}
if {$trunk eq ""} {
    utl::error FLW 931 "no free-running core_clk branch ahead of the clock gates"
}

set stall_clock [$stall findITerm CLK]
$stall_clock disconnect
$stall_clock connect $trunk
puts [format "cts: [$stall getName] clocked from [$trunk getName], %.0f um away, gates at %.3f ns" \
    [ord::dbu_to_microns $trunk_distance] $gate_arrival]

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------

# Each SRAM must lead the mean arrival of its registers by SRAM_CLOCK_LEAD.
# A buffer at its A_CLK pin taps the branch below the line buffer's root
# gate nearest to it that is early enough, and buffers ahead of that buffer
# trim the lead.
set sram_gate [$block findInst $::env(SRAM_ROOT_GATE)]
if {$sram_gate eq "NULL"} {
    utl::error FLW 936 "no root gate $::env(SRAM_ROOT_GATE)"
}
set sram_branches [branches_below [output_net $sram_gate]]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set srams {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set registers [sram_registers $sram]
    set target [expr {[mean [lmap register $registers {clock_arrival $register}]] - $::env(SRAM_CLOCK_LEAD)}]
    set clock_iterm [$sram findITerm A_CLK]
    lassign [$clock_iterm getAvgXY] ok pin_x pin_y

    set tap ""
    foreach branch $sram_branches {
        lassign $branch net arrival x y
        if {$arrival > $target - 0.15 || $arrival < $target - 0.80} {
            continue
        }
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$tap eq "" || $distance < $tap_distance} {
            set tap $net
            set tap_distance $distance
        }
    }
    if {$tap eq ""} {
        utl::error FLW 932 "[$sram getName]: no core_clk branch early enough"
    }

    set index [dict size $srams]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $net
    $clock_iterm connect $net
    dict set srams $sram [list $registers $buffer]
    puts [format "cts: [$sram getName] taps [$tap getName], %.0f um away" [ord::dbu_to_microns $tap_distance]]
}
global_connect
estimate_parasitics -placement

# Buffers by the remaining gap. Delay cells would scale differently from
# the tree's buffers and leave too little lead at the fast corner.
set inserted 0
for {set round 0} {$round < 16} {incr round} {
    set changed 0
    dict for {sram entry} $srams {
        lassign $entry registers buffer
        set gap [expr {[sram_lead $sram $registers] - $::env(SRAM_CLOCK_LEAD)}]
        if {$gap > 0.30} {
            set cell sg13g2_buf_1
        } elseif {$gap > 0.08} {
            set cell sg13g2_buf_4
        } else {
            continue
        }
        lassign [$buffer getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins [list [get_pins "[$buffer getName]/A"]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name sram_clock_delay_$inserted -net_name sram_clock_delay_$inserted
        incr inserted
        set changed 1
    }
    if {!$changed} {
        break
    }
    estimate_parasitics -placement
}

dict for {sram entry} $srams {
    set lead [sram_lead $sram [lindex $entry 0]]
    puts [format "cts: [$sram getName] leads its registers by %.3f ns" $lead]
    if {$lead < $::env(SRAM_CLOCK_LEAD_MIN) || $lead > $::env(SRAM_CLOCK_LEAD_MAX)} {
        utl::error FLW 933 "[$sram getName]: clock lead [format %.3f $lead] ns outside\
            $::env(SRAM_CLOCK_LEAD_MIN) to $::env(SRAM_CLOCK_LEAD_MAX) ns"
    }
}

# ------------------------------------------------------------------------------
# lite_clk matched to core_clk
# ------------------------------------------------------------------------------

# lite_clk drives a small tree, so a buffer chain goes ahead of its root
# until its registers' mean arrival meets core_clk's. Buffers, not delay
# cells, keep the two trees matched at the fast corner too.
set lite_port [$block findBTerm lite_clk]
lassign [$lite_port getFirstPinLocation] ok port_x port_y
for {set round 0} {$round < 32} {incr round} {
    set core_mean [mean [lmap pin [register_clock_pins core_clk] {clock_arrival $pin}]]
    set lite_mean [mean [lmap pin [register_clock_pins lite_clk] {clock_arrival $pin}]]
    set gap [expr {$core_mean - $lite_mean}]
    if {$gap > 0.30} {
        set cell sg13g2_buf_1
    } elseif {$gap > 0.06} {
        set cell sg13g2_buf_4
    } else {
        break
    }
    insert_buffer -buffer_cell $cell -net [[$lite_port getNet] getName] \
        -location [list [ord::dbu_to_microns $port_x] [expr {[ord::dbu_to_microns $port_y] + 20}]] \
        -buffer_name lite_clock_delay_${round} -net_name lite_clock_delay_${round}
    estimate_parasitics -placement
}
puts [format "cts: mean insertion core_clk %.3f ns, lite_clk %.3f ns" $core_mean $lite_mean]

detailed_placement
estimate_parasitics -placement
report_closure 4_2_skew

# ------------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------------

# The SDC is read again on the built tree, so that its port delays count
# from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
check_constrained cts

# CTS_SETUP_SLACK_MARGIN, where set, is the aim of this repair alone
set flow_setup_margin $::env(SETUP_SLACK_MARGIN)
if {[info exists ::env(CTS_SETUP_SLACK_MARGIN)]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
}
# No buffers are inserted here. On the line-buffer mends' netlist this
# repair built chains of 11 and 23 buf_1 on the m_axi_wready paths to
# writes_open and ready_q, 1.3 to 2.3 ns of delay on paths with 2.9 ns of
# hold slack, which global routing's repair then could not undo.
repair_timing_helper -skip_buffering
set ::env(SETUP_SLACK_MARGIN) $flow_setup_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_closure 4_3_repaired
