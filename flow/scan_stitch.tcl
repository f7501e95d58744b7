# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ==============================================================================

# execute_dft_plan mixes clocks in a chain and adds no lockup latch, so the
# chains are stitched here: chains 0 to 6 take the core_clk flops in vertical
# stripes, and the last chain takes every lite_clk flop.

source [file join [file dirname [info script]] checks.tcl]

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set lite_chain $::env(SCAN_LITE_CHAIN)

# ------------------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------------------

set core_flops {}
set lite_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set flop [list $inst $x $y]
    switch [clock_port [$inst findITerm CLK]] {
        clk      { lappend core_flops $flop }
        lite_clk { lappend lite_flops $flop }
        default  { utl::error FLW 920 "[$inst getName]: clock port not found" }
    }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Up the left half of a region and down the right half, in rows of
# alternating direction, so that a chain starts and ends near the south edge.
proc serpentine {flops rising} {
    set count [llength $flops]
    if {$count == 0} {
        return {}
    }
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
    set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
    set band [expr {max([ord::microns_to_dbu 10], int(sqrt(2.0 * $area / $count)))}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {($y - [lindex $ys 0]) / $band}]
        if {!$rising} {
            set row [expr {-$row}]
        }
        set across [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $across $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc u_shape {flops} {
    set sorted [lsort -integer -index 1 $flops]
    set half [expr {[llength $sorted] / 2}]
    return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] \
                   [serpentine [lrange $sorted $half end] 0]]
}

set order {}
set core_chains [expr {$chains - 1}]
set sorted [lsort -integer -index 1 $core_flops]
set stripe [expr {double([llength $sorted]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {int(round($chain * $stripe))}]
    set last  [expr {int(round(($chain + 1) * $stripe)) - 1}]
    dict set order $chain [u_shape [lrange $sorted $first $last]]
}
dict set order $lite_chain [u_shape $lite_flops]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]

dict for {chain flops} $order {
    if {[llength $flops] == 0} {
        utl::error FLW 921 "scan chain $chain is empty"
    }

    # a chain must not end on a flop that already drives a port
    for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
        if {[llength [[output_net [lindex $flops $i]] getBTerms]] == 0} {
            break
        }
    }
    set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low; its tie cell goes, and the port joins the
    # last flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {![string match "*tie*" [[$inst getMaster] getName]]} {
            utl::error FLW 922 "scan_out\[$chain\] also reaches [$inst getName]"
        }
        odb::dbInst_destroy $inst
    }
    $port disconnect
    odb::dbNet_destroy $tied
    $port connect $previous
    puts "scan chain $chain: [llength $flops] flops"
}
