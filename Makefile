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
                   views/release-1.1/sandspit_yc.lef.gz \
                   flow/global_place.tcl flow/place_report.tcl

CTS_INPUTS       = flow/config.mk flow/checks.tcl flow/cts_prepare.tcl flow/cts_skew.tcl \
                   flow/cts_report.tcl

ROUTE_INPUTS     = flow/config.mk flow/checks.tcl flow/cts_report.tcl flow/route_prepare.tcl \
                   flow/route_layers.tcl flow/route_antennas.tcl flow/route_check.tcl \
                   flow/macro_diodes.tcl

FINAL_INPUTS     = flow/config.mk flow/cts_report.tcl flow/final_timing.tcl flow/extract.tcl

GDS_INPUTS       = flow/config.mk scripts/metal_fill.py

ECO_INPUTS       = flow/config.mk flow/layer_rc.tcl flow/extract.tcl flow/eco.tcl flow/eco_steps.tcl \
                   flow/route_layers.tcl scripts/eco_rounds.sh flow/cts_report.tcl flow/final_timing.tcl \
                   scripts/metal_fill.py flow/fill_ground.tcl scripts/fill_shapes.py flow/macro_diodes.tcl \
                   flow/macro_antennas.tcl

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

.PHONY: synth floorplan place cts route final gds eco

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

# Input delays count from a register behind the clock gates once the tree is
# built, and the stock metrics' report_checks -from then never ends.
LATE_ORFS = $(ORFS) SKIP_REPORT_METRICS=1

cts: place
	@$(STAGE) cts place $(RESULTS)/4_cts.odb $(CTS_INPUTS) -- \
	    $(LATE_ORFS) do-cts

route: cts
	@$(STAGE) route cts $(RESULTS)/5_route.odb $(ROUTE_INPUTS) -- \
	    $(LATE_ORFS) do-route

final: route
	@$(STAGE) final route $(RESULTS)/6_final.odb $(FINAL_INPUTS) -- \
	    $(MAKE) --no-print-directory final-steps

gds: final
	@$(STAGE) gds final $(RESULTS)/6_final.gds $(GDS_INPUTS) -- \
	    $(MAKE) --no-print-directory gds-steps

# Repair rounds on the routed database, as a variant of its own that the
# stock final report and GDS steps then finish
# A round took 18 minutes (full-4) to 50 minutes (full-3) on eight threads,
# most of it in detailed routing and antenna passes. With the fill in the
# extraction, run eco-fill-1's round 1 took 30 minutes and its round 2
# 6 minutes of detailed routing; a round that meets every target ends the
# stage, and it stops after three.
ECO_VARIANT    = eco
ECO_RESULTS    = $(WORK_HOME)/results/ihp-sg13g2/sandspit_yc/$(ECO_VARIANT)
ECO_MAX_ROUNDS = 3

eco: gds
	@$(STAGE) eco gds $(ECO_RESULTS)/6_final.gds $(ECO_INPUTS) -- \
	    $(MAKE) --no-print-directory eco-steps FLOW_VARIANT=$(ECO_VARIANT) ECO_SOURCE=$(RESULTS)/6_final.odb

# The final report saves layout images through the GUI, which needs a
# display platform on a headless machine.
.PHONY: final-steps gds-steps fill
final-steps:
	QT_QPA_PLATFORM=offscreen $(LATE_ORFS) do-final
	$(LATE_ORFS) run RUN_SCRIPT=flow/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_slow CORNERS=slow
	$(LATE_ORFS) run RUN_SCRIPT=flow/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_fast CORNERS=fast

# The flow streams 6_1_merged.gds, and 6_final.gds is that layout with Activ
# and metal fill. A variant streamed by the flow alone is filled by make fill.
gds-steps:
	$(LATE_ORFS) do-gds
	$(MAKE) --no-print-directory fill

fill:
	python3 scripts/metal_fill.py $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds \
	    --work $(WORK_HOME)/fill/$(FLOW_VARIANT)

.PHONY: eco-steps
eco-steps:
	ECO_MAX_ROUNDS=$(ECO_MAX_ROUNDS) ECO_FILL_GDS=$(abspath $(dir $(ECO_SOURCE))6_final.gds) \
	ECO_FILL_SCRIPT=$(abspath scripts/fill_shapes.py) \
	    scripts/eco_rounds.sh $(ECO_SOURCE) $(RESULTS) -- $(LATE_ORFS)
	QT_QPA_PLATFORM=offscreen $(LATE_ORFS) do-6_report
	$(LATE_ORFS) run RUN_SCRIPT=flow/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_slow CORNERS=slow
	$(LATE_ORFS) run RUN_SCRIPT=flow/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_fast CORNERS=fast
	$(MAKE) --no-print-directory gds-steps

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_ODB ?= $(RESULTS)/3_place.odb

.PHONY: check-floorplan check-floorplan-fault check-flow-faults signoff-early

check-floorplan: place
	CHECK_ODB=$(CHECK_ODB) $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan

# One SRAM of the placed database turned to the wrong orientation must fail.
# The faulty database goes on the command line, since make signoff passes
# CHECK_ODB on its own and that would win over the environment.
check-floorplan-fault: place
	$(ORFS) run RUN_SCRIPT=scripts/flip_sram.tcl RUN_LOG_NAME_STEM=flip_sram \
	    FAULT_ODB=$(WORK_HOME)/fault/flipped.odb
	@if $(ORFS) CHECK_ODB=$(WORK_HOME)/fault/flipped.odb run RUN_SCRIPT=scripts/check_floorplan.tcl \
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

