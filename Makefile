# ============================================================================
# Makefile : Cairns-CQF builds, flow stages and checks
# ============================================================================

PROJECT_ROOT := $(CURDIR)
BUILD        := $(PROJECT_ROOT)/build
FLOW_BUILD   ?= $(BUILD)/flow
PYTHON       ?= python3
STAGE        := $(PYTHON) $(PROJECT_ROOT)/flow/scripts/stage.py
FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 is barred so that flops map to DFFHQN, which has a scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: all model ci-flow early place check-floorplan
all: place

model:
	$(MAKE) -C model/murphi model

# ============================================================================
# Flow stages
# ============================================================================

# Files listed by a design description
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

PLATFORM_MK       := flow/platform/asap7.mk
FLOORPLAN_SCRIPTS := flow/scripts/pins.tcl flow/scripts/scan_swap.tcl flow/scripts/set_rc.tcl
PLACE_SCRIPTS     := flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl

# orfs LEVEL TARGETS: ORFS for one level, results in build/flow/LEVEL
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  RESULTS_DIR=$(FLOW_BUILD)/$(1) \
  LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
  OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' \
  $(2)

# ----------------------------------------------------------------------------
# cqf_port
# ----------------------------------------------------------------------------
PORT      := $(FLOW_BUILD)/cqf_port
PORT_JSON ?= designs/cqf_port.json
PORT_RTL   = $(call design_files,$(PORT_JSON))
PORT_ORFS  = $(call orfs,cqf_port,DESIGN_JSON=$(PROJECT_ROOT)/$(PORT_JSON) $(1))

.PHONY: port-synth port-floorplan port-place port-cts port-route port-eco port-final port-abstract port-typical port-report port-cts-views
port-synth:
	@mkdir -p $(PORT)
	@$(STAGE) $(PORT)/synth.stamp --key '$(DONT_USE)' \
	  --input $(PORT_JSON) $(PORT_RTL) flow/cqf_port/func.sdc \
	  --settings flow/cqf_port/config.mk:-,Synthesis '$(PLATFORM_MK):-,Libraries and corners,Synthesis' \
	  --output $(PORT)/1_synth.odb -- \
	  $(call PORT_ORFS,do-yosys-canonicalize do-yosys do-1_synth)

port-floorplan: port-synth
	@$(STAGE) $(PORT)/floorplan.stamp --after $(PORT)/synth.stamp \
	  --input flow/cqf_port/floorplan.tcl flow/cqf_port/pdn.tcl $(FLOORPLAN_SCRIPTS) \
	  --settings flow/cqf_port/config.mk:Floorplan $(PLATFORM_MK):Floorplan \
	  --output $(PORT)/2_floorplan.odb -- \
	  $(call PORT_ORFS,do-floorplan)

port-place: port-floorplan
	@$(STAGE) $(PORT)/place.stamp --after $(PORT)/floorplan.stamp \
	  --input $(PLACE_SCRIPTS) \
	  --settings flow/cqf_port/config.mk:Placement $(PLATFORM_MK):Placement \
	  --output $(PORT)/3_place.odb -- \
	  $(call PORT_ORFS,do-place)

port-cts: port-place
	@$(STAGE) $(PORT)/cts.stamp --after $(PORT)/place.stamp \
	  --input flow/scripts/cts_repair.tcl flow/scripts/set_rc.tcl \
	  --settings flow/cqf_port/config.mk:'Clock tree' '$(PLATFORM_MK):Clock tree' \
	  --output $(PORT)/4_cts.odb -- \
	  $(call PORT_ORFS,do-cts)

port-route: port-cts
	@$(STAGE) $(PORT)/route.stamp --after $(PORT)/cts.stamp --input flow/scripts/route_margin.tcl \
	  --settings flow/cqf_port/config.mk:Routing $(PLATFORM_MK):Routing \
	  --output $(PORT)/5_route.odb -- \
	  $(call PORT_ORFS,do-route)

