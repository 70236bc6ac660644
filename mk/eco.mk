# ============================================================================
# eco.mk : the ECO stage on copies of the routed partition
# ============================================================================

ECO_CASES := $(BUILD)/eco

.PHONY: eco-tight eco-bad eco-bad-route eco-bad-rounds

# eco_case NAME: the ECO on a copy of the partition's routed database, with
# the settings of tests/cases/eco_NAME/config.mk, logged to NAME.log
eco_copy = mkdir -p $(ECO_CASES)/$(1) && \
  cp $(PORT)/5_3_fillcell.odb $(PORT)/5_route.sdc $(ECO_CASES)/$(1)/
eco_case = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/tests/cases/eco_$(1)/config.mk \
  DESIGN_JSON=$(PROJECT_ROOT)/$(PORT_JSON) \
  WORK_HOME=$(ECO_CASES)/$(1) \
  RESULTS_DIR=$(ECO_CASES)/$(1) \
  LOG_DIR=$(ECO_CASES)/$(1)/logs \
  REPORTS_DIR=$(ECO_CASES)/$(1)/reports \
  OBJECTS_DIR=$(ECO_CASES)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' \
  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
  > $(ECO_CASES)/$(1).log 2>&1

# Tightened margins: the ECO must end clean at both corners, with no
# router violation
eco-tight: $(PORT)/5_3_fillcell.odb
	$(call eco_copy,tight)
	$(call eco_case,tight)
	grep '^eco: \(before\|after\)' $(ECO_CASES)/tight.log
	grep -q '^eco: after  *slow .* 0 under 25 ps .* 0 under 5 ps' $(ECO_CASES)/tight.log
	grep -q '^eco: after  *fast .* 0 under 25 ps .* 0 under 5 ps' $(ECO_CASES)/tight.log
	grep -q '^eco: after  *slew 0, capacitance 0, fanout 0 violations$$' $(ECO_CASES)/tight.log
	grep -q '^eco: after detailed-route violations 0$$' $(ECO_CASES)/tight.log

# Each must stop the ECO: the router cut short after two passes, and a
# margin that one round cannot reach
eco-bad: eco-bad-route eco-bad-rounds

eco-bad-route: $(PORT)/5_3_fillcell.odb
	$(call eco_copy,bad_route)
	! $(call eco_case,bad_route)
	grep '^Error: .*eco: round 1 ended routing with [1-9][0-9]* violations' $(ECO_CASES)/bad_route.log

eco-bad-rounds: $(PORT)/5_3_fillcell.odb
	$(call eco_copy,bad_rounds)
	! $(call eco_case,bad_rounds)
	grep '^Error: .*eco: \(round 1 did not converge\|violations remain after round 1 of 1\)' $(ECO_CASES)/bad_rounds.log