.PHONY: model cases-check function ci bench-extra bench-extra-fault latency-miss latency-probe-fault \
        csr-reset csr-reset-fault

model:
	python3 model/selftest.py

# The committed cases must be exactly what the generator writes, with no
# file left out.
cases-check:
	python3 tests/cases/gen_cases.py > build/cases.log
	git diff --exit-code --stat -- tests/cases
	@test -z "$$(git status --porcelain --untracked-files=all -- tests/cases)" || \
	    { git status --short --untracked-files=all -- tests/cases; \
	      echo "cases-check: the generator wrote files that are not committed"; exit 1; }

function:
	signoff run signoff/sandspit_yc.toml --only lock,design,bench,coverage,mutants \
	    -j $(FUNCTION_CORES) --out build/signoff/function

# Bench runs beyond the sign-off's twelve. reset_comb must pass, and fail
# with either of the two fill masks that only it covers removed. short_lines
# must pass, and fail when the window takes line n-j from place j.
bench-extra:
	scripts/bench_extra.sh reset_comb
	scripts/bench_extra.sh short_lines

bench-extra-fault:
	@for fault in fbv_mask negate_mask; do \
	    if scripts/bench_extra.sh reset_comb --fault tests/faults/$$fault.patch; then \
	        echo "bench-extra-fault: the $$fault fault passed"; exit 1; \
	    fi; \
	    if grep -q 'fail run/case=reset_comb: BENCH FAIL' build/probe/reset_comb.$$fault.log; then \
	        echo "bench-extra-fault: the $$fault fault was caught"; \
	    else \
	        echo "bench-extra-fault: the $$fault failure was not the planted one"; exit 1; \
	    fi; \
	done
	@if scripts/bench_extra.sh short_lines --fault tests/faults/window_place.patch; then \
	    echo "bench-extra-fault: the window_place fault passed"; exit 1; \
	fi
	@if grep -q 'fail run/case=short_lines: BENCH FAIL' build/probe/short_lines.window_place.log; then \
	    echo "bench-extra-fault: the window_place fault was caught"; \
	else \
	    echo "bench-extra-fault: the window_place failure was not the planted one"; exit 1; \
	fi

# A listed miss: in the reset_short case a long line followed by lines of one
# or two samples makes results leave up to 35 samples after their own, over
# the bench's limit of 32. The run fails while the miss stands. The probe is
# bound into the same run, and the classifier then sets each late result
# against its channel's samples that were accepted during stalls and still
# wait in the input buffer.
LATENCY_PROBE = tests/latency/yc_latency_probe.sv
LATENCY_LOG   = build/signoff/probe/reset_short/bench/run.case=reset_short.log
LATENCY_FAULT = build/probe/latency_fault

latency-miss:
	@status=0; \
	scripts/bench_extra.sh reset_short --probe $(LATENCY_PROBE) || status=1; \
	python3 scripts/latency_classify.py $(LATENCY_LOG) || status=1; \
	exit $$status

# Logs planted from the run of latency-miss must fail: the stalled counts set
# to 0, one probe line misspelt, and the probe lines left out.
latency-probe-fault:
	@mkdir -p $(LATENCY_FAULT)
	@sed -E 's/^(LATENCY_PROBE .* stalled )[0-9]+/\10/' $(LATENCY_LOG) > $(LATENCY_FAULT)/unstalled.log
	@sed '0,/^LATENCY_PROBE/s/ stalled / stalld /' $(LATENCY_LOG) > $(LATENCY_FAULT)/misspelt.log
	@grep -v '^LATENCY_PROBE' $(LATENCY_LOG) > $(LATENCY_FAULT)/unprobed.log || true
	@for fault in unstalled:'late results stay over 32 samples' misspelt:'unparsed probe line' \
	              unprobed:'has no probe line'; do \
	    name=$${fault%%:*}; log=$(LATENCY_FAULT)/$$name.log; \
	    if python3 scripts/latency_classify.py $$log > $$log.out; then \
	        cat $$log.out; echo "latency-probe-fault: the $$name log passed"; exit 1; \
	    fi; \
	    if grep -q "^latency_classify: FAIL, .*$${fault#*:}" $$log.out; then \
	        echo "latency-probe-fault: the $$name log was caught"; \
	    else \
	        cat $$log.out; echo "latency-probe-fault: the $$name failure was not the planted one"; exit 1; \
	    fi; \
	done

# The AXI4-Lite valid and ready outputs and irq must be low from the first
# edge of lite_rst_n, and a write that meets that edge must not be taken.
# Each of the two planted faults must fail with its own message.
CSR_OUT = build/own/csr

csr-reset:
	@mkdir -p $(CSR_OUT)
	@iverilog -g2012 -s csr_reset_tb -o $(CSR_OUT)/csr.vvp rtl/yc_clock_gate.sv rtl/yc_csr.sv tests/xcheck/clock_gate_model.sv tests/csr/csr_reset_tb.sv \
	    2> $(CSR_OUT)/iverilog.log || { cat $(CSR_OUT)/iverilog.log; echo "csr-reset: FAIL, the bench did not build"; exit 1; }
	@vvp -n $(CSR_OUT)/csr.vvp > $(CSR_OUT)/sim.log; grep '^csr-reset: \(PASS\|FAIL\)' $(CSR_OUT)/sim.log || true
	@grep -q '^csr-reset: PASS' $(CSR_OUT)/sim.log