# ORFS finishes from 5_route.odb, its copy of the router's 5_3_fillcell.odb.
# The ECO reads 5_3_fillcell.odb and its result replaces 5_route.odb, so a
# rerun of the ECO starts from the router's result again, never its own.
port-eco: port-route
	@$(STAGE) $(PORT)/eco.stamp --after $(PORT)/route.stamp \
	  --input flow/scripts/eco.tcl flow/scripts/eco_extract.tcl \
	  --settings flow/cqf_port/config.mk:ECO \
	  --output $(PORT)/5_4_eco.odb -- sh -c "\
	  $(call PORT_ORFS,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco) && \
	  cp $(PORT)/5_4_eco.odb $(PORT)/5_route.odb"

port-final: port-eco
	@$(STAGE) $(PORT)/final.stamp --after $(PORT)/eco.stamp \
	  --settings flow/cqf_port/config.mk:Finishing $(PLATFORM_MK):Finishing \
	  --output $(PORT)/6_final.odb $(PORT)/6_final.gds $(PORT)/6_final.v -- \
	  $(call PORT_ORFS,do-finish do-gds)

port-report: port-place
	$(call PORT_ORFS,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  REPORT_PATHS_TCL=$(PROJECT_ROOT)/flow/cqf_port/paths.tcl)

# The routed partition's views for the top, one corner a session
port-abstract: port-final
	@$(STAGE) $(PORT)/abstract.stamp --after $(PORT)/final.stamp --input flow/scripts/abstract.tcl \
	  --output $(PORT)/cqf_port.lef $(PORT)/cqf_port_slow.lib $(PORT)/cqf_port_fast.lib -- sh -c "\
	  $(call PORT_ORFS,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_STAGE=6_final ABSTRACT_CORNER=fast) && \
	  $(call PORT_ORFS,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_STAGE=6_final ABSTRACT_CORNER=slow)"

# Views of the partition after its clock tree, so that the top can start
# while the partition routes. Its LEF is the routed one's: the outline and
# pins are fixed at the floorplan. make -o port-abstract top-route
# PORT_VIEWS_DIR=... takes the top through routing on them.
PORT_CTS_VIEWS := $(FLOW_BUILD)/cqf_port_cts
port-cts-views: port-cts
	@mkdir -p $(PORT_CTS_VIEWS)
	$(call PORT_ORFS,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_cts_fast \
	  ABSTRACT_STAGE=4_cts ABSTRACT_CORNER=fast ABSTRACT_DIR=$(PORT_CTS_VIEWS))
	$(call PORT_ORFS,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_cts_slow \
	  ABSTRACT_STAGE=4_cts ABSTRACT_CORNER=slow ABSTRACT_DIR=$(PORT_CTS_VIEWS))
	cp $(PORT)/cts.stamp $(PORT_CTS_VIEWS)/abstract.stamp

# Sign-off also wants a typical view, which the top's flow does not read.
# TYPICAL_LIB_FILES is expanded inside ORFS, where the platform defines it.
port-typical: port-final
	@$(STAGE) $(PORT)/typical.stamp --after $(PORT)/final.stamp --input flow/scripts/abstract.tcl \
	  --output $(PORT)/cqf_port_typical.lib -- \
	  $(call PORT_ORFS,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_STAGE=6_final ABSTRACT_CORNER=typical \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)')

