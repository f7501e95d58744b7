# ==============================================================================
# sandspit_yc.toml  Sign-off configuration of the Y/C separator
# ==============================================================================

include = "signoff/sandspit_yc.limits.toml"
design  = "design.json"

[vars]
power_run = "case=workload"

[files]
synth = "build/flow/results/ihp-sg13g2/sandspit_yc/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/sandspit_yc/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/sandspit_yc/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sandspit_yc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sandspit_yc.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sandspit_yc.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*/A_DOUT*"]
reason = "the SRAM Liberty gives the 64 fF limit of A_DOUT in farads under a picofarad unit; the SDC sets 0.064 pF"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The workload run gives the signed-off power. The idle power that the
# requirements bound against it comes from the idle run, by -D power_run.
[power]
workload = "$power_run"
