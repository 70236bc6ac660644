# ============================================================================
# own.mk : the project's checks of targets beyond sign-off
# ============================================================================

OWN        := $(BUILD)/own
OWN_PYTHON ?= python3
OWN_ODB    := openroad -no_splash -threads 2 -python -exit
OWN_CHECKS := flat-timing cell-bus clock-tree port-clocks port-inputs skew-schedule top-clocks hold-buffers slvt-share geometry \
  scan-flush

.PHONY: own own-bad own-views flat-sessions flat-sdc-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

# Every check, going on past a failure; the exit is non-zero if any failed
own:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

own-bad:
	$(MAKE) --no-print-directory -k $(addsuffix -bad,$(OWN_CHECKS)) flat-sdc-bad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The routed databases by default. A SPEF named for its corner is taken
# before a single one.
OWN_STAGE        ?= 6_final
OWN_PORT_DB      ?= $(PORT)/$(OWN_STAGE).odb
OWN_TOP_DB       ?= $(TOP)/$(OWN_STAGE).odb
OWN_PORT_NETLIST ?= $(PORT)/$(OWN_STAGE).v
OWN_TOP_NETLIST  ?= $(TOP)/$(OWN_STAGE).v
own_spef = $(firstword $(wildcard $(1)/$(OWN_STAGE)_$(2).spef $(1)/$(OWN_STAGE).spef) $(1)/$(OWN_STAGE).spef)
OWN_PORT_SPEF_slow ?= $(call own_spef,$(PORT),slow)
OWN_PORT_SPEF_fast ?= $(call own_spef,$(PORT),fast)
OWN_TOP_SPEF_slow  ?= $(call own_spef,$(TOP),slow)
OWN_TOP_SPEF_fast  ?= $(call own_spef,$(TOP),fast)
OWN_PORT_LEF     ?= $(PORT)/cqf_port.lef
OWN_TECH_LEF     ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
OWN_SCHEDULE     ?= flow/cqf_top/skew_schedule.csv

# Propagated clocks need a built tree: set 0 on placed views.
OWN_PROPAGATED   ?= 1

# The partition's clock session reads the SPEF, or "placement" for the
# estimate on a database that is not routed yet.
OWN_PORT_PARASITICS ?= $(OWN_PORT_SPEF_slow)

# Before routing, `make own-views` writes netlists and estimated SPEF of the
# partition's tree and the placed top, and flat timing reads them with
#   make flat-timing OWN_VIEWS=1 OWN_PROPAGATED=0
ifeq ($(OWN_VIEWS),1)
OWN_PORT_NETLIST   := $(OWN)/views/cqf_port.v
OWN_TOP_NETLIST    := $(OWN)/views/cqf_top.v
OWN_PORT_SPEF_slow := $(OWN)/views/cqf_port.spef
OWN_PORT_SPEF_fast := $(OWN)/views/cqf_port.spef
OWN_TOP_SPEF_slow  := $(OWN)/views/cqf_top.spef
OWN_TOP_SPEF_fast  := $(OWN)/views/cqf_top.spef
endif

# own_orfs LEVEL TARGETS: ORFS with a level's settings, reading its build
# and writing logs only under build/own
own_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(OWN)/orfs/$(1) \
  RESULTS_DIR=$(FLOW_BUILD)/$(1) \
  LOG_DIR=$(OWN)/orfs/$(1)/logs \
  REPORTS_DIR=$(OWN)/orfs/$(1)/reports \
  OBJECTS_DIR=$(OWN)/orfs/$(1)/objects \
  NUM_CORES=2 \
  DONT_USE_CELLS='$(DONT_USE)' \
  $(2)

OWN_VIEW_PORT_STAGE ?= 4_cts
OWN_VIEW_TOP_STAGE  ?= 3_place
own-views:
	$(call own_orfs,cqf_port,run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/own/write_views.tcl RUN_LOG_NAME_STEM=views \
	  OWN_DB=$(PORT)/$(OWN_VIEW_PORT_STAGE).odb OWN_VIEW=$(OWN)/views/cqf_port)
	$(call own_orfs,cqf_top,run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/own/write_views.tcl RUN_LOG_NAME_STEM=views \
	  OWN_DB=$(TOP)/$(OWN_VIEW_TOP_STAGE).odb OWN_VIEW=$(OWN)/views/cqf_top)

# ----------------------------------------------------------------------------
# Flat timing sessions
# ----------------------------------------------------------------------------

