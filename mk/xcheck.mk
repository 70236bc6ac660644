# ============================================================================
# xcheck.mk : four-state reset check of both levels
# ============================================================================

.PHONY: xcheck xcheck-bad

XCHECK_BAD := $(BUILD)/xcheck/bad

xcheck:
	$(PYTHON) scripts/xcheck.py --out build/xcheck

# The partition with enq_valid's reset removed must fail on enq_valid alone
xcheck-bad:
	@mkdir -p $(XCHECK_BAD)
	$(PYTHON) tests/cases/xcheck_bad/drop_reset.py rtl/port_pack.sv enq_valid $(XCHECK_BAD)/port_pack.sv
	! $(PYTHON) scripts/xcheck.py --level cqf_port --replace rtl/port_pack.sv=$(XCHECK_BAD)/port_pack.sv \
	  --out build/xcheck/bad > $(XCHECK_BAD)/xcheck.log 2>&1
	cat $(XCHECK_BAD)/xcheck.log
	grep -q "^FAIL cqf_port: 1 of 11 control outputs unknown" $(XCHECK_BAD)/xcheck.log
	grep -q "^  unknown enq_valid$$" $(XCHECK_BAD)/xcheck.log
