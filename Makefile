# mtp build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES := 8
RTL_DIR := rtl
FLOW_DIR := build/flow
SIGNOFF_DIR := build/signoff
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
CHECK_STAGE := 3_3_place

.PHONY: check-latency check-sustained check-back check-reset-x check-formal function-checks check-pdn check-global-place
.PHONY: all model bench synth floorplan global-place place check-floorplan early signoff-fn picture ci pin-map FORCE
all: place check-floorplan picture

# Reference model
model:
	python3 model/mtp_model.py --selftest
	python3 model/gen_cases.py --check

# Testbench
bench:
	bash tests/run_bench.sh

# Sign-off of the function
SIGNOFF_THREADS = $(NUM_CORES)
signoff-fn:
	signoff run signoff/mtp.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/fn -j $(SIGNOFF_THREADS)

# Latency and four-state checks of the project's own
check-latency:
	bash tests/latency/run.sh

check-sustained:
	bash tests/sustained/run.sh

# Back-half unit bench at 4, 3 and 5 lanes
check-back:
	bash tests/unit/back_run.sh

check-reset-x:
	bash tests/reset_x/run.sh

# Proof that mutant 23 changes no index row write, and its runs on a weakened copy that must fail
check-formal:
	FORMAL_BUILD=build/formal bash tests/formal/run.sh

# Everything that needs only the sources, one after another
function-checks:
	$(MAKE) --no-print-directory signoff-fn
	$(MAKE) --no-print-directory check-latency
	$(MAKE) --no-print-directory check-sustained
	$(MAKE) --no-print-directory check-back
	$(MAKE) --no-print-directory check-reset-x
	$(MAKE) --no-print-directory check-formal

# Content stamps
# A stage reruns when the hash of its inputs differs from the one in its stamp. The hash covers
# the previous stage's output, the scripts, the settings below and the tool versions. File dates
# are not used, because every checkout lays the files anew.
TOOL_VERSIONS = $(shell openroad -version 2>&1; yosys -V 2>&1)
STAMP_SETTINGS = $(NUM_CORES) $(DONT_USE) $(FLOW_HOME) $(TOOL_VERSIONS)
# A check stage writes no database and stands for the one it checks.
stage_output = $(FLOW_DIR)/$(patsubst %_checks,%,$(1)).$(if $(filter 1_synth,$(1)),v,odb)
# Run a stage whose hash has changed, given its name, inputs and command
run_stage = hash=$$({ echo '$(STAMP_SETTINGS)'; sha256sum $(2); } | sha256sum | cut -c1-64) || exit 1; \
	stamp=$(FLOW_DIR)/$(1).stamp; \
	if [ -f $(call stage_output,$(1)) ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1) is current"; \
	else \
	  echo "Running $(1)"; \
	  rm -f $$stamp && $(3) && echo "$$hash" > $$stamp; \
	fi

# Flow
# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line. DFFHQx4
# has no scan twin, and leaving it out makes every flop a DFFHQN that swaps to SDFH.
FLOW_PATH := $(abspath $(FLOW_DIR))
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = env FLOW_DIR=$(FLOW_PATH) RTL_DIR=$(abspath $(RTL_DIR)) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_PATH)/orfs \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
ORFS_RESULTS = $(FLOW_PATH)/orfs/results/asap7/mtp/base
ORFS_REPORTS = $(FLOW_PATH)/orfs/reports/asap7/mtp/base
STAGE_INPUTS = flow/setup.tcl flow/config.mk constraints/mtp.sdc

synth: $(FLOW_DIR)/1_synth.stamp
floorplan: $(FLOW_DIR)/2_3_pdn_checks.stamp
global-place: $(FLOW_DIR)/2_3_pdn_checks.stamp $(FLOW_DIR)/3_2_global_place_checks.stamp
place: $(FLOW_DIR)/3_3_place.stamp

