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
PORT_VIEWS_DIR  ?= $(PORT)
PORT_CLOCK_TREE ?= $(PORT)/cqf_port_core_clk.txt
TOP_ORFS   = $(call orfs,cqf_top,DESIGN_JSON=$(PROJECT_ROOT)/$(TOP_JSON) PORT_VIEWS=$(PORT_VIEWS_DIR) \
  PORT_CLOCK_TREE=$(PORT_CLOCK_TREE) $(1))

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-report top-congestion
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
	  --input flow/scripts/scan_stitch.tcl flow/cqf_top/place_repair.tcl flow/scripts/wire_repair.tcl \
	  --settings flow/cqf_top/config.mk:Placement $(PLATFORM_MK):Placement \
	  --output $(TOP)/3_place.odb -- \
	  $(call TOP_ORFS,do-place)

top-cts: top-place
	@$(STAGE) $(TOP)/cts.stamp --after $(TOP)/place.stamp \
	  --input flow/scripts/clock_trunk.tcl flow/scripts/clock_trunk_rc.tcl flow/scripts/clock_taps.tcl \
	    flow/scripts/top_cts.tcl flow/scripts/cts_repair.tcl flow/scripts/set_rc.tcl $(PORT_CLOCK_TREE) \
	  --settings flow/cqf_top/config.mk:'Clock tree' '$(PLATFORM_MK):Clock tree' \
	  --output $(TOP)/4_cts.odb -- \
	  $(call TOP_ORFS,do-cts)

# TOP_ROUTE = congested routes a top that cannot route clean
# (signoff/pending, cqf_top:routing): one global route that keeps its
# overflow (congested_route.tcl), then two detailed-route iterations
# without antenna rounds. Its layout is not signed off.
TOP_ROUTE ?= clean
TOP_ROUTE_clean     = $(call TOP_ORFS,do-route)
TOP_ROUTE_congested = sh -c "\
  $(call TOP_ORFS,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/congested_route.tcl RUN_LOG_NAME_STEM=5_1_grt \
    CONGESTED_ROUTE_ITERATIONS=3) && \
  $(call TOP_ORFS,DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1 \
    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)"

# TOP_ROUTE = staged routes the clock nets first, alone and on their rules,
# then the signal nets with the trunk's tracks held back, and joins the two
# (staged_route.tcl); detailed routing as in the congested mode. Its layout
# is not signed off either while overflow is left.
staged_step = $(call TOP_ORFS,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/staged_route.tcl \
  RUN_LOG_NAME_STEM=5_1_grt_$(1) STAGED_ROUTE_STEP=$(1))
TOP_ROUTE_staged = sh -c "\
  $(call staged_step,balance) && $(call staged_step,repair) && $(call staged_step,clock) && \
  $(call staged_step,signal) && $(call staged_step,merge) && \
  $(call TOP_ORFS,DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1 \
    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)"

top-route: top-cts
	@$(STAGE) $(TOP)/route.stamp --after $(TOP)/cts.stamp --key '$(TOP_ROUTE)' \
	  --input flow/scripts/clear_ndr.tcl flow/scripts/congested_route.tcl flow/scripts/staged_route.tcl \
	    flow/scripts/clock_taps.tcl flow/scripts/clock_trunk_rc.tcl $(PORT_CLOCK_TREE) \
	  --settings flow/cqf_top/config.mk:Routing $(PLATFORM_MK):Routing \
	  --output $(TOP)/5_route.odb -- \
	  $(TOP_ROUTE_$(TOP_ROUTE))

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

# Global-route overflow of the placed top, without extra iterations
top-congestion: top-place
	$(call TOP_ORFS,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion_place)

place: port-place top-place

# ============================================================================
# Sign-off
# ============================================================================

# Both levels to GDS with their views, the sign-off command on each and the
# own scripts. The partition's run starts once its views exist and goes
# beside the top's flow, which reads only those views. A level that fails
# does not stop the other; the target fails at the end.
.PHONY: signoff views signoff-port signoff-top
views: port-abstract port-typical top-final

signoff-port: port-abstract port-typical
	signoff run signoff/cqf_port.toml --out $(BUILD)/signoff/cqf_port

signoff-top: top-final
	signoff run signoff/cqf_top.toml --out $(BUILD)/signoff/cqf_top

