# ============================================================================
# grid.mk : the top's static drop on a routed database
# ============================================================================

GRID           := $(BUILD)/grid
GRID_PYTHON    ?= python3
GRID_NETS      ?= VDD VSS

# The routed top, with the instance power of its own sign-off run and the
# partition's. GRID_PDN, if given, replaces the database's grid first.
GRID_DB        ?= $(TOP)/6_final.odb
GRID_PDN       ?=
GRID_INSTANCES ?= $(BUILD)/signoff/cqf_top/power/instances.tsv
GRID_PORT_RUN  ?= $(BUILD)/signoff/cqf_port/report.json
GRID_OUT       ?= $(GRID)/drop

# Sign-off's drop check runs at the typical corner.
GRID_VOLTS     ?= 0.7

.PHONY: grid-drop grid-drop-bad

# A missing input fails before the session starts. The session's status is
# kept, and the report fails on it or on anything it cannot read.
grid-drop:
	@for input in $(GRID_DB) $(GRID_INSTANCES) $(GRID_PORT_RUN) $(GRID_PDN); do \
	  test -f $$input || { echo "grid-drop: FAIL  $$input is missing"; exit 1; }; done
	@rm -rf $(GRID_OUT)
	@mkdir -p $(GRID_OUT)
	$(GRID_PYTHON) scripts/grid_power.py $(GRID_INSTANCES) signoff/cqf_top.limits.toml $(GRID_PORT_RUN) \
	  $(GRID_OUT)/power.tsv
	GRID_DB=$(abspath $(GRID_DB)) GRID_PDN=$(if $(GRID_PDN),$(abspath $(GRID_PDN))) GRID_OUT=$(GRID_OUT) \
	  GRID_POWER=$(GRID_OUT)/power.tsv GRID_VOLTS=$(GRID_VOLTS) GRID_NETS='$(GRID_NETS)' \
	  openroad -no_splash -no_init -threads 2 -exit scripts/grid_drop.tcl > $(GRID_OUT)/log.txt 2>&1; \
	  echo $$? > $(GRID_OUT)/status
	$(GRID_PYTHON) scripts/grid_report.py $(GRID_OUT) $(GRID_VOLTS) $(GRID_NETS)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The report must pass on a short session excerpt and fail once its VSS
# percentage is unreadable. The target must fail on a database that is not
# there.
GRID_BAD := $(GRID)/bad
grid-drop-bad:
	@rm -rf $(GRID_BAD)
	@mkdir -p $(GRID_BAD)/clean $(GRID_BAD)/unread
	cp tests/cases/grid_drop_bad/* $(GRID_BAD)/clean/
	cp tests/cases/grid_drop_bad/* $(GRID_BAD)/unread/
	echo 0 > $(GRID_BAD)/clean/status
	echo 0 > $(GRID_BAD)/unread/status
	sed -i 's/^Percentage drop  : 3.00 %/Percentage drop  : -nan %/' $(GRID_BAD)/unread/log.txt
	$(GRID_PYTHON) scripts/grid_report.py $(GRID_BAD)/clean $(GRID_VOLTS) VDD VSS
	@if $(GRID_PYTHON) scripts/grid_report.py $(GRID_BAD)/unread $(GRID_VOLTS) VDD VSS > $(GRID_BAD)/unread.log 2>&1; then \
	  echo "grid-drop-bad: the report passed an unreadable VSS percentage"; exit 1; fi
	grep -F "grid-drop: FAIL  $(GRID_BAD)/unread/log.txt: an IR report without its net or percentage" $(GRID_BAD)/unread.log
	@if $(MAKE) --no-print-directory grid-drop GRID_DB=$(GRID_BAD)/none.odb GRID_OUT=$(GRID_BAD)/none \
	  > $(GRID_BAD)/none.log 2>&1; then \
	  echo "grid-drop-bad: grid-drop passed without a database"; exit 1; fi
	grep -F "grid-drop: FAIL  $(GRID_BAD)/none.odb is missing" $(GRID_BAD)/none.log
