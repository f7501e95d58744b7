# ==============================================================================
# sandspit_yc.toml  Sign-off configuration of the Y/C separator
# ==============================================================================

include = "signoff/sandspit_yc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/sandspit_yc/base/1_synth.v"
odb   = "build/flow/results/ihp-sg13g2/sandspit_yc/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/sandspit_yc/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
