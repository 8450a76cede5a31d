# ECO 2 (release 2.2): ID writes without an error, REVISION 0x22

ECO2_DIR    ?= build/eco2
ECO2_PATCH  := eco/eco2.patch
ECO2_SRC    := $(ECO2_DIR)/src
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_STAMPS := $(ECO2_DIR)/stamps

.PHONY: eco2-sources eco2-four-state eco2-cross

# Patched copy of the sources, its testbench file list and the design
# description for the ECO's sign-off bench. rtl/, tb/ and model/ stay those
# of release 2.1.
$(ECO2_STAMPS)/sources: $(ECO2_PATCH) design.json tb/rmd_tb.f $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv model/*.py) FORCE
	$(content_stamp)

eco2-sources: $(ECO2_DESIGN)
$(ECO2_DESIGN): $(ECO2_STAMPS)/sources eco/eco2_design.py
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	patch -s -p1 -d $(ECO2_SRC) < $(ECO2_PATCH)
	$(PYTHON) eco/eco2_design.py --source $(ECO2_SRC) --out $@ --tb-list $(ECO2_SRC)/rmd_tb.f

eco2-four-state: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory four-state BUILD_DIR=$(ECO2_DIR) FOUR_STATE_FILES=$(ECO2_SRC)/rmd_tb.f

# Each bench on its own RTL and on the other's, in the runs that read or
# write ID. The crossed runs must fail on ID, so that one bench cannot pass
# both releases.
ECO2_CROSS_RUNS := apb reset_apb sof_clear_all
eco2-cross: FOUR_STATE_FILES = {files}
eco2-cross: $(ECO2_DESIGN)
	$(PYTHON) eco/eco2_cross.py --release . --eco $(ECO2_SRC) --files tb/rmd_tb.f --four-state '$(FOUR_STATE_CMD)' \
	  --work $(ECO2_DIR)/cross $(ECO2_CROSS_RUNS)

# Layout of the ECO on release 2.1's routed database, in metal alone

ECO2_SYNTH   := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH)/rmd_top.v
ECO2_BASE    := $(WORK)/results/asap7/rmd/base
ECO2_RESULTS := $(WORK)/results/asap7/rmd/eco2
ECO2_NETS    := $(ECO2_DIR)/nets.tcl
# REVISION of the patched RTL, which the script wires into the tie cells
ECO2_REVISION := 0x22

ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

.PHONY: eco2-synth eco2-layout eco2-final

# Synthesis of the patched RTL, with the script and constraints of release
# 2.1: the reference of the ECO's equivalence check
$(ECO2_STAMPS)/synth: $(ECO2_DESIGN) tools/synth.tcl constraints/flow.sdc constraints/common.sdc FORCE
	@mkdir -p $(dir $@)
	@cat $(ECO2_RTL_FILES) $(filter-out FORCE $(ECO2_DESIGN),$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco2-synth: $(ECO2_NETLIST)
$(ECO2_NETLIST): $(ECO2_STAMPS)/synth
	@mkdir -p $(ECO2_SYNTH)
	env RTL_FILES="$(ECO2_RTL_FILES)" SDC_FILE=constraints/flow.sdc LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
	  MACRO_LIBS="$(SRAM_LIBS)" OUT_DIR=$(ECO2_SYNTH) THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_CMD) > $(ECO2_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO2_SYNTH)/synth.log; exit 1)

# Nets of release 2.1's layout that the new factor of pslverr reads
$(ECO2_NETS): $(ECO2_BASE)/6_final.odb eco/eco2_nets.py
	@mkdir -p $(ECO2_DIR)
	$(PYTHON) eco/eco2_nets.py $(ECO2_BASE)/6_final.v $(ECO2_BASE)/6_final.def --liberty $(SCAN_LIBS) -o $@

# The change on the routed database, then the flow's final report and GDS
# for the ECO's variant, and the nets whose wires changed
$(ECO2_STAMPS)/layout: $(ECO2_NETS) $(ECO2_BASE)/6_final.odb eco/eco2_layout.tcl tools/tools.mk FORCE
	@mkdir -p $(dir $@)
	@{ cat $(filter-out FORCE,$^); echo "ECO2_REVISION=$(ECO2_REVISION)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco2-layout: $(ECO2_RESULTS)/5_route.odb
$(ECO2_RESULTS)/5_route.odb: $(ECO2_STAMPS)/layout
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO2_BASE)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ROUTE_ORFS) FLOW_VARIANT=eco2 ECO2_NETS=$(abspath $(ECO2_NETS)) ECO2_REVISION=$(ECO2_REVISION) \
	  run RUN_SCRIPT=eco/eco2_layout.tcl RUN_LOG_NAME_STEM=5_eco2

eco2-final: $(ECO2_RESULTS)/6_final.odb
$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/5_route.odb
	$(ROUTE_ORFS) FLOW_VARIANT=eco2 do-finish
	$(ROUTE_ORFS) FLOW_VARIANT=eco2 do-gds
	$(PYTHON) eco/eco2_rerouted.py $(ECO2_BASE)/6_final.def $(ECO2_RESULTS)/6_final.def \
	  --touched $(ECO2_RESULTS)/eco2_touched.txt -o $(ECO2_DIR)/rerouted.txt

# Sign-off of the ECO and the project's own checks on its layout, each run
# even if one before failed
ECO2_SIGNOFF_CONFIG := signoff/rmd-1100-eco2.toml
ECO2_SIGNOFF_OUT    := build/signoff/rmd-1100-eco2
ECO2_SPEF           := $(abspath $(ECO2_SIGNOFF_OUT))/parasitics/SS.spef
ECO2_ORFS            = $(ROUTE_ORFS) FLOW_VARIANT=eco2
ECO2_OWN_CHECKS     := eco2-scan-sim eco2-slvt-share eco2-four-state eco2-utilization eco2-clocks \
	eco2-ranker-exceptions eco2-ranker-loop eco2-scan-enable eco2-spares

.PHONY: eco2-signoff eco2-own-checks $(ECO2_OWN_CHECKS)
eco2-signoff: $(ECO2_RESULTS)/6_final.odb $(ECO2_NETLIST) $(ECO2_DESIGN)
	@status=0; \
	signoff run $(ECO2_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	exit $$status

eco2-own-checks:
	@status=0; \
	for check in $(ECO2_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED on the ECO layout"; status=1; }; \
	done; \
	exit $$status

eco2-scan-sim:
	$(PYTHON) scripts/scan_shift.py $(ECO2_RESULTS)/6_final.v --work $(ECO2_DIR)/scan_sim --simulator "$(SCAN_SIM_CMD)" \
	  --liberty $(SCAN_LIBS) --sources rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_64x256.sv
eco2-slvt-share:
	$(PYTHON) scripts/slvt_share.py $(ECO2_RESULTS)/6_final.def
eco2-utilization:
	$(ORFS) 2_floorplan.odb.def
	$(ECO2_ORFS) FLOORPLAN_DEF=$(ECO2_BASE)/2_floorplan.odb.def FINAL_DEF=$(ECO2_RESULTS)/6_final.def \
	  run RUN_SCRIPT=scripts/check_utilization.tcl RUN_LOG_NAME_STEM=check_utilization
eco2-clocks:
	$(ECO2_ORFS) run RUN_SCRIPT=scripts/check_clocks.tcl RUN_LOG_NAME_STEM=check_clocks
eco2-ranker-exceptions:
	@status=0; for mode in func shift; do \
	  $(ECO2_ORFS) EXCEPTION_SDC=constraints/$$mode.sdc run RUN_SCRIPT=scripts/check_exceptions.tcl \
	    RUN_LOG_NAME_STEM=check_exceptions_$$mode || status=1; \
	done; exit $$status
eco2-ranker-loop:
	$(ECO2_ORFS) SIGNOFF_SPEF=$(ECO2_SPEF) RANKER_LOOP="$(RANKER_LOOP)" run RUN_SCRIPT=scripts/ranker_loop.tcl RUN_LOG_NAME_STEM=ranker_loop
eco2-scan-enable:
	$(ECO2_ORFS) SIGNOFF_SPEF=$(ECO2_SPEF) run RUN_SCRIPT=scripts/scan_enable_paths.tcl RUN_LOG_NAME_STEM=scan_enable_paths

# Hand-off views of the ECO layout and their read-back, with the ECO's
# sign-off parasitics, and a picture of it
ECO2_VIEW_ARGS = RESULTS=$(ECO2_RESULTS) FLOW_VARIANT=eco2 SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
	VIEWS_DIR=$(ECO2_DIR)/views VIEWS_CHECK_DIR=$(ECO2_DIR)/views_check -o $(abspath $(ECO2_RESULTS))/6_final.odb \
	-o $(ECO2_RESULTS)/6_final.odb

.PHONY: eco2-views eco2-views-check eco2-picture
eco2-views: $(ECO2_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory views $(ECO2_VIEW_ARGS)
eco2-views-check:
	$(MAKE) --no-print-directory views-check $(ECO2_VIEW_ARGS)
eco2-picture: $(ECO2_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory picture RESULTS=$(ECO2_RESULTS) REPORTS=$(WORK)/reports/asap7/rmd/eco2 FLOW_VARIANT=eco2 \
	  -o $(ECO2_RESULTS)/6_final.odb
eco2-spares:
	$(ECO2_ORFS) SPARES_STAGE=6_final run RUN_SCRIPT=scripts/check_spares.tcl RUN_LOG_NAME_STEM=check_spares_6_final