# stitch CORNER DIR PORT_SPEF: both levels' parasitics in DIR/CORNER.spef.
# On failure the SPEF is removed and its reason kept, so that the sessions
# fail on it and say why.
stitch = rm -f $(2)/$(1).spef $(2)/$(1).spef.error; \
  $(OWN_PYTHON) scripts/own/stitch_spef.py $(OWN_TOP_NETLIST) $(OWN_TOP_SPEF_$(1)) $(3) $(2)/$(1).spef \
  > $(2)/stitch_$(1).log 2>&1 || { rm -f $(2)/$(1).spef; tail -1 $(2)/stitch_$(1).log | tee $(2)/$(1).spef.error; }

# flat_session MODE CORNER DIR [PORT_SDC]: one sta session in
# DIR/MODE_CORNER, with the top's SDC of the mode and the partition's
# applied in every copy. Its exit status is kept for the checks, which
# fail on anything but 0.
flat_session = out=$(3)/$(1)_$(2); rm -rf $$out; mkdir -p $$out; \
  OWN_MODE=$(1) OWN_OUT=$$out OWN_LIBS=$(OWN)/flat/libs_$(2).txt \
  OWN_PORT_NETLIST=$(OWN_PORT_NETLIST) OWN_TOP_NETLIST=$(OWN_TOP_NETLIST) OWN_SPEF=$(3)/$(2).spef \
  OWN_SDC=$(PROJECT_ROOT)/flow/cqf_top/$(1).sdc OWN_PROPAGATED=$(OWN_PROPAGATED) \
  OWN_PORT_SDC=$(or $(4),$(PROJECT_ROOT)/flow/cqf_port/$(1).sdc) \
  sta -no_init -no_splash -threads 1 -exit $(PROJECT_ROOT)/scripts/own/flat.tcl > $$out/log.txt 2>&1; \
  echo $$? > $$out/status

# Library lists as the top's flow reads them, one a corner
$(OWN)/flat/libs_%.txt: flow/cqf_top/config.mk $(PLATFORM_MK)
	@mkdir -p $(@D)
	$(call own_orfs,cqf_top,print-$(if $(filter slow,$*),SLOW,FAST)_LIB_FILES) | sed -n 's/^[A-Z_]*: //p' > $@
	@test -s $@

# Two at a time, one thread each
flat-sessions: $(OWN)/flat/libs_slow.txt $(OWN)/flat/libs_fast.txt
	@( $(call stitch,slow,$(OWN)/flat,$(OWN_PORT_SPEF_slow)) ) & \
	 ( $(call stitch,fast,$(OWN)/flat,$(OWN_PORT_SPEF_fast)) ) & wait
	@( $(call flat_session,func,slow,$(OWN)/flat) ) & ( $(call flat_session,func,fast,$(OWN)/flat) ) & wait
	@( $(call flat_session,shift,slow,$(OWN)/flat) ) & ( $(call flat_session,shift,fast,$(OWN)/flat) ) & wait
	@rm -f $(OWN)/flat/*.spef
	@grep -H . $(OWN)/flat/*_*/status

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
flat-timing: flat-sessions
	$(OWN_PYTHON) scripts/own/flat_timing.py $(OWN)/flat_timing $(OWN)/flat func_slow func_fast shift_slow shift_fast

# The cell-bus paths' partition and top sides against their budgets (DR-14)
cell-bus: flat-sessions
	@mkdir -p $(OWN)/cell_bus
	$(OWN_PYTHON) scripts/own/cell_bus.py $(OWN)/flat/func_slow $(OWN)/cell_bus/cell_bus.csv

clock-tree: flat-sessions
	$(OWN_PYTHON) scripts/own/clock_tree.py $(OWN)/clock_tree $(OWN)/flat/func_slow $(OWN_SCHEDULE)

skew-schedule: flat-sessions
	$(OWN_PYTHON) scripts/own/skew_schedule.py $(OWN)/skew_schedule $(OWN)/flat/func_slow $(OWN)/flat/func_fast $(OWN_SCHEDULE)

port-clocks:
	@rm -rf $(OWN)/port_clocks/session
	@mkdir -p $(OWN)/port_clocks/session
	$(call own_orfs,cqf_port,run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/own/port_clocks.tcl RUN_LOG_NAME_STEM=port_clocks \
	  OWN_DB=$(abspath $(OWN_PORT_DB)) OWN_CLOCKS='rx_clk tx_clk' \
	  OWN_PARASITICS=$(if $(filter placement,$(OWN_PORT_PARASITICS)),placement,$(abspath $(OWN_PORT_PARASITICS))) \
	  OWN_OUT=$(OWN)/port_clocks/session) > $(OWN)/port_clocks/session/log.txt 2>&1; \
	  echo $$? > $(OWN)/port_clocks/session/status
	$(OWN_PYTHON) scripts/own/port_clocks.py $(OWN)/port_clocks $(OWN)/port_clocks/session rx_clk tx_clk

