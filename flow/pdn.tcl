# ==============================================================================
# pdn.tcl  Power grid with SRAM straps
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

# VDDARRAY! of the SRAMs joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Metal5 straps lie midway between two rails, so the stacked vias from the
# rails up to TopMetal1 pass beside them. Straps of 1.4 um and wider block
# those vias over about 8 um on each side (PDN-0179), so they stay at 1 um.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.00 -spacing 33.02 -pitch 75.60 -offset 16.51
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -spacing 35.60 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# VDD! has 64 short pins in the 38.8 um band along the pin edge, VDDARRAY!
# covers the rest, and VSS! runs the full height. Straps every 24 um from
# 6 um inside either edge cross every one of them in R0 and in MX.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -spacing 4.00 -pitch 24.00 -offset 6.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
