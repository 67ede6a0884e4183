# KIT UPDATE
KIT_DIR := build/kit_update
ECO_LOG_DIR := $(ECO_DIR)/logs
ECO_HOME := $(KIT_DIR)/flow_home
ECO_COMMON := $(FLOW_COMMON) flow/after_place.tcl flow/fpa/clock.tcl flow/fpa/eco.tcl flow/eco_common.tcl $(SDC) flow/routed_edit.tcl flow/drt_steps.tcl \
  flow/route_layers.tcl

.PHONY: kit-update check-kit-update eco-netlist eco-capacitance eco eco-finish eco-views check-eco-scan

kit-update: $(KIT_DIR)/update.done

$(KIT_DIR)/update.inputs: FORCE
	$(call stamp,scripts/kit_update.py scripts/tech_setup.py)

# The ECO's platform folder is the installed one with the updated views in place of its own.
$(KIT_DIR)/update.done: $(KIT_DIR)/update.inputs
	python3 scripts/kit_update.py --out $(KIT_DIR)
	rm -rf $(ECO_HOME) && mkdir -p $(ECO_HOME)/platforms/asap7
	ln -s $(FLOW_HOME)/util $(ECO_HOME)/util
	for item in lef lib setRC.tcl rcx_patterns.rules openRoad; do \
	  ln -s ../../../asap7/$$item $(ECO_HOME)/platforms/asap7/$$item; done
	for item in gds KLayout; do ln -s $(FLOW_HOME)/platforms/asap7/$$item $(ECO_HOME)/platforms/asap7/$$item; done
	touch $@

check-kit-update: $(KIT_DIR)/update.done
	python3 scripts/check_kit_update.py
	python3 scripts/check_kit_update.py --self-test

# Run an openroad stage of the ECO with its log, its run time and its peak memory. The command
# may start with variable settings, which env applies.
define eco_stage
	@mkdir -p $(ECO_LOG_DIR)
	@/usr/bin/time -o $(ECO_LOG_DIR)/$(2).time -f "$(2) %e s %M kB" env $(1) 2>&1 | tee $(ECO_LOG_DIR)/$(2).log; \
	exit $${PIPESTATUS[0]}
endef

# NETLIST
eco-netlist: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/netlist.inputs: $(FLOW_DIR)/1_synth.v $(KIT_DIR)/update.done FORCE
	$(call stamp,$< flow/eco_netlist.tcl $(ECO_COMMON) $(TECH_DIR)/manifest.txt)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/netlist.inputs
	$(call eco_stage,$(OPENROAD) flow/eco_netlist.tcl,netlist)

# CAPACITANCE ALONE
eco-capacitance: $(ECO_DIR)/reports/capacitance.figures

$(ECO_DIR)/capacitance.inputs: $(FLOW_DIR)/final.gds $(KIT_DIR)/update.done FORCE
	$(call stamp,$(FLOW_DIR)/final.odb flow/eco_capacitance.tcl $(ECO_COMMON) $(KIT_DIR)/asap7/manifest.txt)

$(ECO_DIR)/reports/capacitance.figures: $(ECO_DIR)/capacitance.inputs
	$(call eco_stage,$(OPENROAD) flow/eco_capacitance.tcl,capacitance)

# REPLACEMENT, REPAIR AND INCREMENTAL ROUTE
eco: $(ECO_DIR)/5_route_setup.odb

# Repair reads the capacitance stage's extraction of the frozen layout with the updated rules.
$(ECO_DIR)/eco.inputs: $(FLOW_DIR)/final.gds $(KIT_DIR)/update.done $(ECO_DIR)/reports/capacitance.figures FORCE
	$(call stamp,$(FLOW_DIR)/final.odb $(ECO_DIR)/reports/capacitance.figures flow/eco.tcl flow/eco_estimate.tcl scripts/merge_spef.py $(ECO_COMMON) $(KIT_DIR)/asap7/manifest.txt)

$(ECO_DIR)/5_global_route.odb: $(ECO_DIR)/eco.inputs
	$(call eco_stage,FLOW_HOME=$(ECO_HOME) $(OPENROAD) flow/eco.tcl,eco)

# DETAILED ROUTE
# In a session of its own, on fourteen threads (flow/eco_route.tcl).
$(ECO_DIR)/eco_route.inputs: $(ECO_DIR)/5_global_route.odb FORCE
	$(call stamp,$< flow/eco_route.tcl $(ECO_COMMON))

$(ECO_DIR)/5_eco.def: $(ECO_DIR)/eco_route.inputs
	$(call eco_stage,FLOW_HOME=$(ECO_HOME) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_route.tcl,eco_route)

