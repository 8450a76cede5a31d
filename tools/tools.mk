# Tool commands and the equivalence job, included by the Makefile

SYNTH_THREADS ?= 4
PNR_THREADS   ?= 8
EQUIV_THREADS ?= 4
EQUIV_X       ?= free

# Synthesis
SYNTH_CMD = gatesyn tools/synth.tcl

# Place and route: the layout flow runs laypnr in place of openroad.
export OPENROAD_EXE := $(shell command -v laypnr)

# laypnr's hold repair pads ends that meet the margin only narrowly, for
# coupling (RSZ-9495). The flow's margins already cover the difference to
# sign-off's extraction (run 007: at most 5.8 ps at FF), so every hold repair
# stops at the margin. The hook passes the option to the repair after global
# routing, which the flow's own script runs.
export HOLD_REPAIR_ARGS := -hold_missed_only
export PRE_GLOBAL_ROUTE_TCL := tools/grt_hold.tcl

# Equivalence of a layout stage's netlist with the RTL: the placed one in CI
# (make ci-place), the final one in make signoff (equiv-final)
#
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so the job runs in the real folder behind build/ with its inputs in
# in/. The scan outputs exist only once the chains are stitched, so they leave
# both designs, and scan_en is held at 0.
#
# An x of the reference is left free (EQUIV_X=free), so the netlist must agree
# whatever value it holds. EQUIV_X=dont_care gives the weaker job, in which an
# x may take any value that serves, where the findings name open values.
EQUIV_STAGE ?= 3_place
EQUIV_DIR  := $(BUILD_DIR)/equiv$(if $(filter-out 3_place,$(EQUIV_STAGE)),_$(EQUIV_STAGE))
EQUIV_LIBS  = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) $(SRAM_LIBS)

.PHONY: equiv
equiv: $(RESULTS)/$(EQUIV_STAGE).odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(ORFS) $(EQUIV_STAGE).odb.v
	python3 tools/drop_ports.py scan_out < $(RESULTS)/$(EQUIV_STAGE).odb.v > $(EQUIV_DIR)/in/net.v
	gatesyn ref --top rmd_top $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	python3 tools/equiv_job.py $(EQUIV_DIR)/in/findings.txt $(EQUIV_X) $(EQUIV_THREADS) $(EQUIV_LIBS) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > run.log 2>&1 || (tail -5 run.log; exit 1)
	tail -1 $(EQUIV_DIR)/run.log

.PHONY: equiv-final
equiv-final:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=6_final
