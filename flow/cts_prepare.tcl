# ==============================================================================
# cts_prepare.tcl  SRAM clock pins held off the tree
# ==============================================================================

# The tree builder balances its macro tree against the registers, which
# leaves no lead for the SRAMs. Their clock pins are cut here and joined to
# an earlier branch once the tree is built.
set cut 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        [$inst findITerm A_CLK] disconnect
        incr cut
    }
}
puts "cts_prepare: $cut SRAM clock pins cut from the tree"

# ------------------------------------------------------------------------------
# Root gates beside the clock port
# ------------------------------------------------------------------------------

# The root gates are the first cells of the core_clk tree. They stand in a
# row just inside the core above the clk port, so that the free-running
# part of the tree is a few cells long. The detailed placement after the
# tree legalizes them.
set block [ord::get_db_block]
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] ok port_x port_y
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_gates [lsort [lmap inst [$block getInsts] {
    expr {[string match {*u_root_gate*} [$inst getName]] &&
          [string match {sg13g2_*lgcp*} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $root_gates] == 0} {
    utl::error FLW 934 "no root clock gates"
}
set pitch [ord::microns_to_dbu 8]
set x [expr {$port_x - ([llength $root_gates] - 1) * $pitch / 2}]
set y [expr {[$core yMin] + 2 * $row_height}]
foreach name $root_gates {
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $pitch
}
puts "cts_prepare: [llength $root_gates] root clock gates placed beside the clk port"
