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
# Ungated branches
# ------------------------------------------------------------------------------

# core_clk branches ahead of the clock gates, with the arrival at their driver
set branches {}
set front [list [[$block findBTerm clk] getNet]]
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
puts "cts: [llength $branches] ungated core_clk branches"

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
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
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
    utl::error FLW 931 "no core_clk branch ahead of the clock gates"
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
# A buffer at its A_CLK pin taps the ungated core_clk branch nearest to it
# that is early enough, and buffers ahead of that buffer trim the lead.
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
    foreach branch $branches {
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

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_closure 4_3_repaired
