# rmd_top: synthesis and layout
#
# A stage runs again only when the content of its inputs has changed. The
# tools that run each step are named in tools/.

BUILD_DIR ?= build/rmd
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
SIGNOFF_CONFIG ?= signoff/rmd4-1100.toml

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The testbench's clk period, as the sign-off bench runs it
CLK_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST   := $(SYNTH_DIR)/rmd_top.v
STAMPS    := $(BUILD_DIR)/stamps
WORK      := $(BUILD_DIR)/flow
RESULTS   := $(WORK)/results/asap7/rmd/base
REPORTS   := $(WORK)/reports/asap7/rmd/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK) SYNTH_NETLIST=$(NETLIST) NUM_CORES=$(PNR_THREADS)

include tools/tools.mk

FLOORPLAN_INPUTS := flow/config.mk flow/util.tcl flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/macros_on_track.tcl \
	flow/regions.tcl flow/pdn.tcl flow/pins.tcl constraints/flow.sdc constraints/common.sdc signoff/release-1.1-pins.def
PLACE_INPUTS := flow/bus_repeaters.tcl flow/sram_gates.tcl flow/scan_stitch.tcl flow/spares.tcl flow/revision_ties.tcl flow/region_members.tcl flow/place_repair.tcl flow/slvt_cones.tcl tools/tools.mk

.PHONY: all synth floorplan place check-place report-place ci-place ci clean FORCE
all: place

# A stamp's date moves only when the content of its inputs does.
define content_stamp
@mkdir -p $(dir $@)
@cat $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/flow.sdc constraints/common.sdc FORCE
	$(content_stamp)

$(STAMPS)/floorplan: $(NETLIST) $(FLOORPLAN_INPUTS) FORCE
	$(content_stamp)

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_INPUTS) FORCE
	$(content_stamp)

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	env RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/flow.sdc LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
	  MACRO_LIBS="$(SRAM_LIBS)" OUT_DIR=$(SYNTH_DIR) THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# Floorplan: outline, scan flops, macros, regions, power grid and pins
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) do-yosys do-1_synth do-floorplan

# Placement, with the scan chains stitched after global placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-place

# The placed layout against the flow's rules, the floorplan and scan targets,
# and the sign-off constraints
check-place: $(RESULTS)/3_place.odb
	$(ORFS) 2_floorplan.odb.def 3_place.odb.def
	$(ORFS) CHECKED_DB=3_place.odb run RUN_SCRIPT=flow/check_flow.tcl
	$(ORFS) FLOORPLAN_DEF=$(RESULTS)/2_floorplan.odb.def \
	  PLACED_DEF=$(RESULTS)/3_place.odb.def run RUN_SCRIPT=scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory spares CHECK_STAGE=3_place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb.def

# Worst paths by unit, the ranker's loop, region fill, congestion and a picture
report-place: $(RESULTS)/3_place.odb
	$(ORFS) 3_place.odb.def
	$(ORFS) RANKER_LOOP="u_mode_ranker/list_key* u_mode_ranker/insert_*" run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=report_place
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/3_place.odb.def PICTURE_PNG=$(REPORTS)/3_place.png \
	  $(ORFS) run RUN_SCRIPT=flow/picture.tcl OPENROAD_EXE=$$(command -v openroad) RUN_LOG_NAME_STEM=picture

ci-place: check-place check-sources equiv

# Continuous integration (scripts/ci.sh): model tests, cases up to date, the
# sign-off checks that need no layout, then the placement flow with its checks
# and the equivalence of its netlist
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD_DIR)

# Clock tree, routing, fill and the final layout, from the placed design
ROUTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/route.mk \
	WORK_HOME=$(WORK) SYNTH_NETLIST=$(NETLIST) NUM_CORES=$(PNR_THREADS)
CTS_INPUTS := flow/route.mk flow/cts_prepare.tcl flow/cts_repair.tcl tools/tools.mk

.PHONY: cts grt route final signoff picture report-cts report-grt report-final

$(STAMPS)/cts: $(RESULTS)/3_place.odb $(CTS_INPUTS) FORCE
	$(content_stamp)

$(STAMPS)/grt: $(RESULTS)/4_cts.odb tools/tools.mk tools/grt_hold.tcl FORCE
	$(content_stamp)

