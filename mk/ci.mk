# ============================================================================
# ci.mk : the top's early run on a black-box partition
# ============================================================================

EARLY        := $(BUILD)/early
EARLY_VIEWS  := $(EARLY)/cqf_port
EARLY_TOP    := $(EARLY)/cqf_top
EARLY_CELLS  := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

.PHONY: early-port-view early-top-synth early-top-blackbox

# ----------------------------------------------------------------------------
# Partition view
# ----------------------------------------------------------------------------

# The top's synthesis reads the partition only as the cell of its slow
# Liberty and keeps it a black box, so a view with just its pins, written
# from its RTL, stands in for the routed one. The cell library is read
# because the RTL instantiates its clock gate.
early-port-view:
	$(PYTHON) scripts/blackbox_lib.py $(PORT_JSON) $(EARLY_VIEWS)/cqf_port_slow.lib --liberty $(EARLY_CELLS)

# ----------------------------------------------------------------------------
# Top synthesis and early run
# ----------------------------------------------------------------------------

# The flow's own top synthesis, with its results under build/early so that
# the top's stages in build/flow are left alone
early-top-synth: FLOW_BUILD := $(EARLY)
early-top-synth: PORT_VIEWS_DIR := $(EARLY_VIEWS)
early-top-synth: early-port-view
	@mkdir -p $(EARLY_TOP)
	$(call TOP_ORFS,do-yosys-canonicalize do-yosys)

early-top-blackbox: early-top-synth
	signoff run signoff/cqf_top.toml --early $(EARLY_TOP)/1_2_yosys.v -j $(SIGNOFF_JOBS) --out $(EARLY)/signoff