SYNTH_INPUTS = $(sort $(wildcard $(RTL_DIR)/*.sv)) constraints/mtp.sdc flow/config.mk flow/synth_canonicalize.tcl
# Only Yosys's netlist is used, so the platform's database of it is not written.
SYNTH = $(ORFS) clean_synth $(ORFS_RESULTS)/1_2_yosys.v \
	&& cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v \
	&& cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt

$(FLOW_DIR)/1_synth.stamp: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(FLOW_DIR)
	@$(call run_stage,1_synth,$(SYNTH_INPUTS),$(SYNTH))

# Define a stage by its name, script, previous stage and other inputs
define flow_stage
$(FLOW_DIR)/$(1).stamp: $(FLOW_DIR)/$(3).stamp flow/$(2).tcl $(4) $(STAGE_INPUTS) FORCE
	@$$(call run_stage,$(1),$(call stage_output,$(3)) flow/$(2).tcl $(4) $(STAGE_INPUTS),$$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(2).tcl RUN_LOG_NAME_STEM=$(1))
endef

$(eval $(call flow_stage,2_1_floorplan,floorplan,1_synth,flow/pins.tcl flow/pin_map_read.tcl flow/pin_map.tsv))
$(eval $(call flow_stage,2_2_taps,taps,2_1_floorplan,))
$(eval $(call flow_stage,2_3_pdn,pdn,2_2_taps,))
$(eval $(call flow_stage,3_1_scan,scan_swap,2_3_pdn,))
$(eval $(call flow_stage,3_2_global_place,global_place,3_1_scan,flow/pins.tcl flow/pin_map_read.tcl flow/pin_map.tsv))
$(eval $(call flow_stage,3_3_place,detail_place,3_2_global_place,))

# Stage checks
# The supply, constraint and macro checks of the power grid and of global placement read the saved
# database, so that make ci can run them beside the next step. Detailed placement waits for them.
$(eval $(call flow_stage,2_3_pdn_checks,pdn_checks,2_3_pdn,))
$(eval $(call flow_stage,3_2_global_place_checks,global_place_checks,3_2_global_place,))
$(FLOW_DIR)/3_3_place.stamp: $(FLOW_DIR)/2_3_pdn_checks.stamp $(FLOW_DIR)/3_2_global_place_checks.stamp

# Pin map
# The chip floorplans from the abstract of release 1.0, so flow/pin_map.tsv holds the signal pins of
# that release's final database, from which the floorplan and global placement place them. Run this
# target only on a build folder that holds release 1.0's 6_final.odb (back-end run 6, commit 108420c).
# It does not depend on the final stage, because a rebuilt final database is not the release's.
PIN_MAP_SOURCE := 6_final.odb of release 1.0 (back-end run 6, commit 108420c)
pin-map:
	env PIN_MAP_DB=$(FLOW_PATH)/6_final.odb PIN_MAP_FILE=$(CURDIR)/flow/pin_map.tsv PIN_MAP_SOURCE="$(PIN_MAP_SOURCE)" \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/pin_map.tcl

# Floorplan check
# The check must pass on the chosen stage and fail on the damaged copy that the test case makes.
check-floorplan: $(FLOW_DIR)/$(CHECK_STAGE).stamp
	env CHECK_DB=$(FLOW_PATH)/$(CHECK_STAGE).odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	env CHECK_DB=$(FLOW_PATH)/$(CHECK_STAGE).odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_damaged.tcl RUN_LOG_NAME_STEM=check_floorplan_damaged

# Early sign-off of the constraints and taps
early: $(FLOW_DIR)/$(CHECK_STAGE).stamp
	signoff run signoff/mtp.toml --early $(FLOW_DIR)/$(CHECK_STAGE).odb --out $(SIGNOFF_DIR)/early -j $(NUM_CORES)

# Layout picture
picture: $(FLOW_DIR)/3_3_place.stamp
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_DIR)/3_3_place.def $(FLOW_DIR)/3_3_place.png

# Step lists
STEPS = LIST=$@ MAKE="$(MAKE)" SIGNOFF_DIR=$(SIGNOFF_DIR); source flow/steps.sh

# Continuous integration
# Synthesis, the flow through global placement and the early sign-off form the longest chain, and
# they leave most threads idle. The function checks run beside the whole chain, the power grid's
# checks beside scan swap and global placement, and the checks of global placement and the
# floorplan beside the early sign-off.
CI_STAGE := 3_2_global_place
check-pdn: $(FLOW_DIR)/2_3_pdn_checks.stamp
check-global-place: $(FLOW_DIR)/3_2_global_place_checks.stamp
ci:
	@$(STEPS); \
	step model; \
	start function-checks SIGNOFF_THREADS=$$(($(NUM_CORES) - 1)); \
	step synth; \
	step $(FLOW_DIR)/2_3_pdn.stamp; \
	start check-pdn; \
	step $(FLOW_DIR)/$(CI_STAGE).stamp; \
	start check-global-place; \
	start check-floorplan CHECK_STAGE=$(CI_STAGE); \
	step early CHECK_STAGE=$(CI_STAGE); \
	finish

FORCE:

include flow/backend.mk