$(STAMPS)/route: $(RESULTS)/5_1_grt.odb flow/eco_hold.tcl tools/tools.mk FORCE
	$(content_stamp)

$(STAMPS)/final: $(RESULTS)/5_route.odb flow/final_rc.tcl FORCE
	$(content_stamp)

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ROUTE_ORFS) do-cts

grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(ROUTE_ORFS) do-grt

# Detailed routing, the hold ECO on the routed database (flow/eco_hold.tcl),
# then fill cells
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ROUTE_ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_pre_eco.odb
	$(ROUTE_ORFS) run RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_eco
	$(ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

final: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(STAMPS)/final
	$(ROUTE_ORFS) do-finish
	$(ROUTE_ORFS) do-gds

# From synthesis to GDS, then the sign-off command and the project's own
# checks on the final layout. Each check runs even if the one before failed,
# and any failure fails the target. SIGNOFF_ARGS=--record writes
# runs/signoff.csv.
OWN_CHECKS := scan-sim slvt-share four-state utilization clocks ranker-exceptions ranker-loop scan-enable spares equiv-final
signoff: $(RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-sources
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_STAGE=6_final || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Pins views: die, rows, pins and macros of a routed layout. Release 1.1's
# view (signoff/release-1.1-pins.def) gives the four-lane part its pin order
# and bus heights (flow/pins.tcl, scripts/check_floorplan.tcl), and was made
# once from release 1.1's 6_final.def (README, "Earlier releases"). The
# four-lane part's own view (signoff/release-4.0-pins.def) is made from its
# final layout, for its later releases. PINS_VIEW_DEF names
# the layout, PINS_VIEW_SOURCE the run and commit that made it, and
# PINS_VIEW_OUT the view.
PINS_VIEW_DEF    ?= $(RESULTS)/6_final.def
PINS_VIEW_OUT    ?= signoff/release-4.0-pins.def
PINS_VIEW_SOURCE ?=
.PHONY: pins-view
pins-view:
	test -n "$(PINS_VIEW_SOURCE)" || { echo "pins-view: give PINS_VIEW_SOURCE"; exit 1; }
	$(PYTHON) scripts/pins_view.py $(PINS_VIEW_DEF) --source "$(PINS_VIEW_SOURCE)" -o $(PINS_VIEW_OUT)

# Feed points of the grid under the chip's bumps (specification, Power),
# from the floorplan's M9 straps; check-sources fails if the committed file
# is not current.
SOURCES := signoff/sources.toml
.PHONY: sources check-sources utilization clocks
sources: $(RESULTS)/2_floorplan.odb
	$(ORFS) 2_floorplan.odb.def
	$(PYTHON) scripts/bump_sources.py $(RESULTS)/2_floorplan.odb.def --config flow/config.mk -o $(SOURCES)
check-sources: $(RESULTS)/2_floorplan.odb
	$(ORFS) 2_floorplan.odb.def
	$(PYTHON) scripts/bump_sources.py $(RESULTS)/2_floorplan.odb.def --config flow/config.mk --check $(SOURCES)

# Utilization of the floorplan and the final layout, as the specification
# defines it, and the clock trees' insertion delay and skew
utilization: $(RESULTS)/6_final.odb
	$(ORFS) 2_floorplan.odb.def
	$(ROUTE_ORFS) FLOORPLAN_DEF=$(RESULTS)/2_floorplan.odb.def FINAL_DEF=$(RESULTS)/6_final.def \
	  run RUN_SCRIPT=scripts/check_utilization.tcl RUN_LOG_NAME_STEM=check_utilization
clocks: $(RESULTS)/6_final.odb
	$(ROUTE_ORFS) run RUN_SCRIPT=scripts/check_clocks.tcl RUN_LOG_NAME_STEM=check_clocks

# Hand-off views for chip integration (integration notes, Hand-off views).
# Each timing view is written in a session with its corner alone. The
# parasitics are the sign-off run's extraction, so the views time as
# sign-off did: make views follows make signoff. Before a sign-off run,
# VIEW_SPEF_SLOW and VIEW_SPEF_FAST can name the flow's $(RESULTS)/6_final.spef.
SIGNOFF_OUT    ?= build/signoff/rmd4-1100
VIEWS_DIR      ?= $(BUILD_DIR)/views
VIEW_SPEF_SLOW ?= $(SIGNOFF_OUT)/parasitics/SS.spef
VIEW_SPEF_FAST ?= $(SIGNOFF_OUT)/parasitics/FF.spef
VIEW_SESSION = $(ROUTE_ORFS) VIEWS_DIR=$(abspath $(VIEWS_DIR)) run RUN_SCRIPT=flow/views.tcl
SPEF_SLOW = VIEW_SPEF=$(abspath $(VIEW_SPEF_SLOW))
SPEF_FAST = VIEW_SPEF=$(abspath $(VIEW_SPEF_FAST))

.PHONY: views views-check
views: $(RESULTS)/6_final.odb $(VIEW_SPEF_SLOW) $(VIEW_SPEF_FAST)
	mkdir -p $(VIEWS_DIR)
	$(VIEW_SESSION) VIEW=lef CORNERS=slow RUN_LOG_NAME_STEM=views_lef
	$(VIEW_SESSION) VIEW=sdc MODE=func CORNERS=slow $(SPEF_SLOW) RUN_LOG_NAME_STEM=views_func_slow
	$(VIEW_SESSION) VIEW=sdc MODE=func CORNERS=fast $(SPEF_FAST) RUN_LOG_NAME_STEM=views_func_fast
	$(VIEW_SESSION) VIEW=sdc MODE=shift CORNERS=slow $(SPEF_SLOW) RUN_LOG_NAME_STEM=views_shift_slow
	$(VIEW_SESSION) VIEW=sdc MODE=shift CORNERS=fast $(SPEF_FAST) RUN_LOG_NAME_STEM=views_shift_fast
	$(VIEW_SESSION) VIEW=lib CORNERS=slow $(SPEF_SLOW) RUN_LOG_NAME_STEM=views_lib_slow
	$(VIEW_SESSION) VIEW=lib CORNERS=fast $(SPEF_FAST) RUN_LOG_NAME_STEM=views_lib_fast
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/rmd_top.gds
	cp $(RESULTS)/6_final.v $(VIEWS_DIR)/rmd_top.v
	cp $(VIEW_SPEF_SLOW) $(VIEWS_DIR)/rmd_top_slow.spef
	cp $(VIEW_SPEF_FAST) $(VIEWS_DIR)/rmd_top_fast.spef
	ls -l $(VIEWS_DIR)

# Read-back of the views: the abstract and both timing views in OpenROAD,
# the netlist with the slow parasitics and constraints timed at SS at the
# endpoint of the sign-off run's worst setup path, then the slow view against
# the block on the paths between a port and the other clock's registers
VIEWS_CHECK_DIR ?= $(BUILD_DIR)/views_check
VIEW_CHECK_ENV = VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEWS_CHECK_DIR) TIMING_LIBS="$(SCAN_LIBS) $(SRAM_LIBS)"
views-check:
	mkdir -p $(VIEWS_CHECK_DIR)
	env $(VIEW_CHECK_ENV) PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
	  SIGNOFF_SETUP=$(SIGNOFF_OUT)/timing/func/SS/setup.rpt openroad -no_splash -exit scripts/read_back_views.tcl > $(VIEWS_CHECK_DIR)/read_back.log 2>&1 \
	  || (tail -20 $(VIEWS_CHECK_DIR)/read_back.log; exit 1)
	grep -E "^(Parasitics|Worst setup slack|Crossing|LEF|Liberty|FAIL|VIEWS)" $(VIEWS_CHECK_DIR)/read_back.log
	env $(VIEW_CHECK_ENV) sta -no_splash -exit scripts/view_crossings.tcl > $(VIEWS_CHECK_DIR)/crossings.log 2>&1 \
	  || (tail -20 $(VIEWS_CHECK_DIR)/crossings.log; exit 1)
	grep -E "^(Crossing|VIEW)" $(VIEWS_CHECK_DIR)/crossings.log

# A picture of the final layout, without the supply wires, for the run record
picture: $(RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$(REPORTS)/6_final.png \
	  $(ROUTE_ORFS) run RUN_SCRIPT=flow/picture.tcl OPENROAD_EXE=$$(command -v openroad) RUN_LOG_NAME_STEM=picture_final

# Timing by corner, the tree and cell counts of each stage
report-cts: $(RESULTS)/4_cts.odb
	$(ROUTE_ORFS) REPORT_STAGE=4_cts REPORT_PARASITICS=placement run RUN_SCRIPT=flow/report_stage.tcl RUN_LOG_NAME_STEM=report_cts
report-grt: $(RESULTS)/5_1_grt.odb
	$(ROUTE_ORFS) REPORT_STAGE=5_1_grt REPORT_PARASITICS=global run RUN_SCRIPT=flow/report_stage.tcl RUN_LOG_NAME_STEM=report_grt
report-final: $(RESULTS)/6_final.odb
	$(ROUTE_ORFS) REPORT_STAGE=6_final REPORT_PARASITICS=extracted run RUN_SCRIPT=flow/report_stage.tcl RUN_LOG_NAME_STEM=report_final

# Scan shift through every chain, the SLVT share of the cells, and the
# testbench's core reset run from unknown state. The first two read the
# placed design unless CHECK_STAGE names a later one (6_final).
include tools/sim.mk

CHECK_STAGE ?= 3_place
SCAN_NETLIST ?= $(RESULTS)/$(CHECK_STAGE).odb.v
SCAN_LIBS := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))

