# ============================================================================
# config.mk : cqf_top flow settings
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/platform/asap7.mk

export DESIGN_NAME     = cqf_top
export DESIGN_NICKNAME = cqf_top
export LEVEL_DIR       = $(PROJECT_ROOT)/flow/cqf_top

# The partition's own RTL stays out: it enters as a hard block.
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
DESIGN_RTL   = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/cqf_port.sv rtl/port_%.sv,$(DESIGN_RTL)))
export SDC_FILE      = $(LEVEL_DIR)/func.sdc
export LEVEL_SDC     = $(LEVEL_DIR)/func.sdc

# ----------------------------------------------------------------------------
# Macros and the partition
# ----------------------------------------------------------------------------

# The partition enters as a hard block: its abstract LEF and one Liberty
# view a corner, written from its placed database.
PORT_VIEWS ?= $(PROJECT_ROOT)/build/flow/cqf_port
RAMS        = fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64

export ADDITIONAL_LEFS  = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(PORT_VIEWS)/cqf_port.lef
export ADDITIONAL_LIBS  = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib) $(PORT_VIEWS)/cqf_port_slow.lib
export MACRO_SLOW_LIBS  = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib) $(PORT_VIEWS)/cqf_port_slow.lib
export MACRO_FAST_LIBS  = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib) $(PORT_VIEWS)/cqf_port_fast.lib
export SYNTH_BLACKBOXES = cqf_port

# The partitions' routed GDS is merged into the top's. The kit's fakeram
# and fakeregfile come without a GDS, so they stay empty cells.
export ADDITIONAL_GDS  = $(PORT_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Across: the 40 um west column, four partitions and three 8 um channels.
# Up: two partition rows, two 33.6 um channels, two bank rows of 84 um and
# the spine. A 2 um gap on every side holds the pins.
export TOP_WIDTH  ?= 612.72
export TOP_HEIGHT ?= 439.83
export DIE_AREA    = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA   = 2.16 2.16 $(shell $(PYTHON_EXE) -c "print(round($(TOP_WIDTH) - 2.16, 3), round($(TOP_HEIGHT) - 2.16, 3))")

export FOOTPRINT_TCL      = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL            = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# Setup repair before placement cannot buffer, and the top's unplaced
# fanout nets (free-list push data reaches 64 pins) kept it at -811 ps for
# minutes. Only the synthesis buffers are removed here.
export REMOVE_ABC_BUFFERS = 1


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY = 0.55

# Repair buffers can land over a bank, up to 43 um from the nearest row,
# beyond the legalizer's default reach.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}

# In timing-driven global placement each of the two repair passes took
# 15 minutes here (23,554 buffers on 6,646 nets, 5,859 long wires). The
# resize step and the setup repair after detailed placement do that work
# once instead.
export GPL_TIMING_DRIVEN = 0

# The routability loop reverted 14 times with 27% of its tiles over
# capacity and the weighted congestion stuck at 1.25. That congestion comes
# from the macro fields and the cell buses, which spreading 10,000 um2 of
# cells over a die at 8% cannot change, so the loop is off.
export GPL_ROUTABILITY_DRIVEN = 0

# improve_placement stopped with "bad optional access" after DPL-0200 on
# this die (rows cut around the turned register files). Legalization alone
# places every cell.
export ENABLE_DPO = 0

# Setup is repaired after placement in bounded passes: unbounded, the
# repair gained about 0.2 ps an iteration after 700 iterations (run top-09).
export SETUP_REPAIR_PASSES   = 4
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS           = core_clk:32,33 ring_clk:34

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# core_clk gets three trees, one a branch (clock_branches.tcl), whose
# arrivals clock_balance.tcl sets at SS: the partitions' pins at 300 ps,
# the registers at the partitions' mean sink arrival, and the macros' clock
# pins 80 ps before the registers (the skew schedule).
export PRE_CTS_TCL      = $(FLOW_SCRIPTS)/clock_branches.tcl
export POST_CTS_TCL     = $(FLOW_SCRIPTS)/top_cts.tcl
# The builder is given the branch nets: left to itself, it rebuilt the
# net above the three root buffers and left two of them unconnected. Its
# clock-net repair buffers the wire from each root to its tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -buf_list {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -clk_nets {core_clk_registers core_clk_partitions core_clk_macros ring_clk}
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export CTS_REPAIR_SETUP = 0
export PORT_PIN_PS      = 300
export MACRO_OFFSET_PS  = -80
export PORT_CLOCK_TREE  = $(PORT_VIEWS)/cqf_port_core_clk.txt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The repair after global routing is left out for the same reason.
export SKIP_INCREMENTAL_REPAIR = 1

# With the cell-bus muxes in column trees and the data registers copied per
# column, global routing after placement still leaves about 150,000 tracks
# of overflow (at most 18 on one edge), in the bank channels and along the
# read mux. The top is routed with that congestion allowed
# (top_global_route.tcl), eight extra iterations, the clock nets on the
# default rule, no antenna repair and two detailed iterations. What is left
# stands as routing, antenna and DRC misses.
export GLOBAL_ROUTE_ARGS = -allow_congestion -congestion_iterations 8 -verbose
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Each detailed iteration takes 70 to 90 minutes on 14 threads: the first
# leaves 112,409 violations, and the second was at 82,845 after 60% of it.
# Further iterations cannot clear what the global route's overflow leaves,
# so the router stops after the second. The end iteration counts from
# zero.
export DETAILED_ROUTE_END_ITERATION = 1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The top misses setup by 1,446.5 ps on 7,288 endpoints and its router
# leaves 68,652 violations, far beyond a round of repair on the routed
# database. The ECO reports its timing and passes the database on.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 0
export ECO_ROUNDS       = 0

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis. They get the extraction rules' values.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl
