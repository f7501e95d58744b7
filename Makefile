# ==============================================================================
# Makefile  Build targets of sandspit_yc
# ==============================================================================

FLOW_HOME      ?= /opt/orfs/flow
NUM_CORES      ?= 8
FUNCTION_CORES ?= 6
FLOW_VARIANT   ?= base

WORK_HOME     = build/flow
export STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
RESULTS       = $(WORK_HOME)/results/ihp-sg13g2/sandspit_yc/$(FLOW_VARIANT)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) \
       NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) VERILOG_FILES="$(RTL_FILES)"

STAGE = scripts/stage.sh

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------

# The kit's SRAM Liberty states the A_DOUT limit of 64 fF in farads under a
# picofarad unit, which stops the resizer (RSZ-0169). The flow reads copies
# with the limit in picofarads, and the SDC states it again for sign-off.
SRAM      = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(WORK_HOME)/lib/$(SRAM)_$(corner).lib)

$(WORK_HOME)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed -E 's/max_capacitance( *): *"6\.4e-14"/max_capacitance\1: 0.064/' $< > $@
	grep -q "max_capacitance *: 0.064" $@

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

SYNTH_INPUTS     = $(RTL_FILES) $(wildcard design.json) constraints/sandspit_yc.sdc flow/config.mk \
                   $(SRAM_LIBS)

FLOORPLAN_INPUTS = flow/config.mk flow/checks.tcl flow/outline.tcl flow/floorplan.tcl \
                   flow/make_tracks.tcl flow/fastroute.tcl flow/macro_place.tcl \
                   flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl

PLACE_INPUTS     = flow/config.mk flow/checks.tcl flow/scan_stitch.tcl flow/pin_place.tcl \
                   flow/global_place.tcl flow/place_report.tcl

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

.PHONY: synth floorplan place

synth: $(SRAM_LIBS)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files, design.json lists none"; exit 1; }
	@$(STAGE) synth "" $(RESULTS)/1_synth.odb $(SYNTH_INPUTS) -- \
	    $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	@$(STAGE) floorplan synth $(RESULTS)/2_floorplan.odb $(FLOORPLAN_INPUTS) -- \
	    $(ORFS) do-floorplan

place: floorplan
	@$(STAGE) place floorplan $(RESULTS)/3_place.odb $(PLACE_INPUTS) -- \
	    $(ORFS) do-place

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_ODB ?= $(RESULTS)/3_place.odb

.PHONY: check-floorplan check-floorplan-fault check-flow-faults signoff-early

check-floorplan: place
	CHECK_ODB=$(CHECK_ODB) $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan

# One SRAM of the placed database turned to the wrong orientation must fail.
check-floorplan-fault: place
	$(ORFS) run RUN_SCRIPT=scripts/flip_sram.tcl RUN_LOG_NAME_STEM=flip_sram \
	    FAULT_ODB=$(WORK_HOME)/fault/flipped.odb
	@if CHECK_ODB=$(WORK_HOME)/fault/flipped.odb $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan_fault; then \
	    echo "check-floorplan-fault: the turned SRAM passed the check"; exit 1; \
	else \
	    echo "check-floorplan-fault: the turned SRAM was caught"; \
	fi

# Planted faults for the flow's own stop checks
check-flow-faults: floorplan
	$(ORFS) run RUN_SCRIPT=scripts/check_flow_faults.tcl RUN_LOG_NAME_STEM=flow_faults_constraints \
	    FAULT_GROUP=constraints
	$(ORFS) run RUN_SCRIPT=scripts/check_flow_faults.tcl RUN_LOG_NAME_STEM=flow_faults_layout \
	    FAULT_GROUP=layout

signoff-early: place
	signoff run signoff/sandspit_yc.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

# ------------------------------------------------------------------------------
# Function and CI
# ------------------------------------------------------------------------------

.PHONY: model cases-check function ci

model:
	python3 model/selftest.py

# The committed cases must be exactly what the generator writes.
cases-check:
	python3 tests/cases/gen_cases.py > build/cases.log
	git diff --exit-code --stat -- tests/cases

function:
	signoff run signoff/sandspit_yc.toml --only lock,design,bench,coverage,mutants \
	    -j $(FUNCTION_CORES) --out build/signoff/function

# The function checks run beside the flow; both must pass.
ci:
	mkdir -p build
	$(MAKE) model cases-check
	$(MAKE) function > build/function.log 2>&1 & function_job=$$!; \
	$(MAKE) place check-floorplan check-floorplan-fault check-flow-faults signoff-early; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	cat build/function.log; \
	test $$flow_status -eq 0 && test $$function_status -eq 0