.PHONY: scan-sim slvt-share four-state spares
scan-sim: $(RESULTS)/$(CHECK_STAGE).odb
	$(ORFS) $(CHECK_STAGE).odb.v
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --work $(BUILD_DIR)/scan_sim --simulator "$(SCAN_SIM_CMD)" \
	  --liberty $(SCAN_LIBS) --sources rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_64x256.sv

slvt-share: $(RESULTS)/$(CHECK_STAGE).odb
	$(ORFS) $(CHECK_STAGE).odb.def
	$(PYTHON) scripts/slvt_share.py $(RESULTS)/$(CHECK_STAGE).odb.def

# Spare groups within reach of every cell, complete, dont_touch and tied,
# and the revision ties side by side. SPARES_DROP=g050 leaves a group out,
# or SPARES_DROP=g050_nand2_1 one cell, which must fail.
spares: $(RESULTS)/$(CHECK_STAGE).odb
	$(ORFS) SPARES_STAGE=$(CHECK_STAGE) SPARES_DROP=$(SPARES_DROP) run RUN_SCRIPT=scripts/check_spares.tcl \
	  RUN_LOG_NAME_STEM=check_spares_$(CHECK_STAGE)

four-state:
	@mkdir -p $(BUILD_DIR)
	$(FOUR_STATE_CMD) +test=reset_core > $(BUILD_DIR)/four_state.log 2>&1 || (tail -20 $(BUILD_DIR)/four_state.log; exit 1)
	@grep -q '^BENCH PASS' $(BUILD_DIR)/four_state.log || (tail -20 $(BUILD_DIR)/four_state.log; echo "four-state: no BENCH PASS"; exit 1)
	@tail -1 $(BUILD_DIR)/four_state.log

