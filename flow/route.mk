# Stages after placement. The scripts take the flow folder and thread count from make.
export FLOW_DIR THREADS ROUTE_THREADS
MACRO_MODELS := rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_32x46.sv
ROUTE_COMMON := $(FLOW_COMMON) flow/after_place.tcl flow/fpa/clock.tcl $(SDC) $(TECH_DIR)/manifest.txt

.PHONY: scan cts global-route route finish check-scan check-scan-selftest views

# Run an openroad stage with its log, its run time and its peak memory. A third argument sets
# environment variables for the stage.
define route_stage
	@mkdir -p $(LOG_DIR)
	@/usr/bin/time -o $(LOG_DIR)/$(2).time -f "$(2) %e s %M kB" env $(3) $(OPENROAD) $(1) 2>&1 | tee $(LOG_DIR)/$(2).log; \
	exit $${PIPESTATUS[0]}
endef

# SCAN
scan: $(FLOW_DIR)/3_scan.odb

$(FLOW_DIR)/scan.inputs: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$< flow/scan.tcl $(FLOW_COMMON) $(SDC) $(TECH_DIR)/manifest.txt)

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/scan.inputs
	$(call route_stage,flow/scan.tcl,scan)

# CLOCK TREE
cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/cts.inputs: $(FLOW_DIR)/3_scan.odb FORCE
	$(call stamp,$< flow/cts.tcl $(ROUTE_COMMON))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.inputs
	$(call route_stage,flow/cts.tcl,cts)

# ROUTING
# Global routing stops the stage on any overflow, and on slack under the floor, before
# detailed routing starts. Detailed routing is two stages of its own, the router's full passes
# and its repair passes on their result, so that a stopped build restarts from the last one, and
# timing is repaired between them.
global-route: $(FLOW_DIR)/5_global_route.odb

$(FLOW_DIR)/route.inputs: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$< flow/route.tcl flow/route_layers.tcl $(ROUTE_COMMON))

$(FLOW_DIR)/5_global_route.odb: $(FLOW_DIR)/route.inputs
	$(call route_stage,flow/route.tcl,route)

route: $(FLOW_DIR)/5_route_eco.odb

$(FLOW_DIR)/detail_route.inputs: $(FLOW_DIR)/5_global_route.odb FORCE
	$(call stamp,$< flow/detail_route.tcl $(ROUTE_COMMON))

$(FLOW_DIR)/5_route_draft.odb: $(FLOW_DIR)/detail_route.inputs
	$(call route_stage,flow/detail_route.tcl,detail_route)

# Timing repair on the extracted full passes: sizing, slew buffers and hold delay cells, whose
# nets lose their wires for the repair passes to route.
$(FLOW_DIR)/route_timing.inputs: $(FLOW_DIR)/5_route_draft.odb FORCE
	$(call stamp,$< flow/route_timing.tcl flow/extract.tcl flow/routed_edit.tcl flow/route_layers.tcl $(ROUTE_COMMON))

$(FLOW_DIR)/5_route_timed.odb: $(FLOW_DIR)/route_timing.inputs
	$(call route_stage,flow/route_timing.tcl,route_timing)

# The repair passes: one incremental pass for the nets without wires, then the router's repair
# passes (flow/drt_steps.tcl).
$(FLOW_DIR)/route_repair.inputs: $(FLOW_DIR)/5_route_timed.odb FORCE
	$(call stamp,$< flow/detail_route_repair.tcl flow/drt_steps.tcl $(ROUTE_COMMON))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route_repair.inputs
	$(call route_stage,flow/detail_route_repair.tcl,detail_route_repair)

# Long wires on setup paths of the repaired route, each net's loads split into clusters behind
# buffers, and hold misses with a delay cell each, on its extraction (flow/route_split.tcl). Only
# the nets of new cells lose their wires, and the next stage routes them incrementally.
$(FLOW_DIR)/route_split.inputs: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,$< flow/route_split.tcl flow/extract.tcl flow/routed_edit.tcl flow/route_layers.tcl $(ROUTE_COMMON))

$(FLOW_DIR)/5_route_split.odb: $(FLOW_DIR)/route_split.inputs
	$(call route_stage,flow/extract.tcl,route_extract,EXTRACT_STAGE=5_route)
	$(call route_stage,flow/route_split.tcl,route_split)

$(FLOW_DIR)/route_split_route.inputs: $(FLOW_DIR)/5_route_split.odb FORCE
	$(call stamp,$< flow/route_split_route.tcl flow/drt_steps.tcl $(ROUTE_COMMON))

$(FLOW_DIR)/5_route_split_routed.odb: $(FLOW_DIR)/route_split_route.inputs
	$(call route_stage,flow/route_split_route.tcl,route_split_route)

# The last hold misses, mended on the routed database's extraction by cells' slower twins of the
# same footprint, and setup misses by faster ones, so that no wire changes (flow/route_eco.tcl).
$(FLOW_DIR)/route_eco.inputs: $(FLOW_DIR)/5_route_split_routed.odb FORCE
	$(call stamp,$< flow/route_eco.tcl flow/extract.tcl flow/routed_edit.tcl $(ROUTE_COMMON))

$(FLOW_DIR)/5_route_eco.odb: $(FLOW_DIR)/route_eco.inputs
	$(call route_stage,flow/extract.tcl,route_split_extract,EXTRACT_STAGE=5_route_split_routed)
	$(call route_stage,flow/route_eco.tcl,route_eco,ROUTED_STAGE=5_route_split_routed)

# FILL AND FINAL VIEWS
finish: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/finish.inputs: $(FLOW_DIR)/5_route_eco.odb FORCE
	$(call stamp,$< flow/finish.tcl $(ROUTE_COMMON))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/finish.inputs
	$(call route_stage,flow/finish.tcl,finish,FINISH_STAGE=5_route_eco)

# SCAN SHIFT
check-scan: $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_scan.py $(FLOW_DIR)/final.v $(FLOW_DIR)/reports/scan_chains.txt \
	  --tech $(TECH_DIR) --work $(FLOW_DIR)/scan_check --models $(MACRO_MODELS)

# The shift simulation must fail on a netlist with one scan input tied low.
check-scan-selftest: $(FLOW_DIR)/final.gds
	@mkdir -p $(SELFTEST_DIR)
	@if $(PYTHON_EXE) scripts/check_scan.py $(FLOW_DIR)/final.v $(FLOW_DIR)/reports/scan_chains.txt --break \
	  --tech $(TECH_DIR) --work $(SELFTEST_DIR)/broken_chain --models $(MACRO_MODELS) > $(SELFTEST_DIR)/broken_chain.log 2>&1; then \
	  cat $(SELFTEST_DIR)/broken_chain.log; echo "check_scan passed a broken chain"; exit 1; fi
	@grep -q "^FAIL  chain" $(SELFTEST_DIR)/broken_chain.log || { cat $(SELFTEST_DIR)/broken_chain.log; \
	  echo "check_scan failed on the broken chain without naming it"; exit 1; }
	@echo "check_scan self-test: the broken chain was caught"
