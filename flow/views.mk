# HAND-OFF VIEWS
# Each level's views come from its finished layout: the GDS, netlist and SPEF that the finish
# stage wrote, the abstract, a timing model for each corner, the scan DEF, the SDC of each mode
# and a manifest.
# They are read back at once, so that a hand-off never leaves with a view that does not read.
VIEWS_CORNERS := SS TT FF
VIEWS_THREADS := 4
VIEWS_OPENROAD := openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_CHECK := $(PYTHON_EXE) scripts/check_views.py --jobs $(VIEWS_THREADS)
VIEWS_RUN ?=

.PHONY: views eco-views check-views check-eco-views check-views-selftest check-eco-views-selftest \
  views-placed check-views-placed check-views-placed-selftest

# Arguments: flow folder, stage, run-time Liberty folder, FLOW_HOME, level, sign-off
# configuration, clocks (propagated or ideal), the SPEF's extraction rules, which an estimate
# has none of, and the scan stage's chain report.
define write_views
	@rm -rf $(1)/views; mkdir -p $(1)/views $(1)/logs
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views: $(5) $$corner"; \
	  CORNER=$$corner VIEWS_STAGE=$(2) VIEWS_DIR=$(1)/views FLOW_DIR=$(1) TECH_DIR=$(3) FLOW_HOME=$(4) \
	    VIEWS_CLOCKS=$(7) SCAN_REPORT=$(9) $(VIEWS_OPENROAD) flow/views.tcl > $(1)/logs/views_$$corner.log 2>&1 || { tail -20 $(1)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(1)/$(2).gds $(1)/views/$(5).gds
	cp $(1)/$(2).v $(1)/views/$(5).v
	cp $(1)/$(2).spef $(1)/views/$(5).spef
	cp constraints/fpa.func.sdc constraints/fpa.shift.sdc $(1)/views/
	python3 scripts/views_manifest.py --views $(1)/views --level $(5) --database $(1)/$(2).odb \
	  --signoff $(6) --run "$(VIEWS_RUN)" --clocks $(7) $(if $(8),--rules $(8))
	ls -l $(1)/views
endef

# Arguments: views folder, level, run-time Liberty folder, FLOW_HOME, work folder
define check_views
	$(VIEWS_CHECK) --views $(1) --level $(2) --tech $(3) --flow-home $(4) --work $(5)
endef

# SELF-TEST
# Each check must fail on a copy of the views with one fault, and name the fault. The copy's
# manifest is brought up to date, except where the manifest itself is the fault, so that the
# other checks pass. Arguments: views folder, level, run-time Liberty folder, FLOW_HOME,
# self-test folder.
# A fault that picks its own object, such as a scan flop, writes its name to FAULT.expect, and
# that name stands for the eighth argument when it is empty.
define views_fault
	@echo "check_views self-test: $(6)"
	@rm -rf $(5)/$(6) $(5)/$(6).work $(5)/$(6).expect
	@$(PYTHON_EXE) scripts/views_spoil.py --views $(1) --level $(2) --out $(5)/$(6) --expect $(5)/$(6).expect $(6)
	@if $(VIEWS_CHECK) --views $(5)/$(6) --level $(2) --tech $(3) --flow-home $(4) --work $(5)/$(6).work \
	    > $(5)/$(6).log 2>&1; then cat $(5)/$(6).log; echo "check_views passed on $(6)"; exit 1; fi
	@grep -q "^FAIL  $(7)" $(5)/$(6).log || { cat $(5)/$(6).log; \
	  echo "check_views failed on $(6) without: FAIL  $(7)"; exit 1; }
	@name="$(8)"; if [ -z "$$name" ]; then name=$$(cat $(5)/$(6).expect) || exit 1; fi; \
	  grep -A20 "^FAIL  $(7)" $(5)/$(6).log | grep -q -F "$$name" || { cat $(5)/$(6).log; \
	  echo "check_views failed on $(6) without naming $$name"; exit 1; }
	@grep "^FAIL" $(5)/$(6).log | sed 's/^/    /'
endef

define check_views_selftest
	$(call views_fault,$(1),$(2),$(3),$(4),$(5),manifest_stale,manifest lists every view,fpa.shift.sdc)
	$(call views_fault,$(1),$(2),$(3),$(4),$(5),model_missing,views present,fpa_FF.lib)
	$(call views_fault,$(1),$(2),$(3),$(4),$(5),netlist_port_renamed,LEF$(comma) netlist and models,reg_we)
	$(call views_fault,$(1),$(2),$(3),$(4),$(5),lef_pin_moved,GDS pin shapes match the LEF,dir_req_valid)
	$(call views_fault,$(1),$(2),$(3),$(4),$(5),gds_outline_grown,GDS outline matches the LEF,outline)
	$(call views_fault,$(1),$(2),$(3),$(4),$(5),gds_label_missing,GDS pin labels match the LEF,drn_rd_valid: no label)
	$(call views_fault,$(1),$(2),$(3),$(4),$(5),liberty_cell_renamed,model links and times in a top (TT),cell)
	$(call views_fault,$(1),$(2),$(3),$(4),$(5),liberty_arc_changed,Liberty against flat timing (SS),dir_req_valid setup)
	$(call views_fault,$(1),$(2),$(3),$(4),$(5),liberty_early_late,Liberty against flat timing (TT),dir_vrd_valid early)
	$(call views_fault,$(1),$(2),$(3),$(4),$(5),scan_order_swapped,scan DEF matches the chains traced in the netlist,)
	$(call views_fault,$(1),$(2),$(3),$(4),$(5),spef_cut,netlist$(comma) SPEF and SDC in sta (func SS),SPEF)
	$(call views_fault,$(1),$(2),$(3),$(4),$(5),sdc_unknown_port,netlist$(comma) SPEF and SDC in sta (shift FF),no_such_port)
	@echo "check_views self-test: every fault caught"