# Costs into the ranker in consecutive cycles, from the workload run, and the
# sustained rate of one 3840x128 picture, whose case the model writes into the
# build folder. Neither is in the sign-off bench (verification, Ranker rate and
# picture width).
SUSTAINED_CASES := $(BUILD_DIR)/cases

.PHONY: ranker-rate sustained
ranker-rate:
	@mkdir -p $(BUILD_DIR)
	$(PROBE_SIM_CMD) +test=workload > $(BUILD_DIR)/ranker_rate.log 2>&1 || (tail -20 $(BUILD_DIR)/ranker_rate.log; exit 1)
	@grep -q '^BENCH PASS' $(BUILD_DIR)/ranker_rate.log || (tail -20 $(BUILD_DIR)/ranker_rate.log; echo "ranker-rate: no BENCH PASS"; exit 1)
	@grep '^ranker:' $(BUILD_DIR)/ranker_rate.log

$(SUSTAINED_CASES)/sustained/meta.hex: tests/cases/gen_cases.py model/rmd_model.py
	$(PYTHON) tests/cases/gen_cases.py --out $(SUSTAINED_CASES) sustained

sustained: $(SUSTAINED_CASES)/sustained/meta.hex
	@mkdir -p $(BUILD_DIR)
	$(PROBE_SIM_CMD) +test=sustained +cases=$(SUSTAINED_CASES) > $(BUILD_DIR)/sustained.log 2>&1 || (tail -20 $(BUILD_DIR)/sustained.log; exit 1)
	@grep -q '^BENCH PASS' $(BUILD_DIR)/sustained.log || (tail -20 $(BUILD_DIR)/sustained.log; echo "sustained: no BENCH PASS"; exit 1)
	@grep -E '^(cycles per block|ranker):' $(BUILD_DIR)/sustained.log

