# ============================================================================
# skew_table.mk : achieved skew schedule in the specification
# ============================================================================

.PHONY: skew-table skew-table-bad

SKEW_ACHIEVED ?= $(OWN)/skew_schedule/achieved.csv
SKEW_TABLE    := $(PYTHON) scripts/skew_table.py --schedule $(OWN_SCHEDULE)

# The table names the run and the stage of the database the check read:
#   make skew-table SKEW_RUN=top-17 SKEW_STAGE="after the clock tree, with estimated wires"
skew-table:
	$(if $(SKEW_RUN),,$(error SKEW_RUN names the run of $(SKEW_ACHIEVED)))
	$(if $(SKEW_STAGE),,$(error SKEW_STAGE names the stage of the database behind $(SKEW_ACHIEVED)))
	$(SKEW_TABLE) --run '$(SKEW_RUN)' --stage '$(SKEW_STAGE)' --into doc/specification.rst $(SKEW_ACHIEVED)

# On a copy of the specification the clean case must pass. A pin left out
# and an FF arrival left empty must then fail and leave the copy unchanged.
SKEW_BAD       := $(BUILD)/skew_table
SKEW_BAD_CASES := tests/cases/skew_table_bad
SKEW_BAD_TABLE  = $(SKEW_TABLE) --run clean --stage 'as in the test case' --into $(SKEW_BAD)/specification.rst

skew-table-bad:
	@rm -rf $(SKEW_BAD)
	@mkdir -p $(SKEW_BAD)
	cp doc/specification.rst $(SKEW_BAD)/specification.rst
	$(SKEW_BAD_TABLE) $(SKEW_BAD_CASES)/clean.csv
	cp $(SKEW_BAD)/specification.rst $(SKEW_BAD)/clean.rst

	! $(SKEW_BAD_TABLE) $(SKEW_BAD_CASES)/short.csv > $(SKEW_BAD)/short.log 2>&1
	cat $(SKEW_BAD)/short.log
	grep -qx "skew_table: FAIL $(SKEW_BAD_CASES)/short.csv: 47 pins, the schedule names 48" $(SKEW_BAD)/short.log
	cmp $(SKEW_BAD)/clean.rst $(SKEW_BAD)/specification.rst

	! $(SKEW_BAD_TABLE) $(SKEW_BAD_CASES)/no_ff.csv > $(SKEW_BAD)/no_ff.log 2>&1
	cat $(SKEW_BAD)/no_ff.log
	grep -qx "skew_table: FAIL $(SKEW_BAD_CASES)/no_ff.csv:12: achieved_ff_ps '' is not a number" $(SKEW_BAD)/no_ff.log
	cmp $(SKEW_BAD)/clean.rst $(SKEW_BAD)/specification.rst