endef

# FPA
FPA_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

views: $(FLOW_DIR)/final.gds
	$(call write_views,$(FLOW_DIR),final,$(TECH_DIR),$(FLOW_HOME),fpa,signoff/fpa.toml,propagated,$(FPA_RULES),$(FLOW_DIR)/reports/scan_chains.txt)
	$(call check_views,$(FLOW_DIR)/views,fpa,$(TECH_DIR),$(FLOW_HOME),$(FLOW_DIR)/views_check)

check-views:
	$(call check_views,$(FLOW_DIR)/views,fpa,$(TECH_DIR),$(FLOW_HOME),$(FLOW_DIR)/views_check)

check-views-selftest:
	@mkdir -p $(FLOW_DIR)/views_selftest
	$(call check_views_selftest,$(FLOW_DIR)/views,fpa,$(TECH_DIR),$(FLOW_HOME),$(FLOW_DIR)/views_selftest)

# FPA_ECO
# The ECO's views are timed on the updated kit: its Liberty folder, and FLOW_HOME for the LEF,
# the layer map and the extraction rules. The ECO moves no scan flop, so its chains are held to
# the report of fpa's scan stage.
ECO_RULES = $(ECO_HOME)/platforms/asap7/rcx_patterns.rules

eco-views: $(ECO_DIR)/final.gds
	$(call write_views,$(ECO_DIR),final,$(KIT_DIR)/tech,$(ECO_HOME),fpa_eco,signoff/fpa_eco.toml,propagated,$(ECO_RULES),$(FLOW_DIR)/reports/scan_chains.txt)
	$(call check_views,$(ECO_DIR)/views,fpa_eco,$(KIT_DIR)/tech,$(ECO_HOME),$(ECO_DIR)/views_check)

check-eco-views:
	$(call check_views,$(ECO_DIR)/views,fpa_eco,$(KIT_DIR)/tech,$(ECO_HOME),$(ECO_DIR)/views_check)

check-eco-views-selftest:
	@mkdir -p $(ECO_DIR)/views_selftest
	$(call check_views_selftest,$(ECO_DIR)/views,fpa_eco,$(KIT_DIR)/tech,$(ECO_HOME),$(ECO_DIR)/views_selftest)

# PLACED VIEWS
# The same views and checks on a copy of a placed database with its scan chains (3_scan or
# 4_cts), with the placement estimate for parasitics, so that the scripts can run before a
# routed layout exists. Clocks are ideal unless PLACED_CLOCKS=propagated, which suits 4_cts and
# its clock tree. Their figures are estimates and are not handed off. The database is copied,
# not made, so this never starts a flow stage.
PLACED_DIR := build/views_dev/fpa
PLACED_STAGE ?= 3_scan
PLACED_CLOCKS ?= ideal
PLACED_ODB ?= $(FLOW_DIR)/$(PLACED_STAGE).odb
PLACED_SCAN_REPORT ?= $(dir $(PLACED_ODB))reports/scan_chains.txt

views-placed:
	@test -f $(PLACED_ODB) || { echo "views-placed: $(PLACED_ODB) is missing"; exit 1; }
	@test -f $(PLACED_SCAN_REPORT) || { echo "views-placed: $(PLACED_SCAN_REPORT) is missing"; exit 1; }
	@mkdir -p $(PLACED_DIR)/logs $(PLACED_DIR)/reports
	cp -p $(PLACED_ODB) $(PLACED_DIR)/$(PLACED_STAGE).odb
	cp -p $(PLACED_SCAN_REPORT) $(PLACED_DIR)/reports/scan_chains.txt
	cp -p $(dir $(PLACED_SCAN_REPORT))scan_order.txt $(PLACED_DIR)/reports/scan_order.txt
	FLOW_DIR=$(PLACED_DIR) TECH_DIR=$(TECH_DIR) VIEWS_STAGE=$(PLACED_STAGE) $(VIEWS_OPENROAD) scripts/views_placed.tcl \
	  > $(PLACED_DIR)/logs/placed.log 2>&1 || { tail -20 $(PLACED_DIR)/logs/placed.log; exit 1; }
	$(call write_views,$(PLACED_DIR),$(PLACED_STAGE),$(TECH_DIR),$(FLOW_HOME),fpa,signoff/fpa.toml,$(PLACED_CLOCKS),,$(PLACED_DIR)/reports/scan_chains.txt)
	$(call check_views,$(PLACED_DIR)/views,fpa,$(TECH_DIR),$(FLOW_HOME),$(PLACED_DIR)/views_check)

check-views-placed:
	$(call check_views,$(PLACED_DIR)/views,fpa,$(TECH_DIR),$(FLOW_HOME),$(PLACED_DIR)/views_check)

check-views-placed-selftest:
	@mkdir -p $(PLACED_DIR)/views_selftest
	$(call check_views_selftest,$(PLACED_DIR)/views,fpa,$(TECH_DIR),$(FLOW_HOME),$(PLACED_DIR)/views_selftest)
