# ==============================================================================
# flip_sram.tcl  Placed database with one SRAM turned, for the check
# ==============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb

# The inner SRAM of channel 0 belongs in MX, with its pins up to the channel
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {*g_sram?\[1?\]*} [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts "flip_sram: [$inst getName] now [$inst getOrient]"
    }
}

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