csr-reset-fault:
	@for fault in csr_write_edge:'CTRL reads' csr_port_reset:'after an edge of lite_rst_n'; do \
	    name=$${fault%%:*}; out=$(CSR_OUT)/$$name; rm -rf $$out; mkdir -p $$out; \
	    cp --parents rtl/yc_csr.sv $$out; patch -s -d $$out -p1 < tests/faults/$$name.patch; \
	    iverilog -g2012 -s csr_reset_tb -o $$out/csr.vvp rtl/yc_clock_gate.sv $$out/rtl/yc_csr.sv tests/xcheck/clock_gate_model.sv \
	        tests/csr/csr_reset_tb.sv 2> $$out/iverilog.log || { cat $$out/iverilog.log; exit 1; }; \
	    vvp -n $$out/csr.vvp > $$out/sim.log; \
	    if grep -q '^csr-reset: PASS' $$out/sim.log; then echo "csr-reset-fault: the $$name fault passed"; exit 1; fi; \
	    if grep -q "^csr-reset: ERROR.*$${fault#*:}" $$out/sim.log; then \
	        echo "csr-reset-fault: the $$name fault was caught"; \
	    else \
	        echo "csr-reset-fault: the $$name failure was not the planted one"; exit 1; \
	    fi; \
	done

# The function checks run beside the flow; both must pass.
ci:
	mkdir -p build
	$(MAKE) model cases-check reset-xcheck csr-reset csr-reset-fault bench-extra bench-extra-fault \
	    antenna-strict-fault
	$(MAKE) function > build/function.log 2>&1 & function_job=$$!; \
	$(MAKE) place check-floorplan check-floorplan-fault check-flow-faults signoff-early scan-shift; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	cat build/function.log; \
	test $$flow_status -eq 0 && test $$function_status -eq 0

# ------------------------------------------------------------------------------
# Area by unit and cell class
# ------------------------------------------------------------------------------

.PHONY: area-report

# Each commit in AREA_REFS has its RTL synthesized beside the checkout's, with
# the checkout's flow settings, once flat as the flow runs and once with the
# hierarchy kept for the unit table.
AREA_REFS ?=
AREA       = build/own/area
AREA_LIB   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
AREA_OUT   = $(WORK_HOME)/results/ihp-sg13g2/sandspit_yc

area-report: $(SRAM_LIBS)
	mkdir -p $(AREA)
	@set -e; netlists=""; elaborated=""; \
	for ref in $(AREA_REFS) checkout; do \
	    files="$(RTL_FILES)"; \
	    if [ $$ref != checkout ]; then \
	        rm -rf $(AREA)/$$ref; mkdir -p $(AREA)/$$ref; \
	        git archive $$ref rtl | tar -x -C $(AREA)/$$ref; \
	        files=$$(for file in $(RTL_FILES); do printf '%s ' $(AREA)/$$ref/$$file; done); \
	    fi; \
	    $(MAKE) --no-print-directory synth FLOW_VARIANT=area_$$ref RTL_FILES="$$files" \
	        > $(AREA)/synth_$$ref.log 2>&1 || { tail -5 $(AREA)/synth_$$ref.log; exit 1; }; \
	    $(MAKE) --no-print-directory synth FLOW_VARIANT=area_$${ref}_hier SYNTH_HIERARCHICAL=1 \
	        RTL_FILES="$$files" > $(AREA)/synth_$${ref}_hier.log 2>&1 || { tail -5 $(AREA)/synth_$${ref}_hier.log; exit 1; }; \
	    netlists="$$netlists $$ref=$(AREA_OUT)/area_$$ref/1_2_yosys.v"; \
	    netlists="$$netlists $${ref}_hier=$(AREA_OUT)/area_$${ref}_hier/1_2_yosys.v"; \
	    elaborated="$$elaborated $$ref=$(AREA_OUT)/area_$$ref/1_1_yosys_canonicalize.rtlil"; \
	done; \
	python3 scripts/area_report.py $(AREA_LIB) $$netlists > $(AREA)/report.txt; \
	python3 scripts/coarse_ops.py $$elaborated >> $(AREA)/report.txt; \
	echo "area-report: $(AREA)/report.txt"

# ------------------------------------------------------------------------------
# Scan shift and reset X-check
# ------------------------------------------------------------------------------

.PHONY: scan-shift scan-shift-fault reset-xcheck reset-xcheck-fault

SCAN_ODB ?= $(RESULTS)/3_place.odb
SCAN_RUN  = SCAN_ODB=$(SCAN_ODB) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) scripts/scan_shift.sh

# The placed database is only checked for, so that a shift run never starts
# the flow.
scan-shift:
	@test -f $(SCAN_ODB) || { echo "scan-shift: $(SCAN_ODB) is missing, run make place"; exit 1; }
	$(SCAN_RUN)

