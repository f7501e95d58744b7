# ==============================================================================
# config.mk  ORFS settings of sandspit_yc
# ==============================================================================

export DESIGN_NAME     = sandspit_yc
export DESIGN_NICKNAME = sandspit_yc
export PLATFORM        = ihp-sg13g2

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# ------------------------------------------------------------------------------
# Sources and libraries
# ------------------------------------------------------------------------------

export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE       = constraints/sandspit_yc.sdc
export FLOW_SDC       = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(SRAM).gds

# SRAM Liberty copies with the A_DOUT capacitance limit in the file's unit,
# made by the top Makefile
SRAM_LIB_DIR = $(WORK_HOME)/lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib

# Synthesis maps at the slow corner, which sets the clock.
export LIB_FILES      = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8700
export REMOVE_ABC_BUFFERS     = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# outline frozen with the RTL
export CORE_WIDTH_UM  = 2438.40
export CORE_HEIGHT_UM = 1629.18
export CORE_ASPECT    = 1.5
export DIE_MARGIN     = 10

# SRAM pairs
export SRAM_MASTER       = $(SRAM)
export SRAM_CHANNEL      = 150
export SRAM_HALO_PIN     = 10
export SRAM_HALO         = 40
export CHANNEL_MOUTH     = 40

export PRE_FLOORPLAN_TCL   = flow/outline.tcl
export POST_FLOORPLAN_TCL  = flow/floorplan.tcl
export MAKE_TRACKS         = flow/make_tracks.tcl
export FASTROUTE_TCL       = flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export TAPCELL_TCL         = flow/tapcell.tcl
export PDN_TCL             = flow/pdn.tcl
export POST_PDN_TCL        = flow/pdn_check.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Wire parasitics of each corner, fitted to the sign-off's extraction
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

export SCAN_CHAINS      = 8
export SCAN_LITE_CHAIN  = 7

export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = flow/pin_place.tcl
export PIN_REFERENCE_LEF             = views/release-1.1/sandspit_yc.lef.gz
export POST_GLOBAL_PLACE_TCL         = flow/global_place.tcl
export POST_DETAIL_PLACE_TCL         = flow/place_report.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree as well
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 400

# Clock power (the run record "Clock power of release 1.3 and the tree
# trials", sections 2 and 4): the tree builder's dummy loads are left out,
# its delay chains that feed one leaf gate move below that gate, and the
# buffers two levels up from the registers are sized to their load, with
# steps of 0.02 ns in the line buffer's tree (the latest, which sets the
# insertion) and 0.05 ns in the others, which are padded at their tops.
# CTS_ARGS replaces the three settings above, so it repeats them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -dont_use_dummy_load
export CTS_CHAINS_BELOW_GATES = 1
export CTS_SIZE_HEIGHT        = 2
export CTS_SIZE_SLEW          = 0.15
export CTS_SIZE_DELAY         = 0.02
export CTS_SIZE_DELAY_EARLY   = 0.05
export CTS_SIZE_KEEP          = u_root_gate_linebuf.u_cell
export CTS_SIZE_SPAN          = 300
# The repair after the tree aims higher than the later stages: with the
# sized trees it ended 0.399 to 0.449 ns above zero at an aim of 0.45, and
# 0.355 to 0.399 ns at the stages' 0.4 (trials t23 to t35)
export CTS_SETUP_SLACK_MARGIN = 0.45

export SRAM_CLOCK_LEAD      = 0.80
export SRAM_CLOCK_LEAD_MIN  = 0.50
export SRAM_CLOCK_LEAD_MAX  = 1.10
export STALL_CLOCK_LEAD     = 0.60
export SRAM_ROOT_GATE       = u_root_gate_linebuf.u_cell

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/cts_prepare.tcl
export POST_CTS_TCL           = flow/cts_skew.tcl

export HOLD_SLACK_MARGIN = 0.05

# Repair before routing works on estimates. In run full-3 the worst setup
# path lost 0.52 ns between the global-route estimate (+0.031 ns) and the
# sign-off's extraction after detailed routing (-0.484 ns), so repair aims
# that far above zero. Slew and capacitance carry margins for the same
# reason: full-3's estimates left 24 slew and 22 capacitance misses that
# only the extraction showed.
export SETUP_SLACK_MARGIN = 0.4
export SLEW_MARGIN        = 30
export CAP_MARGIN         = 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

export PRE_GLOBAL_ROUTE_TCL  = flow/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = flow/route_antennas.tcl
export POST_DETAIL_ROUTE_TCL = flow/route_check.tcl

# The stock repair after global route has no ratio margin. With a margin of
# 20% on the ratio, full-3's detailed routes still broke the rules on 182
# nets, and five antenna rounds after detailed routing took about 5,000 s.
export SKIP_ANTENNA_REPAIR  = 1
export ANTENNA_RATIO_MARGIN = 50

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Decap cells break M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ------------------------------------------------------------------------------
# Post-route ECO
# ------------------------------------------------------------------------------

# Touched nets are repaired on placement estimates and then routed; full-3's
# round 1 met setup by +0.054 ns on estimates and missed by 0.936 ns after
# routing, so the margins are wide.
export ECO_SETUP_MARGIN = 0.2
# make fill-bound's run fill-bound-1: the GDS fill drawn as one grounded net
# raised the extracted wire capacitance by 7.92% at every corner.
export ECO_FILL_CAP_FACTOR = 1.08
# Output slew over which the ECO sizes up a driver on a setup path within
# ECO_SIZE_MARGIN; full-5's worst path had 0.57 to 1.18 ns there. The size-up
# is judged on the extraction, so its margin is wider: in the ECO trials'
# round 1 a path at +0.093 ns or better before the repair ended at -0.139 ns
# after routing.
export ECO_SIZE_SLEW = 0.5
export ECO_SIZE_MARGIN = 0.4
export ECO_SLEW_MARGIN  = 25
export ECO_CAP_MARGIN   = 25
