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