# Chain 6 one flop short and chain 5 cut must fail, and no other chain. The
# lite_rst_n port register tied high, a gated port register tied low and a
# flop of a wide cone tied high must each fail capture once, and no other
# flop.
scan-shift-fault:
	@test -f $(SCAN_ODB) || { echo "scan-shift-fault: $(SCAN_ODB) is missing, run make place"; exit 1; }
	@if $(SCAN_RUN) --fault; then \
	    echo "scan-shift-fault: the planted faults passed"; exit 1; \
	fi
	@log=build/own/scan_fault/sim.log; \
	gated=$$(sed -n 's/^fault: \(.*\) captures a tie-low in place of .*/\1/p' build/own/scan_fault/chains.log); \
	wide=$$(sed -n 's/^fault: \(.*\) captures a tie-high behind a wide cone$$/\1/p' build/own/scan_fault/chains.log); \
	if grep -q '^FAIL  shift chain 6 ' $$log && grep -q '^FAIL  shift chain 5 ' $$log && \
	   test "$$(grep -c '^FAIL  shift chain' $$log)" -eq 2 && \
	   test "$$(grep -c '^FAIL  capture chain 7 .* lite_reset_n' $$log)" -eq 1 && \
	   test -n "$$gated" && test "$$(grep -cF -- " $$gated holds" $$log)" -eq 1 && \
	   test -n "$$wide" && test "$$(grep -cF -- " $$wide holds" $$log)" -eq 1 && \
	   test "$$(grep -c '^FAIL  capture chain' $$log)" -eq 3; then \
	    echo "scan-shift-fault: all five planted faults were caught"; \
	else \
	    echo "scan-shift-fault: the failure was not the planted one"; exit 1; \
	fi

reset-xcheck:
	scripts/reset_xcheck.sh

# The flag banks of yc_blend without the reset of their fill count must leave
# ycc_line_start unknown. A window that passes lines not yet written must leave Y or C
# unknown in results past the pre-roll, with every control output known. A
# restart read latency of 40 cycles returns the old reads before the new
# frame writes, and must fail the restart phase for want of a meeting. The
# demodulation sign of yc_blend read without its fill mask must leave Y or C
# unknown in the first 2D results. A work
# term of the root gates stuck at 1, in the top level or in yc_comb2d, must
# leave run_q high after every channel is disabled.
XCHECK_FAULTS = build/own/xcheck_fault

reset-xcheck-fault:
	@if scripts/reset_xcheck.sh --fault tests/faults/blend_flag_reset.patch; then \
	    echo "reset-xcheck-fault: the flag-bank fault passed"; exit 1; \
	fi
	@if grep -q '^X on ycc_line_start ' $(XCHECK_FAULTS)/blend_flag_reset/sim.log; then \
	    echo "reset-xcheck-fault: the flag-bank fault was caught"; \
	else \
	    echo "reset-xcheck-fault: the flag-bank failure was not the planted one"; exit 1; \
	fi
	@if scripts/reset_xcheck.sh --fault tests/faults/window_blank.patch; then \
	    echo "reset-xcheck-fault: the window fault passed"; exit 1; \
	fi
	@log=$(XCHECK_FAULTS)/window_blank/sim.log; \
	if grep -q '^X on ycc_y or ycc_c with ycc_valid high after the first 2D' $$log && \
	   ! grep -q '^X on [a-z_]* from cycle' $$log; then \
	    echo "reset-xcheck-fault: the window fault was caught"; \
	else \
	    echo "reset-xcheck-fault: the window failure was not the planted one"; exit 1; \
	fi
	@for fault in bank_reset negate_mask; do \
	    if scripts/reset_xcheck.sh --fault tests/faults/$$fault.patch; then \
	        echo "reset-xcheck-fault: the $$fault fault passed"; exit 1; \
	    fi; \
	    if grep -q '^X on ycc_y or ycc_c with ycc_valid high in the first 2D' $(XCHECK_FAULTS)/$$fault/sim.log; then \
	        echo "reset-xcheck-fault: the $$fault fault was caught"; \
	    else \
	        echo "reset-xcheck-fault: the $$fault failure was not the planted one"; exit 1; \
	    fi; \
	done
	@if scripts/reset_xcheck.sh --restart-latency 40; then \
	    echo "reset-xcheck-fault: the short restart latency passed"; exit 1; \
	fi
	@log=$(XCHECK_FAULTS)/restart_latency/sim.log; \
	if grep -q '^reset-xcheck: FAIL, no frame-store write met a read' $$log && ! grep -q '^X on' $$log; then \
	    echo "reset-xcheck-fault: the short restart latency was caught"; \
	else \
	    echo "reset-xcheck-fault: the short restart latency failure was not the planted one"; exit 1; \
	fi
	@for fault in run_stuck comb2d_busy; do \
	    if scripts/reset_xcheck.sh --fault tests/faults/$$fault.patch; then \
	        echo "reset-xcheck-fault: the $$fault fault passed"; exit 1; \
	    fi; \
	    log=$(XCHECK_FAULTS)/$$fault/sim.log; \
	    if grep -q '^reset-xcheck: FAIL, run_q is 1 300 cycles after every channel was disabled' $$log && \
	       ! grep -q '^X on' $$log; then \
	        echo "reset-xcheck-fault: the $$fault fault was caught"; \
	    else \
	        echo "reset-xcheck-fault: the $$fault failure was not the planted one"; exit 1; \
	    fi; \
	done

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

.PHONY: views views-steps density read-back read-back-fault

