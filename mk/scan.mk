# ============================================================================
# scan.mk : scan shift simulation of both levels
# ============================================================================

SCAN         := $(BUILD)/scan
SCAN_FLUSH   := $(PYTHON) $(PROJECT_ROOT)/scripts/scan_flush.py
PORT_SCAN_DB ?= $(PORT)/$(OWN_STAGE).odb
TOP_SCAN_DB  ?= $(TOP)/$(OWN_STAGE).odb

.PHONY: scan-flush scan-flush-port scan-flush-top scan-flush-bad

# Every chain of each level, from the routed databases unless told otherwise
scan-flush: scan-flush-port scan-flush-top

scan-flush-port:
	$(SCAN_FLUSH) cqf_port $(SCAN)/cqf_port --db $(PORT_SCAN_DB)

scan-flush-top:
	$(SCAN_FLUSH) cqf_top $(SCAN)/cqf_top --db $(TOP_SCAN_DB)

# The flush must fail on the partition with chain 1 cut halfway
scan-flush-bad:
	@mkdir -p $(SCAN)/scan_bad
	SCAN_FLUSH_DB=$(PORT_SCAN_DB) SCAN_FLUSH_NETLIST=$(SCAN)/scan_bad/cqf_port.v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/scan_flush_write.tcl
	$(PYTHON) tests/cases/scan_bad/cut_chain.py $(SCAN)/scan_bad/cqf_port.v $(SCAN)/scan_bad/cut.v --chain 1
	! $(SCAN_FLUSH) cqf_port $(SCAN)/scan_bad --netlist $(SCAN)/scan_bad/cut.v > $(SCAN)/scan_bad.log 2>&1
	grep "^FAIL  chain 1 " $(SCAN)/scan_bad.log
