# ==============================================================================
# extract.tcl  Sign-off extraction of the routed database per corner
# ==============================================================================

# The sign-off extracts once with the kit's OpenRCX rules (the platform's
# rcx_patterns.rules is the same file) and the kit's cut resistances, then
# scales every capacitance by the corner: max RC at slow, min RC at fast.
# Wire resistance is not scaled.
set ::extract_cut_ohms {
    Cont    22.0
    Via1    20.0
    Via2    20.0
    Via3    20.0
    Via4    20.0
    TopVia1  4.0
    TopVia2  2.2
}
set ::extract_cap_scale {
    slow 1.12
    typ  1.00
    fast 0.88
}

# Writes STEM_CORNER.spef for each corner and returns the file names.
# extract_parasitics drops the router's patches from the block, so the
# database must be written before this runs.
proc write_corner_spefs {stem corners} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::extract_cut_ohms {
        [$tech findLayer $layer] setResistance $ohms
    }
    # The ECO's round 0 extracts twice in one session, without and with fill.
    if {![info exists ::extract_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::extract_corner_defined 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stem.spef

    set input [open $stem.spef]
    set text [read $input]
    close $input
    set files {}
    foreach corner $corners {
        set scale [dict get $::extract_cap_scale $corner]
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            utl::error FLW 950 "$stem.spef: no *C_UNIT 1 PF line to scale"
        }
        set output [open ${stem}_$corner.spef w]
        puts -nonewline $output $scaled
        close $output
        lappend files ${stem}_$corner.spef
    }
    file delete $stem.spef
    return $files
}