# Any routed database, an ECO variant's too, with its filled GDS beside it
VIEWS_ODB ?= $(FINAL_ODB)
VIEWS_GDS ?= $(dir $(VIEWS_ODB))6_final.gds
VIEWS     ?= build/views

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_CORNER  = slow_1p08V_125C
FAST_CORNER  = fast_1p32V_m40C
SLOW_LIBS    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SLOW_CORNER).lib $(WORK_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
FAST_LIBS    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(FAST_CORNER).lib $(WORK_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib

VIEWS_INPUTS = scripts/views.tcl scripts/views_lef.py scripts/views_ports.tcl scripts/views_timing.tcl \
               scripts/views_lib.py scripts/views_sdc.py \
               scripts/metal_fill.py constraints/sandspit_yc.sdc $(SRAM_LIBS)

OPENROAD = openroad -no_init -no_splash -exit

# The inputs are only checked for, so that a views run never starts the flow.
views: $(SRAM_LIBS)
	@test -f $(VIEWS_ODB) || { echo "views: $(VIEWS_ODB) is missing"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: $(VIEWS_GDS) is missing"; exit 1; }
	@STAMPS=$(WORK_HOME)/stamps/views $(STAGE) views "" $(VIEWS)/sandspit_yc.lef \
	    $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_INPUTS) -- $(MAKE) --no-print-directory views-steps

# Capacitance is scaled by 1.12 for max RC and 0.88 for min RC, the spread of
# the kit's other extraction sets, as at sign-off.
views-steps:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work $(VIEWS)/logs
	python3 scripts/metal_fill.py --check $(VIEWS_GDS)
	cp $(VIEWS_GDS) $(VIEWS)/sandspit_yc.gds

	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS)/work \
	VIEWS_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef VIEWS_RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	    $(OPENROAD) -log $(VIEWS)/logs/views.log scripts/views.tcl > /dev/null
	python3 scripts/views_lef.py $(VIEWS)/work/sandspit_yc.tool.lef $(VIEWS)/work/sandspit_yc.antenna \
	    $(VIEWS)/sandspit_yc.lef --cells $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef

	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(VIEWS)/work/sandspit_yc.spef > $(VIEWS)/sandspit_yc_rcmax.spef
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(VIEWS)/work/sandspit_yc.spef > $(VIEWS)/sandspit_yc_rcmin.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(VIEWS)/sandspit_yc_rcmax.spef
	grep -q '^\*C_UNIT 0.88 PF$$' $(VIEWS)/sandspit_yc_rcmin.spef

	for script in views_ports views_timing; do \
	    VIEWS_CORNER=$(SLOW_CORNER) VIEWS_LIBS="$(SLOW_LIBS)" VIEWS_SPEF=$(VIEWS)/sandspit_yc_rcmax.spef \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=constraints/sandspit_yc.sdc VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS)/work \
	        $(OPENROAD) -log $(VIEWS)/logs/$${script}_slow.log scripts/$$script.tcl > /dev/null || exit 1; \
	    VIEWS_CORNER=$(FAST_CORNER) VIEWS_LIBS="$(FAST_LIBS)" VIEWS_SPEF=$(VIEWS)/sandspit_yc_rcmin.spef \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=constraints/sandspit_yc.sdc VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS)/work \
	        $(OPENROAD) -log $(VIEWS)/logs/$${script}_fast.log scripts/$$script.tcl > /dev/null || exit 1; \
	done
	for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	    python3 scripts/views_lib.py $(VIEWS)/work/sandspit_yc_$$corner.model.lib $(VIEWS)/work/$$corner.derates \
	        $(VIEWS)/work/$$corner.ports $(VIEWS)/sandspit_yc_$$corner.lib || exit 1; \
	done

	python3 scripts/views_sdc.py --slow $(VIEWS)/work/$(SLOW_CORNER).sdc $(VIEWS)/work/$(SLOW_CORNER).ports \
	    --fast $(VIEWS)/work/$(FAST_CORNER).sdc $(VIEWS)/work/$(FAST_CORNER).ports \
	    --slow-output $(VIEWS)/work/sandspit_yc_$(SLOW_CORNER).sdc \
	    --fast-output $(VIEWS)/work/sandspit_yc_$(FAST_CORNER).sdc $(VIEWS)/sandspit_yc.sdc
	@echo "views: from $(VIEWS_ODB)"
	@ls -l $(VIEWS) | tail -n +2

# The sign-off decks with the kit's density rules, on the filled GDS
density:
	signoff run signoff/sandspit_yc_density.toml --only drc -j $(NUM_CORES) --out build/signoff/density

# Port slacks of the model within 50 ps of the block's own. The 50 ps cover
# each pin's driver, which sees the pin's capacitance as one load at the top
# level and as a routed net in the block.
READBACK_TOLERANCE ?= 0.050

READ_BACK = READBACK_VIEWS=$(VIEWS) READBACK_WORK=$(VIEWS)/read_back READBACK_TOLERANCE=$(READBACK_TOLERANCE) \
            READBACK_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef READBACK_CELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(OPENROAD) scripts/read_back.tcl

# Each corner is read in a session of its own, and both run to their verdict.
read-back:
	@status=0; \
	READBACK_CORNER=$(SLOW_CORNER) READBACK_CELL_LIB=$(word 1,$(SLOW_LIBS)) \
	    READBACK_REPORT=$(VIEWS)/read_back_slow.rpt $(READ_BACK) || status=1; \
	READBACK_CORNER=$(FAST_CORNER) READBACK_CELL_LIB=$(word 1,$(FAST_LIBS)) \
	    READBACK_REPORT=$(VIEWS)/read_back_fast.rpt $(READ_BACK) || status=1; \
	exit $$status