# The routed ECO layout on the updated kit's LEF alone, with the route guides of the ECO route's
# database
$(ECO_DIR)/rebase.inputs: $(ECO_DIR)/5_eco.def FORCE
	$(call stamp,$< $(ECO_DIR)/5_eco.odb flow/eco_rebase.tcl $(FLOW_COMMON) flow/fpa/eco.tcl)

$(ECO_DIR)/5_route.odb: $(ECO_DIR)/rebase.inputs
	$(call eco_stage,FLOW_HOME=$(ECO_HOME) $(OPENROAD) flow/eco_rebase.tcl,rebase)

# LONG WIRES
# The frozen level's long-wire stages (flow/route_split.tcl, flow/route_split_route.tcl) on the
# ECO's routed layout, which the ECO route routed again from its guides: a net whose wire delay to
# a load is over the limit on a failing setup path has its loads split into clusters behind
# buffers, and a hold miss takes a delay cell, and the nets of the new cells are routed
# incrementally. With nothing to mend, the routed database passes on unchanged.
$(ECO_DIR)/route_split.inputs: $(ECO_DIR)/5_route.odb FORCE
	$(call stamp,$< flow/route_split.tcl flow/extract.tcl $(ECO_COMMON) $(KIT_DIR)/asap7/manifest.txt)

$(ECO_DIR)/5_route_split.odb: $(ECO_DIR)/route_split.inputs
	$(call eco_stage,FLOW_HOME=$(ECO_HOME) FLOW_DIR=$(ECO_DIR) EXTRACT_STAGE=5_route $(OPENROAD) flow/extract.tcl,route_extract)
	$(call eco_stage,FLOW_HOME=$(ECO_HOME) FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/route_split.tcl,route_split)

$(ECO_DIR)/route_split_route.inputs: $(ECO_DIR)/5_route_split.odb FORCE
	$(call stamp,$< flow/route_split_route.tcl $(ECO_COMMON) $(KIT_DIR)/asap7/manifest.txt)

$(ECO_DIR)/5_route_split_routed.odb: $(ECO_DIR)/route_split_route.inputs
	$(call eco_stage,FLOW_HOME=$(ECO_HOME) FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/route_split_route.tcl,route_split_route)

# ROUTED HOLD
# The frozen level's routed-hold stage (flow/extract.tcl, then flow/route_eco.tcl) on the ECO's
# routed layout: the last hold misses get a cell's slower twin of the same outline and pins, and
# setup misses a faster one, so no wire changes. FLOW_HOME gives both scripts the update's LEF, layer RC and extraction rules.
# Their cell timing comes from the installed kit's run-time Liberty, which the update only
# shortens by the banned cells, so every cell of the ECO times the same; a banned twin is not in
# the updated LEF, and route_eco.tcl stops on a twin that it cannot find.
$(ECO_DIR)/route_eco.inputs: $(ECO_DIR)/5_route_split_routed.odb FORCE
	$(call stamp,$< flow/route_eco.tcl flow/extract.tcl $(ECO_COMMON) $(KIT_DIR)/asap7/manifest.txt)

$(ECO_DIR)/5_route_eco.odb: $(ECO_DIR)/route_eco.inputs
	$(call eco_stage,FLOW_HOME=$(ECO_HOME) FLOW_DIR=$(ECO_DIR) EXTRACT_STAGE=5_route_split_routed $(OPENROAD) flow/extract.tcl,route_split_extract)
	$(call eco_stage,FLOW_HOME=$(ECO_HOME) FLOW_DIR=$(ECO_DIR) ROUTED_STAGE=5_route_split_routed $(OPENROAD) flow/route_eco.tcl,route_eco)

# ROUTED SETUP
# The ECO's own last setup repair (flow/eco_route_setup.tcl): up to ten failing paths to each
# endpoint, the launching register included, take faster twins, so again no wire changes.
$(ECO_DIR)/route_setup.inputs: $(ECO_DIR)/5_route_eco.odb FORCE
	$(call stamp,$< flow/eco_route_setup.tcl $(ECO_COMMON) $(KIT_DIR)/asap7/manifest.txt)

$(ECO_DIR)/5_route_setup.odb: $(ECO_DIR)/route_setup.inputs
	$(call eco_stage,FLOW_HOME=$(ECO_HOME) FLOW_DIR=$(ECO_DIR) ROUTED_STAGE=5_route_split_routed $(OPENROAD) flow/eco_route_setup.tcl,route_setup)

# FILL AND FINAL VIEWS
eco-finish: $(ECO_DIR)/final.gds

$(ECO_DIR)/finish.inputs: $(ECO_DIR)/5_route_setup.odb FORCE
	$(call stamp,$< flow/finish.tcl $(ECO_COMMON))

