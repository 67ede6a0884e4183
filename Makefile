SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
PYTHON_EXE ?= python3

DESIGN_JSON ?= design.json
export DESIGN_JSON
FLOW_DIR := build/flow/fpa
ECO_DIR := build/flow/fpa_eco
TECH_DIR := build/tech
LOG_DIR := $(FLOW_DIR)/logs
THREADS := 8
# Detailed routing, of fpa and of the ECO, runs alone and is most of a build's time, so it takes
# fourteen threads.
ROUTE_THREADS := 14
SIGNOFF ?= signoff
# The whole sign-off runs of the two levels run side by side.
SIGNOFF_JOBS := 6
OPENROAD := openroad -no_init -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -no_init -exit -python
EARLY_DIR ?= build/signoff_early
CI_TIMES := build/ci_times.txt
comma := ,

RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_COMMON := flow/common.tcl flow/fpa/setup.tcl
SDC := constraints/fpa.func.sdc constraints/fpa.flow.sdc

.PHONY: all ci tech synth floorplan global-place place count picture picture-routed check-floorplan \
  check-floorplan-selftest check-reset-x early eco-early model clean FORCE

all: place

# CONTENT STAMPS
# A stage reruns only when the content of one of its inputs changed: each stamp is rewritten
# only when the checksums of its inputs differ from the last run. Each make writes a scratch file
# of its own, since make signoff runs two makes side by side in one build folder, and with a
# shared name one of them found the file gone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi
endef

# Run an openroad stage with its log, and fail when the tool does.
define openroad_stage
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); \
	$(OPENROAD) $(1) 2>&1 | tee $(LOG_DIR)/$(2).log; status=$${PIPESTATUS[0]}; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(LOG_DIR)/$(2).time; exit $$status
endef

# TECHNOLOGY
tech: $(TECH_DIR)/setup.done

$(TECH_DIR)/setup.inputs: FORCE
	$(call stamp,scripts/tech_setup.py)

$(TECH_DIR)/setup.done: $(TECH_DIR)/setup.inputs
	python3 scripts/tech_setup.py --out $(TECH_DIR)
	touch $@

# SYNTHESIS
synth: $(FLOW_DIR)/1_synth.v

# Synthesis reads only the top and the RTL files of the design file, so the bench's entries
# there do not start a new layout.
$(FLOW_DIR)/synth.design: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(json.dumps({k: d.get(k) for k in ("top", "files", "inc")}))' \
	  $(DESIGN_JSON) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

$(FLOW_DIR)/synth.inputs: $(TECH_DIR)/setup.done $(FLOW_DIR)/synth.design FORCE
	$(call stamp,$(FLOW_DIR)/synth.design $(RTL) flow/synth.tcl flow/fpa/setup.tcl $(TECH_DIR)/manifest.txt)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.inputs
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); \
	yosys -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl; status=$$?; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(LOG_DIR)/synth.time; exit $$status

# FLOORPLAN
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/floorplan.inputs: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/fpa/floorplan.tcl flow/fpa/pdn.tcl $(FLOW_COMMON) $(SDC) $(TECH_DIR)/manifest.txt)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call openroad_stage,flow/floorplan.tcl,floorplan)

# PLACEMENT
global-place: $(FLOW_DIR)/3_global_place.odb

$(FLOW_DIR)/global_place.inputs: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(FLOW_COMMON) $(SDC) $(TECH_DIR)/manifest.txt)

$(FLOW_DIR)/3_global_place.odb: $(FLOW_DIR)/global_place.inputs
	$(call openroad_stage,flow/global_place.tcl,global_place)

place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/place.inputs: $(FLOW_DIR)/3_global_place.odb FORCE
	$(call stamp,$< flow/place.tcl $(FLOW_COMMON) $(SDC) $(TECH_DIR)/manifest.txt)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.inputs
	$(call openroad_stage,flow/place.tcl,place)

# REPORTS
count: $(FLOW_DIR)/3_place.odb
	$(OPENROAD_PYTHON) scripts/count_instances.py $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/3_global_place.odb $<