# comp_data[0] moved to the east edge and ycc_valid made 1 ns later must
# fail, and nothing else. The moved pin also lies under an obstruction.
read-back-fault:
	@if READBACK_FAULT=1 READBACK_CORNER=$(SLOW_CORNER) READBACK_CELL_LIB=$(word 1,$(SLOW_LIBS)) \
	    READBACK_REPORT=$(VIEWS)/read_back_fault.rpt $(READ_BACK); then \
	    echo "read-back-fault: the planted faults passed"; exit 1; \
	fi
	@report=$(VIEWS)/read_back_fault.rpt; \
	if grep -q '^FAIL .* comp_data\[0\] on the east side' $$report && \
	   grep -q '^FAIL .* ycc_valid setup' $$report && \
	   ! grep '^FAIL' $$report | grep -v -e 'comp_data\[0\]' -e 'under an obstruction' -e ' ycc_valid ' -e 'port slacks'; then \
	    echo "read-back-fault: both planted faults were caught"; \
	else \
	    echo "read-back-fault: the failure was not the planted one"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Views against the reference release
# ------------------------------------------------------------------------------

.PHONY: views-compare views-compare-fault

VIEWS_REFERENCE = views/release-1.1
VIEWS_FAULT     = build/views_fault

views-compare:
	python3 scripts/views_compare.py $(VIEWS_REFERENCE) $(VIEWS)

# comp_data[0] one Metal3 track higher, irq renamed to irq_n and the slow
# corner's setup arc of comp_frame_start removed must fail, and nothing else.
views-compare-fault:
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)
	gzip -dc $(VIEWS_REFERENCE)/sandspit_yc.lef.gz | \
	    sed -e 's/^        RECT  0 948.68 0.72 948.88 ;$$/        RECT  0 949.10 0.72 949.30 ;/' \
	        -e 's/^  PIN irq$$/  PIN irq_n/' -e 's/^  END irq$$/  END irq_n/' > $(VIEWS_FAULT)/sandspit_yc.lef
	gzip -dc $(VIEWS_REFERENCE)/sandspit_yc_slow_1p08V_125C.lib.gz | \
	    perl -0pe 's/(pin\("comp_frame_start"\) \{.*?)\n      timing\(\) \{\n        related_pin : "clk";\n        timing_type : setup_rising;.*?\n      \}/$$1/s' \
	    > $(VIEWS_FAULT)/sandspit_yc_slow_1p08V_125C.lib
	cp $(VIEWS_REFERENCE)/sandspit_yc_fast_1p32V_m40C.lib.gz $(VIEWS_FAULT)/
	@log=$(VIEWS_FAULT)/compare.log; \
	if python3 scripts/views_compare.py $(VIEWS_REFERENCE) $(VIEWS_FAULT) > $$log; then \
	    cat $$log; echo "views-compare-fault: the planted faults passed"; exit 1; \
	fi; \
	grep -e '^FAIL' -e '^views_compare' $$log; \
	if grep -q '^FAIL  LEF  pin comp_data\[0\] shapes ' $$log && \
	   grep -q '^FAIL  LEF  pin irq is missing$$' $$log && grep -q '^FAIL  LEF  pin irq_n is new$$' $$log && \
	   grep -q '^FAIL  slow_1p08V_125C  arc comp_frame_start setup_rising from clk is missing$$' $$log && \
	   test "$$(grep -c '^FAIL' $$log)" -eq 4; then \
	    echo "views-compare-fault: all three planted faults were caught"; \
	else \
	    echo "views-compare-fault: the failure was not the planted one"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Own checks on the routed design
# ------------------------------------------------------------------------------

.PHONY: check-clocks check-clocks-fault gated-share gated-share-fault power-idle \
        clock-power clock-power-estimate clock-enables \
        power-ratio power-ratio-fault signoff

FINAL_ODB  = $(ECO_RESULTS)/6_final.odb
FINAL_SPEF = $(ECO_RESULTS)/6_final.spef

CLOCK_RUN = CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_MAX_INSERTION=2.70 \
            CLOCK_MAX_MISMATCH=0.10 CLOCK_MAX_SPREAD=1.00 \
            $(ORFS) run RUN_SCRIPT=scripts/check_clocks.tcl

# Each corner is read in a session of its own, and both run to their verdict.
check-clocks:
	mkdir -p build/own/clocks
	@status=0; \
	$(CLOCK_RUN) RUN_LOG_NAME_STEM=check_clocks_slow CORNERS=slow \
	    CLOCK_REPORT=$(abspath build/own/clocks/slow.rpt) || status=1; \
	$(CLOCK_RUN) RUN_LOG_NAME_STEM=check_clocks_fast CORNERS=fast \
	    CLOCK_REPORT=$(abspath build/own/clocks/fast.rpt) || status=1; \
	exit $$status

# One SRAM clocked from the latest register net must fail.
check-clocks-fault:
	mkdir -p build/own/clocks
	@if $(CLOCK_RUN) RUN_LOG_NAME_STEM=check_clocks_fault CORNERS=slow CLOCK_FAULT=1 \
	    CLOCK_REPORT=$(abspath build/own/clocks/fault.rpt); then \
	    echo "check-clocks-fault: the planted fault passed"; exit 1; \
	fi
	@if grep -q '^FAIL  slow .*u_sram.u_mem clock' build/own/clocks/fault.rpt; then \
	    echo "check-clocks-fault: the planted fault was caught"; \
	else \
	    echo "check-clocks-fault: the failure was not the planted one"; exit 1; \
	fi