# Hold buffers by class and unit, and the scan links by clock relation, of
# the final layout or of HOLD_STAGE (4_cts)
HOLD_STAGE ?= 6_final
.PHONY: hold-buffers
hold-buffers: $(RESULTS)/$(HOLD_STAGE).odb
	$(ROUTE_ORFS) HOLD_STAGE=$(HOLD_STAGE) run RUN_SCRIPT=scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers

# Ingest alone on one-tile pictures that follow each other at once, a case
# that the sign-off bench does not reach (verification, "The power
# recovery"). INGEST_RTL can name another copy of tile_ingest.sv.
INGEST_RTL ?= rtl/tile_ingest.sv
.PHONY: ingest-unit
ingest-unit:
	@mkdir -p $(BUILD_DIR)
	$(UNIT_SIM_CMD) --top tile_ingest_tb rtl/rmd_pkg.sv rtl/clock_gate.sv tb/icg_cell.sv $(INGEST_RTL) \
	  tests/ingest/tile_ingest_tb.sv > $(BUILD_DIR)/ingest_unit.log 2>&1 || { tail -5 $(BUILD_DIR)/ingest_unit.log; exit 1; }
	@grep -q '^UNIT PASS' $(BUILD_DIR)/ingest_unit.log || { tail -5 $(BUILD_DIR)/ingest_unit.log; echo "ingest-unit: no UNIT PASS"; exit 1; }
	@grep '^UNIT PASS' $(BUILD_DIR)/ingest_unit.log

# Top-level buffers by cause and path class of REPAIR_STAGE (3_place, 4_cts,
# 6_final); REPAIR_POWER can name the sign-off power run's instance report of
# the same layout
REPAIR_STAGE ?= 3_place
REPAIR_POWER ?=
.PHONY: repair-buffers
repair-buffers: $(RESULTS)/$(REPAIR_STAGE).odb
	$(ROUTE_ORFS) REPAIR_STAGE=$(REPAIR_STAGE) REPAIR_POWER=$(if $(REPAIR_POWER),$(abspath $(REPAIR_POWER))) \
	  run RUN_SCRIPT=scripts/repair_buffers.tcl RUN_LOG_NAME_STEM=repair_buffers_$(REPAIR_STAGE)

# The sign-off constraints and parasitics on the final layout: no exception
# or case value on the ranker in either mode, the ranker's insert loop in
# operation, and scan_en to every test enable in scan shift
SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
RANKER_LOOP := u_mode_ranker/list_key* u_mode_ranker/insert_*
.PHONY: ranker-exceptions ranker-loop scan-enable
ranker-exceptions: $(RESULTS)/6_final.odb
	@status=0; for mode in func shift; do \
	  $(ROUTE_ORFS) EXCEPTION_SDC=constraints/$$mode.sdc run RUN_SCRIPT=scripts/check_exceptions.tcl \
	    RUN_LOG_NAME_STEM=check_exceptions_$$mode || status=1; \
	done; exit $$status
ranker-loop: $(RESULTS)/6_final.odb
	$(ROUTE_ORFS) SIGNOFF_SPEF=$(abspath $(SIGNOFF_SPEF)) RANKER_LOOP="$(RANKER_LOOP)" \
	  run RUN_SCRIPT=scripts/ranker_loop.tcl RUN_LOG_NAME_STEM=ranker_loop
scan-enable: $(RESULTS)/6_final.odb
	$(ROUTE_ORFS) SIGNOFF_SPEF=$(abspath $(SIGNOFF_SPEF)) run RUN_SCRIPT=scripts/scan_enable_paths.tcl \
	  RUN_LOG_NAME_STEM=scan_enable_paths

# Cost of one spare gate stage in the ranker's insert loop on the final
# layout, for the loop's margin for a metal fix (specification, Timing of a
# spare stage). An estimate on placement parasitics; nothing is saved.
.PHONY: ranker-spare-stage
ranker-spare-stage: $(RESULTS)/6_final.odb
	$(ROUTE_ORFS) RANKER_LOOP="$(RANKER_LOOP)" run RUN_SCRIPT=scripts/ranker_spare_stage.tcl RUN_LOG_NAME_STEM=ranker_spare_stage