signoff:
	@mkdir -p $(BUILD)/signoff; status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory port-abstract port-typical || status=1; \
	( $(MAKE) --no-print-directory signoff-port > $(BUILD)/signoff/signoff-port.log 2>&1 ) & port_run=$$!; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	wait $$port_run || status=1; \
	tail -n 3 $(BUILD)/signoff/signoff-port.log; \
	$(MAKE) --no-print-directory own || status=1; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, status $$status"; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Both levels' views under build/handoff, from the databases that sign-off
# reads. The SDC and Liberty steps rerun when their inputs' content changes.
HANDOFF         := $(BUILD)/handoff
HANDOFF_PORT    := $(HANDOFF)/cqf_port
HANDOFF_TOP     := $(HANDOFF)/cqf_top
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast

HANDOFF_JSON_cqf_port     = $(PORT_JSON)
HANDOFF_JSON_cqf_top      = $(TOP_JSON)
HANDOFF_ABSTRACT_cqf_top  = HANDOFF_ABSTRACT=1

# The platform has no typical list. The top's typical session takes the
# partition's typical model where the slow list has the slow one.
HANDOFF_TYPICAL = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_SLOW_LIBS:_slow.lib=_typical.lib)'

# handoff_run LEVEL SCRIPT STEM VARIABLES: a session on a level's final
# database, with the partition's hand-off views at the top
handoff_run = $(call orfs,$(1),DESIGN_JSON=$(PROJECT_ROOT)/$(HANDOFF_JSON_$(1)) PORT_VIEWS=$(HANDOFF_PORT) \
  $(HANDOFF_TYPICAL) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/$(2) RUN_LOG_NAME_STEM=handoff_$(3) \
  HANDOFF_VIEWS=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK) $(4))

# Sessions, run by the stamped steps of handoff_level
HANDOFF_SESSIONS := $(foreach level,cqf_port cqf_top,handoff-sdc-$(level) handoff-lib-$(level))
.PHONY: $(HANDOFF_SESSIONS)

$(filter handoff-sdc-%,$(HANDOFF_SESSIONS)): handoff-sdc-%:
	$(call handoff_run,$*,handoff_sdc.tcl,sdc_func,HANDOFF_MODE=func)
	$(call handoff_run,$*,handoff_sdc.tcl,sdc_shift,HANDOFF_MODE=shift)

$(filter handoff-lib-%,$(HANDOFF_SESSIONS)): handoff-lib-%:
	$(call handoff_run,$*,handoff_lib.tcl,lib_slow,HANDOFF_CORNER=slow $(HANDOFF_ABSTRACT_$*))
	$(call handoff_run,$*,handoff_lib.tcl,lib_typical,HANDOFF_CORNER=typical)
	$(call handoff_run,$*,handoff_lib.tcl,lib_fast,HANDOFF_CORNER=fast)

# handoff_level LEVEL DIR INPUTS OUTPUTS: GDS, netlist and the SPEF of each
# corner copied, then the SDC of each mode and the Liberty of each corner.
# The kit has one set of extraction rules, so every corner's SPEF is the
# flow's one extraction.
handoff_level = mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK) && \
  cp -f $(2)/6_final.gds $(2)/6_final.v $(HANDOFF)/$(1)/ && \
  $(foreach corner,$(HANDOFF_CORNERS),cp -f $(2)/6_final.spef $(HANDOFF)/$(1)/6_final_$(corner).spef && ) \
  $(STAGE) $(HANDOFF_WORK)/$(1)_sdc.stamp --after $(2)/final.stamp \
    --input flow/scripts/handoff_sdc.tcl flow/$(1)/func.sdc flow/$(1)/shift.sdc /opt/signoff/sdc.tcl $(3) \
    --output $(foreach mode,func shift,$(HANDOFF)/$(1)/$(mode).sdc $(HANDOFF_WORK)/$(1)_$(mode).slack) \
      $(HANDOFF_WORK)/$(1)_model.sdc -- \
    $(MAKE) --no-print-directory handoff-sdc-$(1) && \
  $(STAGE) $(HANDOFF_WORK)/$(1)_lib.stamp --after $(2)/final.stamp \
    --input flow/scripts/handoff_lib.tcl $(HANDOFF_WORK)/$(1)_model.sdc $(3) \
    --output $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) $(4) -- \
    $(MAKE) --no-print-directory handoff-lib-$(1)

.PHONY: handoff handoff-port handoff-top handoff-check-inputs handoff-check handoff-check-bad

handoff: handoff-port handoff-top
	ls -l $(HANDOFF_PORT) $(HANDOFF_TOP)