# The share is counted from the workload's activity in the sign-off power
# run, with the structural count beside it.
GATED_ACTIVITY ?= build/signoff/full/activity/activity.tcl
GATED_RUN = GATED_ODB=$(FINAL_ODB) GATED_MIN_PCT=90 GATED_ACTIVITY=$(GATED_ACTIVITY) \
            openroad -no_init -no_splash -exit scripts/gated_share.tcl

gated-share:
	mkdir -p build/own/gated
	GATED_REPORT=build/own/gated/share.rpt $(GATED_RUN)

# Every clock gate bypassed, and every flop clocked in every cycle, must fail.
gated-share-fault:
	mkdir -p build/own/gated
	@if GATED_FAULT=1 GATED_REPORT=build/own/gated/fault.rpt $(GATED_RUN); then \
	    echo "gated-share-fault: the planted fault passed"; exit 1; \
	else \
	    echo "gated-share-fault: the planted fault was caught"; \
	fi

# Workload clock power by tree segment, on the sign-off's own layout,
# typical extraction and activity
POWER_DIR       = build/signoff/full
CLOCK_POWER_RUN = $(ORFS) run RUN_SCRIPT=scripts/clock_power.tcl CORNERS=typ

clock-power:
	mkdir -p build/own/power
	$(CLOCK_POWER_RUN) RUN_LOG_NAME_STEM=clock_power \
	    POWER_ODB=$(abspath $(POWER_DIR)/layout/final.odb) \
	    POWER_SPEF=$(abspath $(POWER_DIR)/parasitics/typ_1p20V_25C.spef) \
	    POWER_ACTIVITY=$(abspath $(POWER_DIR)/activity/activity.tcl) \
	    POWER_REPORT=$(abspath build/own/power/clock.rpt)

# The same after the tree, with wires from placement and the clock gates'
# enables of run full-8's workload
CLOCK_ENABLES = runs/full8_enables.tsv

clock-power-estimate: cts
	mkdir -p build/own/power
	$(CLOCK_POWER_RUN) RUN_LOG_NAME_STEM=clock_power_cts POWER_ODB=$(abspath $(RESULTS)/4_cts.odb) \
	    POWER_SPEF= POWER_ACTIVITY=$(abspath $(CLOCK_ENABLES)) POWER_REPORT=$(abspath build/own/power/cts.rpt)

clock-enables:
	python3 scripts/clock_enables.py $(POWER_DIR)/activity/activity.tcl $(CLOCK_ENABLES)

# Power of the idle run of the bench, on the final netlist with its
# parasitics, by the same sign-off check that gives the workload's power
POWER_WORKLOAD = build/signoff/full/report.json
POWER_IDLE     = build/signoff/idle/report.json

power-idle:
	signoff run signoff/sandspit_yc.toml --only power -D power_run=case=idle --out build/signoff/idle

power-ratio:
	python3 scripts/power_ratio.py $(POWER_WORKLOAD) $(POWER_IDLE) 15

# The workload's own report given as the idle one must fail.
power-ratio-fault:
	@if python3 scripts/power_ratio.py $(POWER_WORKLOAD) $(POWER_WORKLOAD) 15; then \
	    echo "power-ratio-fault: the planted fault passed"; exit 1; \
	else \
	    echo "power-ratio-fault: the planted fault was caught"; \
	fi

# ------------------------------------------------------------------------------
# Fill bound
# ------------------------------------------------------------------------------

.PHONY: fill-bound fill-bound-fault

# The extraction skips fill objects, so the GDS fill is drawn into a copy of
# any routed database as one grounded net, which loads the routes more than
# floating fill does. Both databases are then timed by signoff.
BOUND_ODB       ?= $(FINAL_ODB)
BOUND_GDS       ?= $(dir $(BOUND_ODB))6_final.gds
BOUND_FAULT_GDS ?= $(dir $(BOUND_ODB))6_1_merged.gds
BOUND_DIR       ?= build/own/fill_bound
BOUND_JOBS      ?= 4
BOUND_NETS      ?=
BOUND_REFERENCE ?=

BOUND_RUN = BOUND_ODB=$(BOUND_ODB) BOUND_JOBS=$(BOUND_JOBS) BOUND_NETS="$(BOUND_NETS)" \
            BOUND_REFERENCE=$(BOUND_REFERENCE) scripts/fill_bound.sh

fill-bound:
	BOUND_GDS=$(BOUND_GDS) BOUND_DIR=$(BOUND_DIR) $(BOUND_RUN)

# The unfilled stream beside the GDS must stop at the shape count. Fill
# written as the kit's fill objects must fail on capacitance alone, with the
# run without fill of fill-bound kept.
fill-bound-fault:
	@mkdir -p $(BOUND_DIR)
	@if BOUND_GDS=$(BOUND_FAULT_GDS) BOUND_DIR=$(BOUND_DIR)/fault_gds $(BOUND_RUN) > $(BOUND_DIR)/fault_gds.log 2>&1; then \
	    echo "fill-bound-fault: the GDS without fill passed"; exit 1; \
	fi
	@report=$(BOUND_DIR)/fault_gds/fill_bound.rpt; \
	if grep -qx 'FAIL  fill shapes: none on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1' $$report && \
	   test "$$(grep -c '^FAIL' $$report)" -eq 1; then \
	    echo "fill-bound-fault: the GDS without fill was caught"; \
	else \
	    echo "fill-bound-fault: the GDS without fill failed otherwise"; exit 1; \
	fi
	@if BOUND_GDS=$(BOUND_GDS) BOUND_DIR=$(BOUND_DIR)/fault_objects BOUND_OPEN_DIR=$(BOUND_DIR) \
	    $(BOUND_RUN) --objects > $(BOUND_DIR)/fault_objects.log 2>&1; then \
	    echo "fill-bound-fault: the fill objects passed"; exit 1; \
	fi
	@report=$(BOUND_DIR)/fault_objects/fill_bound.rpt; \
	if grep -q '^FAIL  capacitance: the total at ' $$report && \
	   ! grep '^FAIL' $$report | grep -v '^FAIL  capacitance: '; then \
	    echo "fill-bound-fault: the fill objects were caught"; \
	else \
	    echo "fill-bound-fault: the fill objects failed otherwise"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Antennas across the SRAM edges
