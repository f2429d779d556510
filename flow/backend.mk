# mtp stages after placement

# Clock tree
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx12f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25

.PHONY: stitch cts global-route route eco final gds views check-scan signoff picture-final
stitch: $(FLOW_DIR)/4_1_scan_stitch.stamp
cts: $(FLOW_DIR)/4_2_cts.stamp
global-route: $(FLOW_DIR)/5_1_global_route.stamp
route: $(FLOW_DIR)/5_2_detail_route.stamp
eco: $(FLOW_DIR)/5_3_eco.stamp
final: $(FLOW_DIR)/6_final.stamp
gds: $(FLOW_DIR)/6_final.gds

$(eval $(call flow_stage,4_1_scan_stitch,scan_stitch,3_3_place,flow/scan_chains.tcl))
$(eval $(call flow_stage,4_2_cts,cts,4_1_scan_stitch,flow/macro_clocks.tcl flow/scan_chains.tcl))
$(eval $(call flow_stage,5_1_global_route,global_route,4_2_cts,))
$(eval $(call flow_stage,5_2_detail_route,detail_route,5_1_global_route,))
$(eval $(call flow_stage,5_3_eco,eco,5_2_detail_route,))
$(eval $(call flow_stage,6_final,final,5_2_detail_route,flow/macro_clocks.tcl flow/netlist.tcl))

# Stream out through the platform's merge
# The merge finds its LEF files from the DEF's folder, so the DEF is copied to the folder for
# which the platform's layer file is written.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.stamp
	cp $(FLOW_DIR)/6_final.def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# Hand-off views
# Each timing model is written in a session of its own, with only its corner's Liberty loaded.
views: $(FLOW_DIR)/6_final.stamp
	env VIEW=lef $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_lef
	env VIEW=slow $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow
	env VIEW=fast $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast

# Scan shift simulation
check-scan: $(FLOW_DIR)/6_final.stamp
	FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) tests/scan/run.sh

# Sign-off
# Every stage is rebuilt when its inputs changed, then the whole signoff run and the project's own
# checks run one after another. A failing step doesn't stop the next, and the closing line counts
# them. signoff exits 0 on SIGNOFF OPEN, when every miss stands in signoff/pending.
signoff:
	@passed=0; failed=0; \
	count() { if [ $$1 -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; }; \
	echo "== make gds views"; \
	$(MAKE) --no-print-directory gds views; count $$?; \
	if [ $$failed -eq 0 ]; then \
	  echo "== signoff run signoff/mtp.toml"; \
	  signoff run signoff/mtp.toml --out $(SIGNOFF_DIR)/mtp -j $(NUM_CORES); count $$?; \
	  for step in check-floorplan check-scan; do \
	    echo "== make $$step"; \
	    $(MAKE) --no-print-directory $$step CHECK_STAGE=6_final; count $$?; \
	  done; \
	  echo "== make check-scan, on a broken chain"; \
	  FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) SCAN_BUILD=build/scan_swap tests/scan/run.sh --swap \
	    | tee build/scan_swap.log; \
	  grep -Eq '^SCAN FAIL: [0-9]+ errors' build/scan_swap.log; count $$?; \
	fi; \
	for step in check-latency check-reset-x; do \
	  echo "== make $$step"; \
	  $(MAKE) --no-print-directory $$step; count $$?; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Layout picture of the final database
picture-final: $(FLOW_DIR)/6_final.stamp
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.png
