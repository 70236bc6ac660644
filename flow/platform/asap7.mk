# ============================================================================
# asap7.mk : run-time settings shared by both levels
# ============================================================================

export PLATFORM      = asap7
export NUM_CORES    ?= 8
export FLOW_SCRIPTS  = $(PROJECT_ROOT)/flow/scripts

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT comes first, so flops, tie cells and clock buffers are LVT.
export ASAP7_USE_VT = LVT SLVT

# Synthesis maps at the slow corner, and every later stage times both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export ADDER_MAP_FILE        :=
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export SET_RC_TCL  = $(FLOW_SCRIPTS)/set_rc.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# The flow times scan_en as a free input, so hold repair also covers the
# shift paths. Sign-off reads the same SDC without this and holds it at 0.
export FLOW_SCAN_FREE = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export HOLD_SLACK_MARGIN      = 10
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The stock step repairs before the SDC sees the tree. cts_repair.tcl reads
# the SDC again with propagated clocks and repairs there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The stock metrics reports took over two minutes a stage at the top.
# flow/scripts/report_place.tcl and sign-off give the timing that is needed.
export SKIP_REPORT_METRICS = 1