picture: $(FLOW_DIR)/3_place.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_DIR)/3_place.def doc/images/fpa_placed.png --width 800

# The README's picture: the routed frozen level with its top straps
picture-routed: $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_DIR)/final.def doc/images/fpa_routed.png --width 640

# CHECKS
CHECKED_ODB ?= $(FLOW_DIR)/3_place.odb

check-floorplan: $(CHECKED_ODB)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py flow/fpa/setup.tcl $(FLOW_DIR)/2_floorplan.odb $<

# The floorplan check must fail on each planted fault, for the fault's own reason, and on a
# database that is missing.
SELFTEST_DIR := $(FLOW_DIR)/selftest

define expect_failure
	@echo "check_floorplan self-test: $(1)"
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "check_floorplan passed on $(1)"; exit 1; fi
	@grep -q "$(3)" $(SELFTEST_DIR)/$(1).log || { cat $(SELFTEST_DIR)/$(1).log; echo "check_floorplan failed on $(1) without: $(3)"; exit 1; }
endef

check-floorplan-selftest: $(CHECKED_ODB)
	@mkdir -p $(SELFTEST_DIR); rm -f $(SELFTEST_DIR)/missing.odb
	$(OPENROAD_PYTHON) scripts/plant_floorplan_fault.py $< $(SELFTEST_DIR)/rotated_macro.odb rotated_macro flow/fpa/setup.tcl
	$(call expect_failure,rotated_macro,flow/fpa/setup.tcl $(FLOW_DIR)/2_floorplan.odb $(SELFTEST_DIR)/rotated_macro.odb,^FAIL  macros upright)
	$(OPENROAD_PYTHON) scripts/plant_floorplan_fault.py $< $(SELFTEST_DIR)/cell_in_keepout.odb cell_in_keepout flow/fpa/setup.tcl
	$(call expect_failure,cell_in_keepout,flow/fpa/setup.tcl $(FLOW_DIR)/2_floorplan.odb $(SELFTEST_DIR)/cell_in_keepout.odb,^FAIL  monitor keep-out and halo free of instances)
	$(OPENROAD_PYTHON) scripts/plant_floorplan_fault.py $< $(SELFTEST_DIR)/m2_wire_in_keepout.odb m2_wire_in_keepout flow/fpa/setup.tcl
	$(call expect_failure,m2_wire_in_keepout,flow/fpa/setup.tcl $(FLOW_DIR)/2_floorplan.odb $(SELFTEST_DIR)/m2_wire_in_keepout.odb,^FAIL  monitor keep-out free of M1 to M3 shapes)
	$(OPENROAD_PYTHON) scripts/plant_floorplan_fault.py $< $(SELFTEST_DIR)/grown_netlist.odb grown_netlist flow/fpa/setup.tcl
	$(call expect_failure,grown_netlist,flow/fpa/setup.tcl $(FLOW_DIR)/2_floorplan.odb $(SELFTEST_DIR)/grown_netlist.odb,^FAIL  instances as planned)
	sed 's/^set start_utilization .*/set start_utilization 0.45/' flow/fpa/setup.tcl > $(SELFTEST_DIR)/setup.tcl
	$(call expect_failure,start_utilization,$(SELFTEST_DIR)/setup.tcl $(FLOW_DIR)/2_floorplan.odb $<,^FAIL  starting utilization)
	sed 's/^set signal_layers .*/set signal_layers M2-M9/' flow/fpa/setup.tcl > $(SELFTEST_DIR)/layers.tcl
	$(call expect_failure,signal_layers,$(SELFTEST_DIR)/layers.tcl $(FLOW_DIR)/2_floorplan.odb $<,^FAIL  routing layers)
	$(call expect_failure,missing_database,flow/fpa/setup.tcl $(FLOW_DIR)/2_floorplan.odb $(SELFTEST_DIR)/missing.odb,cannot read)
	$(OPENROAD_PYTHON) scripts/plant_floorplan_fault.py $(FLOW_DIR)/2_floorplan.odb $(SELFTEST_DIR)/die_grown.odb die_grown flow/fpa/setup.tcl
	$(call expect_failure,die_grown,flow/fpa/setup.tcl $(SELFTEST_DIR)/die_grown.odb $<,^FAIL  outline is 4:3 and as fixed)
	$(OPENROAD_PYTHON) scripts/plant_floorplan_fault.py $< $(SELFTEST_DIR)/slvt_cells.odb slvt_cells flow/fpa/setup.tcl
	$(call expect_failure,slvt_cells,flow/fpa/setup.tcl $(FLOW_DIR)/2_floorplan.odb $(SELFTEST_DIR)/slvt_cells.odb --final,^FAIL  SLVT share)
	@echo "check_floorplan self-test: every fault caught"