# The partition alone, with the SDC's driving cell at each pin. The top's
# own wires are seen only by cell-bus.
port-inputs:
	@rm -rf $(OWN)/port_inputs/session
	@mkdir -p $(OWN)/port_inputs/session
	$(call own_orfs,cqf_port,run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/own/port_inputs.tcl RUN_LOG_NAME_STEM=port_inputs \
	  OWN_DB=$(abspath $(OWN_PORT_DB)) OWN_INPUTS='enq_ready deq_valid deq_data* deq_last deq_bytes* deq_bin* cyc_*' \
	  OWN_PARASITICS=$(if $(filter placement,$(OWN_PORT_PARASITICS)),placement,$(abspath $(OWN_PORT_PARASITICS))) \
	  OWN_OUT=$(OWN)/port_inputs/session) > $(OWN)/port_inputs/session/log.txt 2>&1; \
	  echo $$? > $(OWN)/port_inputs/session/status
	$(OWN_PYTHON) scripts/own/port_inputs.py $(OWN)/port_inputs $(OWN)/port_inputs/session

# The top's clocks at SS, TT and FF, one session each, on the routed
# database and its SPEF, or with OWN_TOP_PARASITICS=placement on a placed
# one (OWN_STAGE=4_cts) with the flow's estimate
OWN_TOP_PARASITICS ?= spef
top_clocks_parasitics = $(if $(filter placement,$(OWN_TOP_PARASITICS)),placement,$(abspath $(call own_spef,$(TOP),$(1))))
top_clocks_session = rm -rf $(OWN)/top_clocks/$(1); mkdir -p $(OWN)/top_clocks/$(1); \
  $(call own_orfs,cqf_top,run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/own/top_clocks.tcl RUN_LOG_NAME_STEM=top_clocks_$(1) \
    CORNERS=$(1) $(2) OWN_DB=$(abspath $(OWN_TOP_DB)) OWN_PARASITICS=$(call top_clocks_parasitics,$(1)) \
    OWN_OUT=$(OWN)/top_clocks/$(1)) > $(OWN)/top_clocks/$(1)/log.txt 2>&1; echo $$? > $(OWN)/top_clocks/$(1)/status

# The kit's typical cells and the macros' single views; the partition's
# clock pins are read at its boundary, so its view is not needed
TOP_CLOCKS_TYPICAL := TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(foreach ram,$$(RAMS),$$(PLATFORM_DIR)/lib/NLDM/$$(ram).lib)'