# ----------------------------------------------------------------------------
# cqf_top
# ----------------------------------------------------------------------------
TOP       := $(FLOW_BUILD)/cqf_top
TOP_JSON  ?= design.json
TOP_RTL    = $(call design_files,$(TOP_JSON))
PORT_VIEWS_DIR ?= $(PORT)
TOP_ORFS   = $(call orfs,cqf_top,DESIGN_JSON=$(PROJECT_ROOT)/$(TOP_JSON) PORT_VIEWS=$(PORT_VIEWS_DIR) $(1))

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-report
top-synth: port-abstract
	@mkdir -p $(TOP)
	@$(STAGE) $(TOP)/synth.stamp --after $(PORT_VIEWS_DIR)/abstract.stamp --key '$(DONT_USE)' \
	  --input $(TOP_JSON) $(TOP_RTL) flow/cqf_top/func.sdc \
	  --settings 'flow/cqf_top/config.mk:-,Macros and the partition,Synthesis' '$(PLATFORM_MK):-,Libraries and corners,Synthesis' \
	  --output $(TOP)/1_synth.odb -- \
	  $(call TOP_ORFS,do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	@$(STAGE) $(TOP)/floorplan.stamp --after $(TOP)/synth.stamp \
	  --input flow/cqf_top/floorplan.tcl flow/cqf_top/pdn.tcl $(FLOORPLAN_SCRIPTS) \
	  --settings flow/cqf_top/config.mk:Floorplan $(PLATFORM_MK):Floorplan \
	  --output $(TOP)/2_floorplan.odb -- \
	  $(call TOP_ORFS,do-floorplan)

top-place: top-floorplan
	@$(STAGE) $(TOP)/place.stamp --after $(TOP)/floorplan.stamp \
	  --input $(PLACE_SCRIPTS) \
	  --settings flow/cqf_top/config.mk:Placement $(PLATFORM_MK):Placement \
	  --output $(TOP)/3_place.odb -- \
	  $(call TOP_ORFS,do-place)

top-cts: top-place
	@$(STAGE) $(TOP)/cts.stamp --after $(TOP)/place.stamp \
	  --input flow/scripts/clock_branches.tcl flow/scripts/clock_balance.tcl flow/scripts/top_cts.tcl \
	    flow/scripts/cts_repair.tcl flow/scripts/set_rc.tcl \
	  --settings flow/cqf_top/config.mk:'Clock tree' '$(PLATFORM_MK):Clock tree' \
	  --output $(TOP)/4_cts.odb -- \
	  $(call TOP_ORFS,do-cts)

top-route: top-cts
	@$(STAGE) $(TOP)/route.stamp --after $(TOP)/cts.stamp \
	  --input flow/scripts/clear_ndr.tcl flow/scripts/top_global_route.tcl \
	  --settings flow/cqf_top/config.mk:Routing $(PLATFORM_MK):Routing \
	  --output $(TOP)/5_route.odb -- sh -c "\
	  $(call TOP_ORFS,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_global_route.tcl RUN_LOG_NAME_STEM=5_1_grt) && \
	  $(call TOP_ORFS,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)"

# As port-eco
top-eco: top-route
	@$(STAGE) $(TOP)/eco.stamp --after $(TOP)/route.stamp \
	  --input flow/scripts/eco.tcl flow/scripts/eco_extract.tcl \
	  --settings flow/cqf_top/config.mk:ECO \
	  --output $(TOP)/5_4_eco.odb -- sh -c "\
	  $(call TOP_ORFS,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco) && \
	  cp $(TOP)/5_4_eco.odb $(TOP)/5_route.odb"

top-final: top-eco
	@$(STAGE) $(TOP)/final.stamp --after $(TOP)/eco.stamp \
	  --input flow/scripts/top_layer_rc.tcl \
	  --settings flow/cqf_top/config.mk:Finishing $(PLATFORM_MK):Finishing \
	  --output $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/6_final.v -- \
	  $(call TOP_ORFS,do-finish do-gds)

top-report: top-place
	$(call TOP_ORFS,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  REPORT_PATHS_TCL=$(PROJECT_ROOT)/flow/cqf_top/paths.tcl)

place: port-place top-place

# ============================================================================
# Sign-off
# ============================================================================

# Both levels to GDS with their views, then the sign-off command on each
# (the partition first, since the top reads its run) and the own scripts.
# A level that fails does not stop the rest; the target fails at the end.
.PHONY: signoff views signoff-port signoff-top
views: port-abstract port-typical top-final

signoff-port: port-abstract port-typical
	signoff run signoff/cqf_port.toml --out $(BUILD)/signoff/cqf_port

signoff-top: top-final
	signoff run signoff/cqf_top.toml --out $(BUILD)/signoff/cqf_top

signoff: views
	@status=0; \
	$(MAKE) --no-print-directory signoff-port || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of each mode,
# for each level, under build/handoff. The top's timing views are written
# one corner a session, as the partition's are.
HANDOFF := $(BUILD)/handoff
TOP_VIEW = $(call TOP_ORFS,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/abstract.tcl \
  RUN_LOG_NAME_STEM=abstract_$(1) ABSTRACT_STAGE=6_final ABSTRACT_CORNER=$(1) ABSTRACT_DIR=$(HANDOFF)/cqf_top $(2))

.PHONY: handoff
handoff: port-abstract port-typical top-final
	@mkdir -p $(HANDOFF)/cqf_port $(HANDOFF)/cqf_top
	cp $(PORT)/6_final.gds $(PORT)/6_final.v $(PORT)/6_final.spef $(PORT)/cqf_port.lef \
	  $(PORT)/cqf_port_slow.lib $(PORT)/cqf_port_fast.lib $(PORT)/cqf_port_typical.lib \
	  flow/cqf_port/func.sdc flow/cqf_port/shift.sdc $(HANDOFF)/cqf_port/
	cp $(TOP)/6_final.gds $(TOP)/6_final.v $(TOP)/6_final.spef \
	  flow/cqf_top/func.sdc flow/cqf_top/shift.sdc $(HANDOFF)/cqf_top/
	$(call TOP_VIEW,fast)
	$(call TOP_VIEW,slow)
	$(call TOP_VIEW,typical,TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_SLOW_LIBS)')
	ls -l $(HANDOFF)/cqf_port $(HANDOFF)/cqf_top

# ============================================================================
# Checks
# ============================================================================

# CI: the partition through global placement, then its constraints, macros,
# supplies, floorplan and scan targets
CI_CHECK = $(call PORT_ORFS,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$(1) CI_STEP=$(1))

ci-flow: port-floorplan
	@$(STAGE) $(PORT)/global_place.stamp --after $(PORT)/floorplan.stamp \
	  --input flow/scripts/scan_stitch.tcl \
	  --settings flow/cqf_port/config.mk:Placement $(PLATFORM_MK):Placement \
	  --output $(PORT)/3_3_place_gp.odb -- \
	  $(call PORT_ORFS,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call CI_CHECK,supply)
	$(call CI_CHECK,func)
	$(call CI_CHECK,shift)
	openroad -python -exit scripts/check_floorplan.py cqf_port $(PORT) 3_3_place_gp

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py cqf_port $(PORT)
	openroad -python -exit scripts/check_floorplan.py cqf_top $(TOP)

# Constraints and taps of each placed level, against its sign-off limits
early:
	signoff run signoff/cqf_port.toml --early $(PORT)/3_place.odb
	signoff run signoff/cqf_top.toml --early $(TOP)/3_place.odb

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci check-floorplan-bad early-port early-top

# The test command: both levels' function checks beside the partition's
# flow, its checks and the early constraint runs
ci:
	bash scripts/ci.sh

# The floorplan check must fail on the partition with one pin moved
check-floorplan-bad: ci-flow
	@mkdir -p $(BUILD)/ci
	openroad -python -exit tests/cases/floorplan_bad/move_pin.py $(PORT) $(BUILD)/ci/floorplan_bad 3_3_place_gp
	! openroad -python -exit scripts/check_floorplan.py cqf_port $(BUILD)/ci/floorplan_bad 3_3_place_gp \
	  > $(BUILD)/ci/floorplan_bad.log 2>&1
	grep -q "FAIL  every pin on its edge (1 wrong: mac_rx_valid" $(BUILD)/ci/floorplan_bad.log

early-port: ci-flow
	signoff run signoff/cqf_port.toml --early $(PORT)/3_3_place_gp.odb

# The top is not placed in CI: its synthesized netlist stands in
early-top: top-synth port-typical
	signoff run signoff/cqf_top.toml --early $(TOP)/1_2_yosys.v

# ============================================================================
# Further targets
# ============================================================================
-include $(sort $(wildcard mk/*.mk))