# Four-state simulation of the netlist from reset, and its self-test on a floating output.
check-reset-x: $(FLOW_DIR)/1_synth.v
	python3 scripts/check_reset_x.py --netlist $< --out build/reset_x
	python3 scripts/check_reset_x.py --netlist $< --out build/reset_x --self-test

early: $(CHECKED_ODB)
	$(SIGNOFF) run signoff/fpa.toml --early $< --out $(EARLY_DIR)

# The ECO level is judged early on its synthesized netlist, the frozen one with the banned
# cells replaced.
eco-early: $(ECO_DIR)/1_synth.v
	$(SIGNOFF) run signoff/fpa_eco.toml --early $< --out $(EARLY_DIR)_eco

# SIGN-OFF
# Every level from the checkout to GDS, the ECO included, then signoff on both levels and our
# own checks. Once the frozen layout exists, its views, checks and sign-off run beside the ECO's
# layout and then the ECO's checks, so that a build that resumes with both layouts done runs the
# two levels' sign-off side by side. Each level's sign-off run reads only its layout and netlist,
# so it starts with its views and our checks, beside them. Every step runs even after another
# failed, and the summary lists each step's exit status and time, with signoff's verdict.
SIGNOFF_STEPS := build/signoff_steps
SIGNOFF_SUMMARY := $(SIGNOFF_STEPS)/summary.txt
RECORD ?=

define signoff_step
	@mkdir -p $(SIGNOFF_STEPS); start=$$(date +%s); $(1) > $(SIGNOFF_STEPS)/$(2).log 2>&1; status=$$?; \
	verdict=$$(grep -o "SIGNOFF [A-Z]*" $(SIGNOFF_STEPS)/$(2).log | tail -1); \
	echo "$(2) $$status $$(( $$(date +%s) - start )) s $$verdict" | tee -a $(SIGNOFF_SUMMARY)
endef

.PHONY: signoff signoff-fpa signoff-fpa-checks signoff-fpa-run signoff-eco signoff-eco-layout \
  signoff-eco-checks signoff-eco-own-checks signoff-eco-run check-final check-eco-final

signoff:
	@mkdir -p $(SIGNOFF_STEPS); rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_step,$(MAKE) finish,fpa_layout)
	$(MAKE) -j2 signoff-fpa signoff-eco
	@echo "SIGN-OFF STEPS"; cat $(SIGNOFF_SUMMARY)
	@awk '$$2 != 0 {failed = 1} END {exit failed}' $(SIGNOFF_SUMMARY)

signoff-fpa:
	$(MAKE) -j2 signoff-fpa-checks signoff-fpa-run

signoff-fpa-checks:
	$(call signoff_step,$(MAKE) views,fpa_views)
	$(call signoff_step,$(MAKE) check-scan check-scan-selftest,fpa_scan_shift)
	$(call signoff_step,$(MAKE) check-final,fpa_layout_checks)
	$(call signoff_step,$(MAKE) check-reset-x,fpa_reset_x)

signoff-fpa-run:
	$(call signoff_step,$(SIGNOFF) run signoff/fpa.toml -j $(SIGNOFF_JOBS) $(RECORD),fpa_signoff)

