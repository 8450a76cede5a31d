# ECO 1 (release 1.1): STATUS.SOF_ERROR write-1-to-clear, as a patch on the
# release 1.0 sources and a scripted change of the release 1.0 layout.
# Included by the Makefile. The sources in rtl/, tb/ and model/ stay those of
# release 1.0; the patch is applied to a copy in the ECO's build folder.

ECO_DIR     ?= build/eco1
ECO_PATCH   := eco/eco1.patch
ECO_SRC     := $(ECO_DIR)/src
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/rmd_top.v
ECO_STAMPS  := $(ECO_DIR)/stamps

.PHONY: eco-sources eco-synth

# Patched copy of the sources, its file list for the testbench and the
# design description that the ECO's sign-off configuration reads
$(ECO_STAMPS)/sources: $(ECO_PATCH) design.json tb/rmd_tb.f $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv model/*.py) FORCE
	$(content_stamp)

eco-sources: $(ECO_DESIGN)
$(ECO_DESIGN): $(ECO_STAMPS)/sources eco/eco1_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	$(PYTHON) eco/eco1_design.py --source $(ECO_SRC) --out $@ --tb-list $(ECO_SRC)/rmd_tb.f

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Synthesis of the patched RTL, with the script and constraints of release 1.0
$(ECO_STAMPS)/synth: $(ECO_DESIGN) tools/synth.tcl constraints/flow.sdc constraints/common.sdc FORCE
	@mkdir -p $(dir $@)
	@cat $(ECO_RTL_FILES) $(filter-out FORCE $(ECO_DESIGN),$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_SYNTH)
	env RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=constraints/flow.sdc LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
	  MACRO_LIBS="$(SRAM_LIBS)" OUT_DIR=$(ECO_SYNTH) THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_CMD) > $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)

# The next-state logic of the new and changed registers, for the layout ECO
ECO_BASE    := $(WORK)/results/asap7/rmd/base
ECO_RESULTS := $(WORK)/results/asap7/rmd/eco1
ECO_CONES   := $(ECO_DIR)/cones.tcl
ECO_CHANGED := u_tile_ingest/sof_error$$_DFFE_PP_ u_apb_regs/pslverr$$_SDFF_PP0_

$(ECO_CONES): $(ECO_NETLIST) $(ECO_BASE)/6_final.odb eco/eco1_cones.py
	$(ROUTE_ORFS) 6_final.odb.v
	$(PYTHON) eco/eco1_cones.py $(ECO_NETLIST) $(ECO_BASE)/6_final.odb.v --changed $(foreach r,$(ECO_CHANGED),'$(r)') -o $@

# The layout ECO on the release 1.0 database, then the flow's final report
# and GDS for the ECO's variant. ECO1_SCAN chooses how the new flops join
# the scan chains (repeat or stitch, eco1_layout.tcl; runs/016 compares
# both), and a change of it redoes the stage.
ECO1_SCAN ?= repeat
$(ECO_STAMPS)/layout: $(ECO_CONES) $(ECO_BASE)/6_final.odb eco/eco1_layout.tcl FORCE
	@mkdir -p $(dir $@)
	@{ cat $(filter-out FORCE,$^); echo "ECO1_SCAN=$(ECO1_SCAN)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco-layout eco-final
eco-layout: $(ECO_RESULTS)/5_route.odb
$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/layout
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ROUTE_ORFS) FLOW_VARIANT=eco1 ECO_CONES=$(abspath $(ECO_CONES)) ECO1_SCAN=$(ECO1_SCAN) run RUN_SCRIPT=eco/eco1_layout.tcl RUN_LOG_NAME_STEM=5_eco1

eco-final: $(ECO_RESULTS)/6_final.odb
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(ROUTE_ORFS) FLOW_VARIANT=eco1 do-finish
	$(ROUTE_ORFS) FLOW_VARIANT=eco1 do-gds
	$(PYTHON) eco/eco1_rerouted.py $(ECO_BASE)/6_final.def $(ECO_RESULTS)/6_final.def --list $(ECO_DIR)/rerouted.txt

# Sign-off of the ECO and the project's own checks on its layout, each run
# even if one before failed
ECO_SIGNOFF_CONFIG := signoff/rmd_eco1.toml
ECO_SIGNOFF_OUT    := build/signoff/rmd-eco1
ECO_SPEF           := $(abspath $(ECO_SIGNOFF_OUT))/parasitics/SS.spef
ECO_ORFS            = $(ROUTE_ORFS) FLOW_VARIANT=eco1
ECO_OWN_CHECKS     := eco-scan-sim eco-slvt-share eco-four-state eco-utilization eco-clocks \
	eco-ranker-exceptions eco-ranker-loop eco-scan-enable

.PHONY: eco-signoff eco-own-checks $(ECO_OWN_CHECKS)
eco-signoff: $(ECO_RESULTS)/6_final.odb
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

eco-own-checks:
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED on the ECO layout"; status=1; }; \
	done; \
	exit $$status

eco-scan-sim:
	$(PYTHON) scripts/scan_shift.py $(ECO_RESULTS)/6_final.v --work $(ECO_DIR)/scan_sim --simulator "$(SCAN_SIM_CMD)" \
	  --liberty $(SCAN_LIBS) --sources rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_64x256.sv
eco-slvt-share:
	$(PYTHON) scripts/slvt_share.py $(ECO_RESULTS)/6_final.def
eco-four-state: $(ECO_DESIGN)
	$(MAKE) --no-print-directory four-state BUILD_DIR=$(ECO_DIR) FOUR_STATE_FILES=$(ECO_SRC)/rmd_tb.f
eco-utilization:
	$(ORFS) 2_floorplan.odb.def
	$(ECO_ORFS) FLOORPLAN_DEF=$(ECO_BASE)/2_floorplan.odb.def FINAL_DEF=$(ECO_RESULTS)/6_final.def \
	  run RUN_SCRIPT=scripts/check_utilization.tcl RUN_LOG_NAME_STEM=check_utilization
eco-clocks:
	$(ECO_ORFS) run RUN_SCRIPT=scripts/check_clocks.tcl RUN_LOG_NAME_STEM=check_clocks
eco-ranker-exceptions:
	@status=0; for mode in func shift; do \
	  $(ECO_ORFS) EXCEPTION_SDC=constraints/$$mode.sdc run RUN_SCRIPT=scripts/check_exceptions.tcl \
	    RUN_LOG_NAME_STEM=check_exceptions_$$mode || status=1; \
	done; exit $$status
eco-ranker-loop:
	$(ECO_ORFS) SIGNOFF_SPEF=$(ECO_SPEF) RANKER_LOOP="$(RANKER_LOOP)" run RUN_SCRIPT=scripts/ranker_loop.tcl RUN_LOG_NAME_STEM=ranker_loop
eco-scan-enable:
	$(ECO_ORFS) SIGNOFF_SPEF=$(ECO_SPEF) run RUN_SCRIPT=scripts/scan_enable_paths.tcl RUN_LOG_NAME_STEM=scan_enable_paths

# Every check that a layout change can move, on a trial ECO layout, before a
# record run is started: sign-off's checks in three runs side by side, each
# with its own output folder, then the own checks on the ECO layout with the
# trial's parasitics. Each run's verdict and failing items are printed; the
# target fails if any run or own check fails.
ECO_TRIAL_OUT    ?= build/signoff/eco1-trial
ECO_TRIAL_JOBS   ?= 4
ECO_TRIAL_GROUPS := electrical,slack,clocks equiv,rtl,structure frozen,placement,routing,antenna,bench,goals
.PHONY: eco-trial-check
eco-trial-check: $(ECO_RESULTS)/6_final.odb
	@status=0; pids=; \
	for only in $(ECO_TRIAL_GROUPS); do \
	  out=$(ECO_TRIAL_OUT)/$$(echo $$only | cut -d, -f1); rm -rf $$out; mkdir -p $(ECO_TRIAL_OUT); \
	  signoff run $(ECO_SIGNOFF_CONFIG) --only $$only -j $(ECO_TRIAL_JOBS) --out $$out > $$out.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for only in $(ECO_TRIAL_GROUPS); do \
	  log=$(ECO_TRIAL_OUT)/$$(echo $$only | cut -d, -f1).log; echo "== --only $$only ($$log)"; \
	  grep -E '(FAIL|OPEN|ERROR|PARTIAL|PASS)' $$log | tail -n 15; \
	  grep -q 'SIGNOFF PARTIAL' $$log || status=1; \
	  ! grep -qE '^ *(FAIL|ERROR)' $$log || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-own-checks ECO_SIGNOFF_OUT=$(ECO_TRIAL_OUT)/electrical || status=1; \
	echo "eco-trial-check: $$([ $$status = 0 ] && echo passed || echo FAILED)"; exit $$status

# Hand-off views of the ECO layout and their read-back, with the ECO's
# sign-off parasitics (make views and make views-check on the ECO's variant)
ECO_VIEW_ARGS = RESULTS=$(ECO_RESULTS) FLOW_VARIANT=eco1 SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	VIEWS_DIR=$(ECO_DIR)/views VIEWS_CHECK_DIR=$(ECO_DIR)/views_check -o $(abspath $(ECO_RESULTS))/6_final.odb \
	-o $(ECO_RESULTS)/6_final.odb

.PHONY: eco-views eco-views-check
eco-views: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory views $(ECO_VIEW_ARGS)
eco-views-check:
	$(MAKE) --no-print-directory views-check $(ECO_VIEW_ARGS)

# Picture of the ECO layout for the run record: cells, macros and the wires
# of the ECO's scan links and clock nets only, each added cell ringed and
# each new scan link drawn (eco1_marks.py)
ECO_PICTURE_ARGS = PICTURE_DEF=$(abspath $(ECO_RESULTS))/6_final.def PICTURE_KEEP=$(abspath $(ECO_DIR))/picture_nets.txt \
	PICTURE_PNG=$(abspath $(ECO_DIR))/6_final_eco1.png
.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/6_final.odb
	$(PYTHON) eco/eco1_marks.py $(ECO_BASE)/6_final.def $(ECO_RESULTS)/6_final.def --keep $(ECO_DIR)/picture_nets.txt
	QT_QPA_PLATFORM=offscreen $(ECO_PICTURE_ARGS) \
	  $(ECO_ORFS) run RUN_SCRIPT=eco/eco1_picture.tcl OPENROAD_EXE=$$(command -v openroad) RUN_LOG_NAME_STEM=picture_eco1
	$(PYTHON) eco/eco1_marks.py $(ECO_BASE)/6_final.def $(ECO_RESULTS)/6_final.def $(ECO_DIR)/6_final_eco1.png -o $(ECO_DIR)/6_final_eco1_marked.png

# Worst paths through the ECO's cells in both modes at SS and FF, with the
# ECO's sign-off parasitics
FAST_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*))
.PHONY: eco-paths
eco-paths:
	@for mode in func shift; do \
	  $(ECO_ORFS) MODE=$$mode CORNER_NAME=SS ECO_LIBS="$(SCAN_LIBS) $(SRAM_LIBS)" SIGNOFF_SPEF=$(ECO_SPEF) \
	    run RUN_SCRIPT=eco/eco1_paths.tcl RUN_LOG_NAME_STEM=eco1_paths_$${mode}_ss | grep -E '^(func|shift|ECO)' || exit 1; \
	  $(ECO_ORFS) MODE=$$mode CORNER_NAME=FF ECO_LIBS="$(FAST_LIBS) $(SRAM_LIBS)" SIGNOFF_SPEF=$(abspath $(ECO_SIGNOFF_OUT))/parasitics/FF.spef \
	    run RUN_SCRIPT=eco/eco1_paths.tcl RUN_LOG_NAME_STEM=eco1_paths_$${mode}_ff | grep -E '^(func|shift|ECO)' || exit 1; \
	done

# Broken copies of the patched sources (eco/broken), each applied to a fresh
# copy and run against its named run in the four-state simulator and in
# Verilator with the options of the sign-off bench. Every copy must fail in
# both, and the unbroken sources must pass in both. The bench is built with
# CLEAR_PROBE, which checks the clear's flops inside config_sync, since the
# sign-off bench cannot see their resets at the ports.
ECO_BROKEN_DIR := $(ECO_DIR)/broken
ECO_VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DCLEAR_PROBE --cc --main --exe --prefix Vbench \
	--top-module rmd_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000

.PHONY: eco-broken
eco-broken: FOUR_STATE_FILES = {files}
eco-broken: $(ECO_DESIGN)
	$(PYTHON) eco/eco1_broken.py --source $(ECO_SRC) --work $(ECO_BROKEN_DIR) --four-state '$(CLEAR_PROBE_SIM_CMD)' \
	  --verilator-flags '$(ECO_VERILATOR_FLAGS)' --require '^clear path checked' $(sort $(wildcard eco/broken/*.patch))

# The scan nets that the ECO drew or changed: slew and capacitance at SS and
# FF, shift hold at their scan inputs and func setup at their drivers, with
# the ECO's sign-off parasitics (eco1_scan_links.tcl)
.PHONY: eco-scan-links
eco-scan-links:
	@for run in "shift SS $(SCAN_LIBS) $(SRAM_LIBS)|$(ECO_SPEF)" "shift FF $(FAST_LIBS) $(SRAM_LIBS)|$(abspath $(ECO_SIGNOFF_OUT))/parasitics/FF.spef" \
	    "func SS $(SCAN_LIBS) $(SRAM_LIBS)|$(ECO_SPEF)" "func FF $(FAST_LIBS) $(SRAM_LIBS)|$(abspath $(ECO_SIGNOFF_OUT))/parasitics/FF.spef"; do \
	  set -- $${run%%|*}; mode=$$1; corner=$$2; shift 2; \
	  $(ECO_ORFS) MODE=$$mode CORNER_NAME=$$corner ECO_LIBS="$$*" SIGNOFF_SPEF=$${run##*|} ECO_CHANGED=$(abspath $(ECO_DIR))/rerouted.txt \
	    run RUN_SCRIPT=eco/eco1_scan_links.tcl RUN_LOG_NAME_STEM=eco1_scan_links_$${mode}_$$corner | grep -E '^scan (net|links)' || exit 1; \
	done