# ------------------------------------------------------------------------------

.PHONY: antenna-strict antenna-strict-fault

# The kit's antenna deck with a diffusion counted only from the metal that
# joins it, on the ECO's filled GDS. It stands in for what the sign-off's
# antenna check cannot see inside the SRAMs; on the full GDS it takes over
# half an hour.
ANTENNA_GDS     ?= $(ECO_RESULTS)/6_final.gds
ANTENNA_DIR     ?= build/own/antenna
ANTENNA_THREADS ?= $(NUM_CORES)

antenna-strict:
	ANTENNA_THREADS=$(ANTENNA_THREADS) scripts/antenna_strict.sh $(ANTENNA_GDS) sandspit_yc $(ANTENNA_DIR)/full

# A gate with 600 times its area of Metal1 and a driver joined only by Metal2
# must fail, and nothing else; at 210 it stands, and with the driver joined
# by Metal1 it passes.
antenna-strict-fault:
	@python3 scripts/antenna_cases.py $(ANTENNA_DIR)/cases
	@if ANTENNA_THREADS=2 scripts/antenna_strict.sh $(ANTENNA_DIR)/cases/far.gds antenna_case $(ANTENNA_DIR)/far \
	    > $(ANTENNA_DIR)/far.log 2>&1; then \
	    echo "antenna-strict-fault: the far driver passed"; exit 1; \
	fi
	@report=$(ANTENNA_DIR)/far/antenna.rpt; \
	if grep -qx 'FAIL   Ant.b gate at (1.000, 0.500) um: 600.0 cumulative to Metal1, limit 200' $$report && \
	   test "$$(grep -c '^FAIL' $$report)" -eq 1; then \
	    echo "antenna-strict-fault: the far driver was caught"; \
	else \
	    echo "antenna-strict-fault: the far driver failed otherwise"; exit 1; \
	fi
	@ANTENNA_THREADS=2 scripts/antenna_strict.sh $(ANTENNA_DIR)/cases/edge.gds antenna_case $(ANTENNA_DIR)/edge \
	    > $(ANTENNA_DIR)/edge.log 2>&1 || { echo "antenna-strict-fault: the ratio of 210 failed"; exit 1; }
	@grep -qx 'STANDS Ant.b gate at (1.000, 0.500) um: 210.0 cumulative to Metal1, limit 200' $(ANTENNA_DIR)/edge/antenna.rpt || \
	    { echo "antenna-strict-fault: the ratio of 210 was not listed"; exit 1; }
	@ANTENNA_THREADS=2 scripts/antenna_strict.sh $(ANTENNA_DIR)/cases/near.gds antenna_case $(ANTENNA_DIR)/near \
	    > $(ANTENNA_DIR)/near.log 2>&1 || { echo "antenna-strict-fault: the near driver failed"; exit 1; }
	@echo "antenna-strict-fault: the ratio of 210 stands and the near driver passes"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every check runs to its verdict, and scripts/own_verdict.sh then fails on
# any miss that signoff/pending does not list. The checks that read nothing
# of the sign-off run go beside it, which saves their half hour; gated-share
# and power-ratio read its activity and power report, so they follow it.
OWN_BESIDE = reset-xcheck reset-xcheck-fault bench-extra bench-extra-fault scan-shift scan-shift-fault \
             check-floorplan check-floorplan-fault check-clocks check-clocks-fault \
             power-idle views read-back read-back-fault views-compare views-compare-fault \
             fill-bound fill-bound-fault antenna-strict antenna-strict-fault
OWN_AFTER  = gated-share gated-share-fault power-ratio power-ratio-fault
OWN_CHECKS = $(OWN_BESIDE) $(OWN_AFTER)

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# figures.
SIGNOFF_ARGS ?=

OWN_RUN = if $(MAKE) --no-print-directory $$check SCAN_ODB=$(FINAL_ODB) CHECK_ODB=$(FINAL_ODB) \
              > build/own/$$check.log 2>&1; then echo "$$check pass"; else echo "$$check fail"; fi

signoff: eco
	mkdir -p build/own
	@{ signoff run signoff/sandspit_yc.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/full \
	       > build/own/signoff.log 2>&1; echo $$? > build/own/signoff.status; } & \
	for check in $(OWN_BESIDE); do $(OWN_RUN); done > build/own/verdicts.txt; \
	wait; tail -n 60 build/own/signoff.log
	@for check in $(OWN_AFTER); do $(OWN_RUN); done >> build/own/verdicts.txt
	scripts/own_verdict.sh build/own/signoff.status build/own/verdicts.txt signoff/pending
