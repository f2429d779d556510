# mtp stages after placement

# Clock tree
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx12f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
export ROUTE_ITERATIONS = 64

.PHONY: stitch cts global-route route final gds check-scan
stitch: $(FLOW_DIR)/4_1_scan_stitch.stamp
cts: $(FLOW_DIR)/4_2_cts.stamp
global-route: $(FLOW_DIR)/5_1_global_route.stamp
route: $(FLOW_DIR)/5_2_detail_route.stamp
final: $(FLOW_DIR)/6_final.stamp
gds: $(FLOW_DIR)/6_final.gds

$(eval $(call flow_stage,4_1_scan_stitch,scan_stitch,3_3_place,flow/scan_chains.tcl))
$(eval $(call flow_stage,4_2_cts,cts,4_1_scan_stitch,flow/macro_clocks.tcl flow/scan_chains.tcl))
$(eval $(call flow_stage,5_1_global_route,global_route,4_2_cts,))
$(eval $(call flow_stage,5_2_detail_route,detail_route,5_1_global_route,))
$(eval $(call flow_stage,6_final,final,5_2_detail_route,flow/macro_clocks.tcl))

# Stream out through the platform's merge
# The merge finds its LEF files from the DEF's folder, so the DEF is copied to the folder for
# which the platform's layer file is written.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.stamp
	cp $(FLOW_DIR)/6_final.def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# Scan shift simulation
check-scan: $(FLOW_DIR)/6_final.stamp
	FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) tests/scan/run.sh