top-clocks:
	@( $(call top_clocks_session,slow) ) & ( $(call top_clocks_session,typical,$(TOP_CLOCKS_TYPICAL)) ) & wait
	@$(call top_clocks_session,fast)
	@grep -H . $(OWN)/top_clocks/*/status
	$(OWN_PYTHON) scripts/own/top_clocks.py $(OWN)/top_clocks/report $(OWN)/top_clocks/slow \
	  $(OWN)/top_clocks/typical $(OWN)/top_clocks/fast $(OWN_SCHEDULE)

hold-buffers:
	$(OWN_ODB) scripts/own/hold_buffers.py $(OWN)/hold_buffers cqf_port=$(OWN_PORT_DB) cqf_top=$(OWN_TOP_DB)

slvt-share:
	$(OWN_ODB) scripts/own/slvt_share.py $(OWN)/slvt_share cqf_port=$(OWN_PORT_DB) cqf_top=$(OWN_TOP_DB)

# The floorplan check covers the placed levels (outline, utilization, pin
# edges, channels), and geometry.py the abstract and the routed partition.
geometry:
	@mkdir -p $(OWN)/geometry
	@status=0; \
	for level in cqf_port cqf_top; do \
	  $(OWN_ODB) scripts/check_floorplan.py $$level $(FLOW_BUILD)/$$level > $(OWN)/geometry/floorplan_$$level.txt 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|CHECK|check_floorplan)' $(OWN)/geometry/floorplan_$$level.txt; \
	done; \
	$(OWN_ODB) scripts/own/geometry.py $(OWN)/geometry $(OWN_TECH_LEF) $(OWN_PORT_LEF) $(OWN_PORT_DB) || status=1; \
	exit $$status


# ============================================================================
# Bad inputs: each check must fail on its case
# ============================================================================
OWN_BAD         := $(OWN)/bad
OWN_BAD_PORT_DB ?= $(PORT)/3_place.odb

# expect_fail NAME LINE COMMAND: COMMAND must fail and print LINE
expect_fail = mkdir -p $(OWN_BAD)/$(1); \
  if $(3) > $(OWN_BAD)/$(1)/check.log 2>&1; then \
    echo "$(1)-bad: the check passed on its bad input"; exit 1; fi; \
  grep -F '$(2)' $(OWN_BAD)/$(1)/check.log || { echo "$(1)-bad: no line '$(2)'"; tail -5 $(OWN_BAD)/$(1)/check.log; exit 1; }

flat-timing-bad: $(OWN)/flat/libs_slow.txt
	@mkdir -p $(OWN_BAD)/flat_timing
	$(OWN_PYTHON) tests/cases/own_flat_timing_bad/drop_nets.py $(OWN_PORT_SPEF_slow) $(OWN_BAD)/flat_timing/cqf_port.spef
	@$(call stitch,slow,$(OWN_BAD)/flat_timing,$(OWN_BAD)/flat_timing/cqf_port.spef)
	@$(call flat_session,func,slow,$(OWN_BAD)/flat_timing)
	@rm -f $(OWN_BAD)/flat_timing/*.spef
	@$(call expect_fail,flat_timing,FAIL  func/slow parasitics:,\
	  $(OWN_PYTHON) scripts/own/flat_timing.py $(OWN_BAD)/flat_timing/report $(OWN_BAD)/flat_timing func_slow)

# A partition SDC with a command that has no flat translation must stop
# the session before it reads the parasitics, so no SPEF is stitched.
flat-sdc-bad: $(OWN)/flat/libs_slow.txt
	@mkdir -p $(OWN_BAD)/flat_sdc
	$(OWN_PYTHON) tests/cases/own_flat_sdc_bad/add_command.py flow/cqf_port/func.sdc $(OWN_BAD)/flat_sdc/func.sdc
	@$(call flat_session,func,slow,$(OWN_BAD)/flat_sdc,$(OWN_BAD)/flat_sdc/func.sdc)
	@$(call expect_fail,flat_sdc,set_clock_latency has no translation,\
	  $(OWN_PYTHON) scripts/own/flat_timing.py $(OWN_BAD)/flat_sdc/report $(OWN_BAD)/flat_sdc func_slow)

# The arrival checks must pass on the clean case before failing on the bad one
cell-bus-bad:
	$(OWN_PYTHON) tests/cases/own_cell_bus_bad/paths.py $(OWN_BAD)/cell_bus/clean
	$(OWN_PYTHON) scripts/own/cell_bus.py $(OWN_BAD)/cell_bus/clean $(OWN_BAD)/cell_bus/clean.csv
	$(OWN_PYTHON) tests/cases/own_cell_bus_bad/paths.py $(OWN_BAD)/cell_bus/late --late
	@$(call expect_fail,cell_bus,FAIL  u_port1 enqueue: top side 900.0 ps,\
	  $(OWN_PYTHON) scripts/own/cell_bus.py $(OWN_BAD)/cell_bus/late $(OWN_BAD)/cell_bus/late.csv)

clock-tree-bad:
	$(OWN_PYTHON) tests/cases/own_clock_tree_bad/arrivals.py $(OWN_BAD)/clock_tree/clean
	$(OWN_PYTHON) scripts/own/clock_tree.py $(OWN_BAD)/clock_tree/clean_report $(OWN_BAD)/clock_tree/clean $(OWN_SCHEDULE)
	$(OWN_PYTHON) tests/cases/own_clock_tree_bad/arrivals.py $(OWN_BAD)/clock_tree/late --late-pin
	@$(call expect_fail,clock_tree,FAIL  u_port5/core_clk pin at 330.0 ps,\
	  $(OWN_PYTHON) scripts/own/clock_tree.py $(OWN_BAD)/clock_tree/report $(OWN_BAD)/clock_tree/late $(OWN_SCHEDULE))

skew-schedule-bad:
	$(OWN_PYTHON) tests/cases/own_skew_schedule_bad/arrivals.py $(OWN_BAD)/skew_schedule/clean
	$(OWN_PYTHON) scripts/own/skew_schedule.py $(OWN_BAD)/skew_schedule/clean_report \
	  $(OWN_BAD)/skew_schedule/clean/slow $(OWN_BAD)/skew_schedule/clean/fast $(OWN_SCHEDULE)
	$(OWN_PYTHON) tests/cases/own_skew_schedule_bad/arrivals.py $(OWN_BAD)/skew_schedule/off --off-plan
	@$(call expect_fail,skew_schedule,FAIL  u_buffer/g_bank[2].g_half[1].u_sram/u_macro/clk: -50.0 ps at SS,\
	  $(OWN_PYTHON) scripts/own/skew_schedule.py $(OWN_BAD)/skew_schedule/report \
	  $(OWN_BAD)/skew_schedule/off/slow $(OWN_BAD)/skew_schedule/off/fast $(OWN_SCHEDULE))

port-clocks-bad:
	$(OWN_PYTHON) tests/cases/own_port_clocks_bad/arrivals.py $(OWN_BAD)/port_clocks/clean
	$(OWN_PYTHON) scripts/own/port_clocks.py $(OWN_BAD)/port_clocks/clean_report $(OWN_BAD)/port_clocks/clean rx_clk tx_clk
	$(OWN_PYTHON) tests/cases/own_port_clocks_bad/arrivals.py $(OWN_BAD)/port_clocks/late --late-sink
	@$(call expect_fail,port_clocks,FAIL  tx_clk skew 100.0 ps,\
	  $(OWN_PYTHON) scripts/own/port_clocks.py $(OWN_BAD)/port_clocks/report $(OWN_BAD)/port_clocks/late rx_clk tx_clk)

port-inputs-bad:
	$(OWN_PYTHON) tests/cases/own_port_inputs_bad/paths.py $(OWN_BAD)/port_inputs/clean
	$(OWN_PYTHON) scripts/own/port_inputs.py $(OWN_BAD)/port_inputs/clean_report $(OWN_BAD)/port_inputs/clean
	$(OWN_PYTHON) tests/cases/own_port_inputs_bad/paths.py $(OWN_BAD)/port_inputs/late --late
	@$(call expect_fail,port_inputs,FAIL  partition side at SS 150.0 to 325.0 ps (deq_data[7]),\
	  $(OWN_PYTHON) scripts/own/port_inputs.py $(OWN_BAD)/port_inputs/report $(OWN_BAD)/port_inputs/late)

top-clocks-bad:
	$(OWN_PYTHON) tests/cases/own_top_clocks_bad/sessions.py $(OWN_BAD)/top_clocks/clean
	$(OWN_PYTHON) scripts/own/top_clocks.py $(OWN_BAD)/top_clocks/clean_report \
	  $(addprefix $(OWN_BAD)/top_clocks/clean/,slow typical fast) $(OWN_SCHEDULE)
	$(OWN_PYTHON) tests/cases/own_top_clocks_bad/sessions.py $(OWN_BAD)/top_clocks/slow_edge --slow-edge
	@$(call expect_fail,top_clocks,FAIL  clock slew at TT 75.0 ps,\
	  $(OWN_PYTHON) scripts/own/top_clocks.py $(OWN_BAD)/top_clocks/report \
	  $(addprefix $(OWN_BAD)/top_clocks/slow_edge/,slow typical fast) $(OWN_SCHEDULE))

hold-buffers-bad:
	$(OWN_ODB) tests/cases/own_hold_buffers_bad/inject.py $(OWN_BAD_PORT_DB) $(OWN_BAD)/hold_buffers/cqf_port.odb
	@$(call expect_fail,hold_buffers,FAIL  cqf_port hold buffers:,\
	  $(OWN_ODB) scripts/own/hold_buffers.py $(OWN_BAD)/hold_buffers/report cqf_port=$(OWN_BAD)/hold_buffers/cqf_port.odb)

slvt-share-bad:
	$(OWN_ODB) tests/cases/own_slvt_share_bad/swap.py $(OWN_BAD_PORT_DB) $(OWN_BAD)/slvt_share/cqf_port.odb
	@$(call expect_fail,slvt_share,FAIL  cqf_port SLVT:,\
	  $(OWN_ODB) scripts/own/slvt_share.py $(OWN_BAD)/slvt_share/report cqf_port=$(OWN_BAD)/slvt_share/cqf_port.odb)

geometry-bad:
	@mkdir -p $(OWN_BAD)/geometry
	$(OWN_PYTHON) tests/cases/own_geometry_bad/block_m6.py $(OWN_PORT_LEF) $(OWN_BAD)/geometry/cqf_port.lef
	@$(call expect_fail,geometry,FAIL  abstract: 0 of,\
	  $(OWN_ODB) scripts/own/geometry.py $(OWN_BAD)/geometry/report $(OWN_TECH_LEF) $(OWN_BAD)/geometry/cqf_port.lef $(OWN_BAD_PORT_DB))