# Power baseline tables of a signed-off layout: power by class, unit, clock
# tree level, clock source and threshold voltage, and the hold buffers by
# path class, from a build folder's final layout and its sign-off power run.
# POWER_BUILD names another build (a clean clone's build/), POWER_LEVEL its
# sign-off level, and POWER_OUT where the tables go.
POWER_BUILD   ?= $(patsubst %/,%,$(dir $(BUILD_DIR)))
POWER_LEVEL   ?= rmd4-1100
POWER_RESULTS ?= $(POWER_BUILD)/rmd/flow/results/asap7/rmd/base
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff/$(POWER_LEVEL)
POWER_LIMITS  ?= signoff/$(POWER_LEVEL).limits.toml
POWER_OUT     ?= $(BUILD_DIR)/power
POWER_THREADS ?= 4
POWER_ORFS = $(ROUTE_ORFS) NUM_CORES=$(POWER_THREADS) WORK_HOME=$(abspath $(POWER_OUT))/flow \
	RESULTS_DIR=$(abspath $(POWER_RESULTS))

.PHONY: power-baseline power-netlist power-hold power-tables
power-baseline:
	$(MAKE) --no-print-directory power-netlist
	$(MAKE) --no-print-directory power-hold
	$(MAKE) --no-print-directory power-tables

power-netlist:
	rm -f $(POWER_OUT)/netlist.tsv
	$(POWER_ORFS) POWER_ODB=$(abspath $(POWER_RESULTS))/6_final.odb POWER_SIGNOFF=$(abspath $(POWER_SIGNOFF)) \
	  POWER_OUT=$(abspath $(POWER_OUT)) run RUN_SCRIPT=scripts/power_netlist.tcl RUN_LOG_NAME_STEM=power_netlist

power-hold:
	rm -f $(POWER_OUT)/hold_buffers.tsv
	$(POWER_ORFS) HOLD_TSV=$(abspath $(POWER_OUT))/hold_buffers.tsv run RUN_SCRIPT=scripts/hold_buffers.tcl \
	  RUN_LOG_NAME_STEM=hold_buffers

power-tables:
	$(PYTHON) scripts/power_tables.py --netlist $(POWER_OUT)/netlist.tsv --hold $(POWER_OUT)/hold_buffers.tsv \
	  --signoff $(POWER_SIGNOFF) --limits $(POWER_LIMITS) --out $(POWER_OUT)

# SRAM accesses and clock gate enables
#
# power-probe runs the workload on the RTL with tb/power_probe.sv bound in:
# each SRAM's accesses and its gate's enable, and every clock gate's duty with
# the share of its open cycles in which its registers change. It fails on a
# cycle with ce high and the gate closed, or on a register change with its
# gate's enable low, and POWER_PROBE_ARGS=+power_probe_late checks against
# the enables of a cycle before, which must fail. POWER_PROBE_SOURCES names
# another checkout whose rtl/, tb/ and tests/cases/ are simulated instead of
# this one's. The SRAM gates' enables are timed by the sign-off.
POWER_PROBE_SOURCES ?= .
POWER_PROBE_OUT     ?= $(BUILD_DIR)/power_probe
POWER_PROBE_ARGS    ?=

.PHONY: power-probe
power-probe: FOUR_STATE_FILES = $(POWER_PROBE_OUT)/files.f
power-probe:
	@mkdir -p $(POWER_PROBE_OUT)
	sed 's|^|$(abspath $(POWER_PROBE_SOURCES))/|' $(POWER_PROBE_SOURCES)/tb/rmd_tb.f > $(FOUR_STATE_FILES)
	echo $(abspath tb/power_probe.sv) >> $(FOUR_STATE_FILES)
	$(FOUR_STATE_CMD) +test=workload +cases=$(abspath $(POWER_PROBE_SOURCES))/tests/cases $(POWER_PROBE_ARGS) \
	  > $(POWER_PROBE_OUT)/power_probe.log 2>&1 || (grep -E '^(ERROR|power_probe)' $(POWER_PROBE_OUT)/power_probe.log; exit 1)
	@grep -q '^BENCH PASS' $(POWER_PROBE_OUT)/power_probe.log || (tail -20 $(POWER_PROBE_OUT)/power_probe.log; echo "power-probe: no BENCH PASS"; exit 1)
	@grep '^power_probe:' $(POWER_PROBE_OUT)/power_probe.log
