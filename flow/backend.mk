# mtp stages after placement

# Clock tree
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx12f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Route with jemalloc
# On the global route of back-end run 3 at 8 threads, the first fifth of detailed routing's first
# pass took 8 min 26 s with it against 10 min 40 s with the C library's allocator, at the same
# memory. The ECO runs without it: run 9's ECO crashed (signal 11) five times with it, once with
# jemalloc's frames in the trace, after flavor swaps inside the incremental global route, while a
# session of its repair step without it did not.
JEMALLOC = /lib/x86_64-linux-gnu/libjemalloc.so.2
$(FLOW_DIR)/5_2_detail_route.stamp: private export LD_PRELOAD = $(JEMALLOC)
$(FLOW_DIR)/5_2_detail_route.stamp $(FLOW_DIR)/5_3_eco.stamp: $(JEMALLOC)
$(FLOW_DIR)/5_3_eco.stamp: private export JEMALLOC := $(JEMALLOC)

.PHONY: stitch cts global-route route eco final gds views check-scan check-scan-broken clock-report signoff signoff-run picture-final
.PHONY: power-breakdown
stitch: $(FLOW_DIR)/4_1_scan_stitch.stamp
cts: $(FLOW_DIR)/4_2_cts.stamp
global-route: $(FLOW_DIR)/5_1_global_route.stamp
route: $(FLOW_DIR)/5_2_detail_route.stamp
eco: $(FLOW_DIR)/5_3_eco.stamp
final: $(FLOW_DIR)/6_final.stamp
gds: $(FLOW_DIR)/6_final.gds

$(eval $(call flow_stage,4_1_scan_stitch,scan_stitch,3_3_place,flow/scan_chains.tcl))
$(eval $(call flow_stage,4_2_cts,cts,4_1_scan_stitch,flow/macro_clocks.tcl flow/scan_chains.tcl flow/clock_gates.tcl flow/clock_leaves.tcl flow/useful_skew.tcl flow/port_clocks.tcl))
$(eval $(call flow_stage,5_1_global_route,global_route,4_2_cts,))
$(eval $(call flow_stage,5_2_detail_route,detail_route,5_1_global_route,))
$(eval $(call flow_stage,5_3_eco,eco,5_2_detail_route,flow/clock_leaves.tcl flow/vt_swaps.tcl flow/eco_common.tcl flow/port_clocks.tcl flow/eco_extract.tcl flow/eco_search.tcl flow/eco_swaps.tcl flow/eco_repair.tcl flow/eco_route.tcl))
$(eval $(call flow_stage,6_final,final,5_3_eco,flow/macro_clocks.tcl flow/netlist.tcl flow/port_clocks.tcl))

# Stream out through the platform's merge
# The merge finds its LEF files from the DEF's folder, so the DEF is copied to the folder for
# which the platform's layer file is written.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.stamp
	cp $(FLOW_DIR)/6_final.def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# Hand-off views
# Every view goes to $(FLOW_DIR)/views. Each timing model is written in a session of its own,
# with only its corner's Liberty loaded, and then calibrated to the flat netlist's port slacks in
# another. The check then reads the views back as the chip's integrator would, and must fail on
# the nominal slow model that write_timing_model gives.
VIEW_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl
VIEW_CHECK_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_check.tcl
views: $(FLOW_DIR)/6_final.gds
	for view in layout func shift slow fast calibrate_slow calibrate_fast; do \
	  env VIEW=$$view $(VIEW_RUN) RUN_LOG_NAME_STEM=views_$$view || exit 1; \
	done
	for part in func shift model model_slow model_fast; do \
	  env VIEW_CHECK=$$part $(VIEW_CHECK_RUN) RUN_LOG_NAME_STEM=views_check_$$part || exit 1; \
	done
	rm -rf $(FLOW_DIR)/views_nominal
	mkdir -p $(FLOW_DIR)/views_nominal
	for view in $(FLOW_PATH)/views/*; do ln -s $$view $(FLOW_DIR)/views_nominal/; done
	rm $(FLOW_DIR)/views_nominal/mtp_SS.lib
	cp $(FLOW_DIR)/views_work/mtp_SS.raw.lib $(FLOW_DIR)/views_nominal/mtp_SS.lib
	! env VIEW_CHECK=model_slow VIEW_DIR=$(FLOW_PATH)/views_nominal $(VIEW_CHECK_RUN) \
	  RUN_LOG_NAME_STEM=views_check_nominal > $(FLOW_DIR)/views_check_nominal.log 2>&1
	grep -q 'mtp_SS.lib is more than 5 ps more optimistic than the flat netlist' $(FLOW_DIR)/views_check_nominal.log
	@echo "The model check fails on the nominal slow model, as it must"

# Clock structure report of a stage database, with its SPEF where the stage wrote one
clock-report: $(FLOW_DIR)/$(CHECK_STAGE).stamp
	env CHECK_DB=$(FLOW_PATH)/$(CHECK_STAGE).odb \
	  $(if $(wildcard $(FLOW_DIR)/$(CHECK_STAGE).spef),CHECK_SPEF=$(FLOW_PATH)/$(CHECK_STAGE).spef) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(CHECK_STAGE)

# Scan shift simulation
check-scan: $(FLOW_DIR)/6_final.stamp
	FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) tests/scan/run.sh

# Sign-off
# Every stage is rebuilt when its inputs changed. The whole signoff run then goes beside the views
# and the project's own checks, which need few threads. signoff exits 0 on SIGNOFF OPEN, when every
# miss stands in signoff/pending.
signoff:
	@$(STEPS); \
	step gds; \
	start views; \
	start check-floorplan CHECK_STAGE=6_final; \
	start check-scan; \
	start check-scan-broken; \
	start check-latency; \
	start check-sustained; \
	start check-back; \
	start check-reset-x; \
	start check-formal; \
	step signoff-run; \
	step power-breakdown; \
	finish

# A release whose change moves the main figures runs it once with SIGNOFF_ARGS=--record, which
# writes runs/signoff.csv anew; every other run compares with that file.
SIGNOFF_ARGS ?=
signoff-run: $(FLOW_DIR)/6_final.gds
	signoff run signoff/mtp.toml --out $(SIGNOFF_DIR)/mtp -j $(NUM_CORES) $(SIGNOFF_ARGS)

# Standard-cell power by group and the clock gates' enable duty, from the whole signoff run
power-breakdown:
	python3 flow/power_breakdown.py $(SIGNOFF_DIR)/mtp/power $(SIGNOFF_DIR)/mtp/report.json \
	  $(SIGNOFF_DIR)/mtp/activity/activity.tcl $(FLOW_DIR)/6_final.v | tee $(SIGNOFF_DIR)/power_breakdown.txt

# Scan shift simulation on a broken chain, which must fail
check-scan-broken: $(FLOW_DIR)/6_final.stamp
	FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) SCAN_BUILD=build/scan_swap tests/scan/run.sh --swap \
	  | tee build/scan_swap.log; grep -Eq '^FAIL scan \(exit [0-9]+\): SCAN FAIL: [0-9]+ errors' build/scan_swap.log

# Layout picture of the final database
picture-final: $(FLOW_DIR)/6_final.stamp
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.png
