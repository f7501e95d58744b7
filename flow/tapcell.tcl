# ==============================================================================
# tapcell.tcl  Rows around the SRAMs
# ==============================================================================

# The kit needs no well taps. Rows are cut at the pin-side halo, and the
# wider keep-outs are placement blockages from macro placement.
cut_rows -halo_width_x $::env(SRAM_HALO_PIN) -halo_width_y $::env(SRAM_HALO_PIN)