# The partition's LEF is the one the top's flow reads.
handoff-port: port-abstract
	@$(call handoff_level,cqf_port,$(PORT))
	cp -f $(PORT)/cqf_port.lef $(HANDOFF_PORT)/

# The top's sessions read the partition's hand-off models, and its slow
# session writes the top's LEF and core_clk depth.
handoff-top: top-final handoff-port
	@$(call handoff_level,cqf_top,$(TOP),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORT)/cqf_port_$(corner).lib),\
	  $(HANDOFF_TOP)/cqf_top.lef $(HANDOFF_TOP)/cqf_top_core_clk.txt)

# ----------------------------------------------------------------------------
# Hand-off check
# ----------------------------------------------------------------------------
HANDOFF_CHECK := $(BUILD)/handoff_check

# handoff_print VARIABLE: a variable of the top's flow, as the hand-off
# sessions see it
handoff_print = $(call orfs,cqf_top,DESIGN_JSON=$(PROJECT_ROOT)/$(TOP_JSON) PORT_VIEWS=$(HANDOFF_PORT) \
  $(HANDOFF_TYPICAL) print-$(1)) | sed -n 's/^$(1): //p'

# The Liberty lists and technology LEF that the check reads
handoff-check-inputs:
	@mkdir -p $(HANDOFF_CHECK)
	@$(call handoff_print,SLOW_LIB_FILES) > $(HANDOFF_CHECK)/libs_slow.txt
	@$(call handoff_print,TYPICAL_LIB_FILES) > $(HANDOFF_CHECK)/libs_typical.txt
	@$(call handoff_print,FAST_LIB_FILES) > $(HANDOFF_CHECK)/libs_fast.txt
	@$(call handoff_print,TECH_LEF) > $(HANDOFF_CHECK)/tech_lef.txt

# Every view present and not empty, Liberty in corner order, the partition
# merged into the top's GDS, and each file read back by sta or openroad
handoff-check: handoff-check-inputs
	$(PYTHON) scripts/check_handoff.py $(HANDOFF) $(HANDOFF_CHECK) $$(cat $(HANDOFF_CHECK)/tech_lef.txt) $(HANDOFF_CHECK)

# The check must fail on a view left empty and on swapped corners
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
handoff-check-bad: handoff-check-inputs
	@mkdir -p $(HANDOFF_BAD)
	$(PYTHON) tests/cases/handoff_bad/bad_views.py $(HANDOFF) $(HANDOFF_BAD)/empty --empty cqf_port/cqf_port_fast.lib
	@if $(PYTHON) scripts/check_handoff.py $(HANDOFF_BAD)/empty $(HANDOFF_BAD)/empty_report \
	    $$(cat $(HANDOFF_CHECK)/tech_lef.txt) $(HANDOFF_CHECK) > $(HANDOFF_BAD)/empty.log 2>&1; then \
	  echo "handoff-check-bad: the check passed with an empty view"; exit 1; fi
	grep -F 'FAIL  cqf_port/cqf_port_fast.lib: empty' $(HANDOFF_BAD)/empty.log
	$(PYTHON) tests/cases/handoff_bad/bad_views.py $(HANDOFF) $(HANDOFF_BAD)/swapped --swap cqf_top/cqf_top_slow.lib cqf_top/cqf_top_fast.lib
	@if $(PYTHON) scripts/check_handoff.py $(HANDOFF_BAD)/swapped $(HANDOFF_BAD)/swapped_report \
	    $$(cat $(HANDOFF_CHECK)/tech_lef.txt) $(HANDOFF_CHECK) > $(HANDOFF_BAD)/swapped.log 2>&1; then \
	  echo "handoff-check-bad: the check passed with the slow and fast models swapped"; exit 1; fi
	grep -F 'FAIL  cqf_top Liberty: 0 of' $(HANDOFF_BAD)/swapped.log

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

SIGNOFF_JOBS ?= 4

# The test command: both levels' function checks beside the partition's
# flow, its checks and the early constraint runs of both levels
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
	signoff run signoff/cqf_port.toml --early $(PORT)/3_3_place_gp.odb -j $(SIGNOFF_JOBS)

# The top's synthesized netlist on the partition's routed views. CI runs
# early-top-blackbox (mk/ci.mk), which needs no partition views.
early-top: top-synth port-typical
	signoff run signoff/cqf_top.toml --early $(TOP)/1_2_yosys.v

# ============================================================================
# Further targets
# ============================================================================
-include $(sort $(wildcard mk/*.mk))
