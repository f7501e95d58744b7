# ==============================================================================
# sandspit_yc_probe.toml  Bench runs beyond the sign-off's twelve
# ==============================================================================

# scripts/bench_extra.sh writes the design file, with one case in place of the
# sign-off's bench runs and, for a planted fault, a patched copy of the RTL.
include = "signoff/sandspit_yc.limits.toml"
design  = "build/probe/design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