signoff-eco:
	$(MAKE) signoff-eco-layout
	$(MAKE) signoff-eco-checks

signoff-eco-layout:
	$(call signoff_step,$(MAKE) check-kit-update,kit_update)
	$(call signoff_step,$(MAKE) eco-netlist eco-capacitance eco-finish,fpa_eco_layout)

signoff-eco-checks:
	$(MAKE) -j2 signoff-eco-own-checks signoff-eco-run

signoff-eco-own-checks:
	$(call signoff_step,$(MAKE) eco-views,fpa_eco_views)
	$(call signoff_step,$(MAKE) check-eco check-eco-selftest,fpa_eco_check)
	$(call signoff_step,$(MAKE) check-eco-scan,fpa_eco_scan_shift)
	$(call signoff_step,$(MAKE) check-eco-final,fpa_eco_layout_checks)

signoff-eco-run:
	$(call signoff_step,$(SIGNOFF) run signoff/fpa_eco.toml -j $(SIGNOFF_JOBS) $(RECORD),fpa_eco_signoff)

# RELEASE
# The release bars of signoff on both levels. signoff compares a release run's figures with
# runs/signoff.csv and will not record in the same run, so these follow a recorded run of each
# level (make signoff RECORD=--record) and its committed record. Each release run writes its
# reports to a folder of its own, so that the recorded run's reports stay beside it, and a level's
# release run can start once its own record is committed.
.PHONY: signoff-release signoff-release-fpa signoff-release-eco

signoff-release:
	@mkdir -p $(SIGNOFF_STEPS); touch $(SIGNOFF_SUMMARY); sed -i '/_release /d' $(SIGNOFF_SUMMARY)
	$(MAKE) -j2 signoff-release-fpa signoff-release-eco
	@grep "_release " $(SIGNOFF_SUMMARY)
	@! grep "_release " $(SIGNOFF_SUMMARY) | grep -v " 0 .* SIGNOFF PASS$$"

signoff-release-fpa:
	$(call signoff_step,$(SIGNOFF) run signoff/fpa.toml -j $(SIGNOFF_JOBS) --release --out build/signoff_release/fpa,fpa_release)

signoff-release-eco:
	$(call signoff_step,$(SIGNOFF) run signoff/fpa_eco.toml -j $(SIGNOFF_JOBS) --release --out build/signoff_release/fpa_eco,fpa_eco_release)

# Floorplan, scan, SLVT share and size of the routed layouts
check-final: $(FLOW_DIR)/final.gds
	$(OPENROAD_PYTHON) scripts/check_floorplan.py flow/fpa/setup.tcl $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/final.odb --final

check-eco-final: $(ECO_DIR)/final.gds
	$(OPENROAD_PYTHON) scripts/check_floorplan.py flow/fpa/setup.tcl $(FLOW_DIR)/2_floorplan.odb $(ECO_DIR)/final.odb --final

# CONTINUOUS INTEGRATION
# Each step is timed into $(CI_TIMES).
define timed
	@start=$$(date +%s); $(1); status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(CI_TIMES); exit $$status
endef

ci:
	@mkdir -p $(dir $(CI_TIMES)); rm -f $(CI_TIMES)
	$(call timed,$(SIGNOFF) run signoff/fpa.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,signoff_function)
	$(call timed,$(MAKE) place,flow_through_place)
	$(call timed,$(MAKE) early,signoff_early)
	$(call timed,$(MAKE) check-floorplan,check_floorplan)
	$(call timed,$(MAKE) check-floorplan-selftest,check_floorplan_selftest)
	$(call timed,$(MAKE) check-reset-x,check_reset_x)
	$(call timed,$(MAKE) eco-netlist,eco_netlist)
	$(call timed,$(MAKE) eco-early,signoff_eco_early)
	@cat $(LOG_DIR)/*.time $(CI_TIMES)

model:
	$(MAKE) -C model

clean:
	rm -rf $(FLOW_DIR) $(TECH_DIR)

FORCE:
include flow/route.mk
include flow/eco.mk
include flow/views.mk
