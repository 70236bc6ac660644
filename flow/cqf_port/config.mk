# ============================================================================
# config.mk : cqf_port flow settings
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/platform/asap7.mk

export DESIGN_NAME     = cqf_port
export DESIGN_NICKNAME = cqf_port
export LEVEL_DIR       = $(PROJECT_ROOT)/flow/cqf_port

DESIGN_JSON ?= $(PROJECT_ROOT)/designs/cqf_port.json
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE      = $(LEVEL_DIR)/func.sdc
export LEVEL_SDC     = $(LEVEL_DIR)/func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline twice as wide as deep at 54% of the synthesized cell area
export PORT_WIDTH  ?= 136.08
export PORT_HEIGHT ?= 68.04
export DIE_AREA    = 0 0 $(PORT_WIDTH) $(PORT_HEIGHT)
export CORE_AREA   = 0.864 1.08 $(shell $(PYTHON_EXE) -c "print(round($(PORT_WIDTH) - 0.864, 3), round($(PORT_HEIGHT) - 1.08, 3))")

export FOOTPRINT_TCL      = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL            = $(LEVEL_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY        = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS          = core_clk:0 rx_clk:1 tx_clk:2 ring_clk:3

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The gated branches (transmit slots, packer words, stream entries) came out
# later than the free registers, so ports and scan paths into them needed
# 6,000 hold buffers. Levels are balanced across the clock gates.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Hold delay on the inputs that the top drives from the spine and the west
# column goes after their input buffers. A delay cell on the port net itself
# faces the slew of the top's long wire, which made 491 to 619 ps of an
# HB4xp67 at SS in run top-10.
export HOLD_INSIDE_INPUTS = core_rst_n enq_ready deq_valid deq_data* deq_last deq_bytes* deq_bin* cyc_*

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The routed enq_data outputs came out 18.5 ps short at SS where the repair
# after global routing saw them met (run port-07), so that repair aims for
# 30 ps of setup slack. Only this step takes the margin.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_margin.tcl
export ROUTE_SETUP_MARGIN   = 30

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The ECO repairs only what sign-off would fail. On the layout of run
# port-08 it read setup at SS 4.1 ps better than sign-off (+22.3 against
# +18.2 ps) and hold at FF 0.4 ps worse (run eco-01), so setup is repaired
# to 5 ps and hold to zero.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 0
export ECO_ROUNDS       = 3

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