$(ECO_DIR)/final.gds: $(ECO_DIR)/finish.inputs
	$(call eco_stage,FLOW_HOME=$(ECO_HOME) FLOW_DIR=$(ECO_DIR) TECH_DIR=$(KIT_DIR)/tech FINISH_STAGE=5_route_setup $(OPENROAD) flow/finish.tcl,finish)

# ECO CHECK
# The ECO stages write the replacement list and the slacks of the capacitance update alone into
# their reports.
ECO_FROZEN_ODB ?= $(FLOW_DIR)/final.odb
ECO_ODB ?= $(ECO_DIR)/final.odb
ECO_REPLACEMENTS ?= $(ECO_DIR)/reports/eco_replacements.txt
ECO_CAPACITANCE ?= $(ECO_DIR)/reports/capacitance.figures
ECO_SELFTEST_DIR = $(ECO_DIR)/selftest
INSTALLED_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
UPDATED_LEF_DIR := $(KIT_DIR)/asap7/lef
ECO_LIMIT := 0.03

ECO_CHECK = $(OPENROAD_PYTHON) scripts/check_eco.py --frozen $(ECO_FROZEN_ODB) \
  --installed-lef $(INSTALLED_LEF_DIR) --updated-lef $(UPDATED_LEF_DIR) --limit $(ECO_LIMIT)

.PHONY: check-eco check-eco-selftest

check-eco: $(ECO_DIR)/final.gds $(ECO_CAPACITANCE)
	$(ECO_CHECK) --eco $(ECO_ODB) --replacements $(ECO_REPLACEMENTS) --capacitance $(ECO_CAPACITANCE)

# SCAN SHIFT
# The ECO keeps every scan flop and its chain connections, so the chains keep the order that
# fpa's scan stage wrote. check_scan.py's self-test runs on fpa.
check-eco-scan: $(ECO_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_scan.py $(ECO_DIR)/final.v $(FLOW_DIR)/reports/scan_chains.txt \
	  --tech $(KIT_DIR)/tech --work $(ECO_DIR)/scan_check --models $(MACRO_MODELS)

# The ECO check must fail on each fault planted in a copy of the ECO database or its files, and
# name the check that caught it.
define eco_expect_failure
	@echo "check_eco self-test: $(1)"
	@if $(ECO_CHECK) $(2) > $(ECO_SELFTEST_DIR)/$(1).log 2>&1; then \
	  cat $(ECO_SELFTEST_DIR)/$(1).log; echo "check_eco passed on $(1)"; exit 1; fi
	@grep -q "^FAIL  $(3)" $(ECO_SELFTEST_DIR)/$(1).log || { cat $(ECO_SELFTEST_DIR)/$(1).log; \
	  echo "check_eco failed on $(1) without: FAIL  $(3)"; exit 1; }
endef

define eco_plant
	$(OPENROAD_PYTHON) scripts/plant_eco_fault.py $(ECO_ODB) $(ECO_SELFTEST_DIR)/$(1).odb $(1) $(ECO_REPLACEMENTS) \
	  $(INSTALLED_LEF_DIR)
	$(call eco_expect_failure,$(1),--eco $(ECO_SELFTEST_DIR)/$(1).odb \
	  --replacements $(ECO_REPLACEMENTS) --capacitance $(ECO_CAPACITANCE),$(2))
endef

ECO_UNSPOILED = --eco $(ECO_ODB) --replacements $(ECO_REPLACEMENTS)

check-eco-selftest: $(ECO_DIR)/final.gds $(ECO_CAPACITANCE)
	@mkdir -p $(ECO_SELFTEST_DIR); rm -f $(ECO_SELFTEST_DIR)/missing_capacitance.txt
	$(call eco_plant,banned_cell,banned instances)
	$(call eco_plant,macro_moved,macros unchanged)
	$(call eco_plant,grid_shape_removed,power grid below M8 unchanged)
	$(call eco_plant,over_limit,changes beyond replacements)
	$(call eco_expect_failure,missing_capacitance,$(ECO_UNSPOILED) \
	  --capacitance $(ECO_SELFTEST_DIR)/missing_capacitance.txt,capacitance update alone)
	{ cat $(ECO_CAPACITANCE); echo "setup slack -12.5"; } > $(ECO_SELFTEST_DIR)/bad_capacitance.txt
	$(call eco_expect_failure,bad_capacitance,$(ECO_UNSPOILED) \
	  --capacitance $(ECO_SELFTEST_DIR)/bad_capacitance.txt,capacitance update alone)
	@rm -f $(ECO_SELFTEST_DIR)/*.odb
	@echo "check_eco self-test: every fault caught"
