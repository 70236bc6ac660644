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
# The function repairs since run top-36 added 8.6% of standard-cell area
# (16,528 to 17,943 um2, run top-40), in the spine, where the router's
# violations and the overflow lie. Placed twice on the same netlist, the
# top at 0.48 had 13 bins of 20 um over 0.55 of their rows' area against
# 29 at 0.55, and 34,516 tracks of overflow in a global route without
# extra iterations against 35,931 (record top-41).
export PLACE_DENSITY = 0.48

# Repair buffers can land over a bank, up to 43 um from the nearest row,
# beyond the legalizer's default reach.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}

# In timing-driven global placement each of the two repair passes took
# 15 minutes here (23,554 buffers on 6,646 nets, 5,859 long wires). The
# resize step and the setup repair after detailed placement do that work
# once instead.
export GPL_TIMING_DRIVEN = 0

# Ports go unbuffered. Every MAC port faces its partition's pin 2.16 um
# across the edge gap, where no row lies; the port buffers stood in the
# west column and the channels between partitions, so that each MAC net
# ran along the edge gap to its buffer and back. In run top-16 those nets
# held the overflow of the north and south edges. The west edge's ports
# are buffered by the repair steps like any long wire.
export DONT_BUFFER_PORTS = 1

# The routability loop stays off. On the re-pipelined buses (run top-14)
# it could not bring its own estimate below 1.30 with 14% of its tiles
# over capacity, inflated the cells by 135% and pulled them apart, so that
# the buffer manager's candidate pair missed setup by over 1,100 ps in
# placement repair, against 222.6 ps without it (run top-13).
export GPL_ROUTABILITY_DRIVEN = 0

# improve_placement stopped with "bad optional access" after DPL-0200 on
# this die (rows cut around the turned register files). Legalization alone
# places every cell.
export ENABLE_DPO = 0

# The resize step buffers slew, capacitance and fanout. Long wires are
# buffered after it, at most 150 um apart: at 100 um the resizer warned
# that its optimum spacing here is 151 um (RSZ-0065, run top-13), and it
# inserted 14,077 buffers on 7,524 nets.
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/wire_repair.tcl
export MAX_WIRE_UM     = 150

# Lines of at least 64 repair buffers on one x are set out over the 24 um
# of a bank channel (wire_repair.tcl)
export SPREAD_MIN_BUFFERS = 64
export SPREAD_BAND_UM     = 24

# Setup is repaired after placement in bounded passes: unbounded, the
# repair gained about 0.2 ps an iteration after 700 iterations (run top-09).
export SETUP_REPAIR_PASSES   = 4
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS           = core_clk:32,33 ring_clk:34

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform's config.mk sets SET_RC_TCL after this file is read, which
# left the top's clock wires on the platform's estimate of 51 ohm/um. The
# override keeps set_rc.tcl's M5. Clock wires are estimated only once a
# tree is built, so earlier stages time as before.
override export SET_RC_TCL = $(FLOW_SCRIPTS)/set_rc.tcl

# core_clk: a trunk of matched buffers to the partitions' clock pins, with
# feeds to tap nets for the register and macro groups, below which the tree
# builder makes the trees (clock_trunk.tcl). clock_taps.tcl then delays
# each tap: the partition pins to PORT_PIN_PS at SS, the registers to the
# partitions' mean sink arrival and the macros' clock pins MACRO_OFFSET_PS
# from that (the skew schedule).
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl

export CLOCK_TRUNK_CELL    = BUFx24_ASAP7_75t_L
export CLOCK_TAP_CELL      = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_SPAN    = 165
export CLOCK_BRANCH_OFFSET = 10
export CLOCK_TAP_OFFSET    = 3
export CLOCK_RING_OFFSET   = 6
export CLOCK_TRUNK_RULE    = clock_trunk
export CLOCK_TRUNK_ACROSS  = M6
export CLOCK_TRUNK_ALONG   = M7
export CLOCK_TRUNK_WIDTH   = 2
export CLOCK_GROUP_SINKS   = 800
export CLOCK_MACRO_REACH   = 40
export CLOCK_DELAY_CELL    = BUFx2_ASAP7_75t_L
export CLOCK_DELAY_STEP_PS = 15
export CLOCK_TAP_SIZES     = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# clock_trunk.tcl adds -clk_nets with its tap nets and the ring registers'
# tap net. Without that list the builder buffers the trunk again. Its
# clock-net repair is left out: it timed the trunk on the default wire and
# put SLVT buffers into it, 30 ps later at the partition pins. Each tap
# stands in its group.
export CTS_ARGS = -sink_clustering_enable -distance_between_buffers 100 \
  -buf_list {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export CTS_REPAIR_SETUP = 0

# Setup repair on the tree, bounded as after placement (top_cts.tcl)
export TOP_CTS_SETUP_PASSES = 4
export TOP_CTS_MAX_DISPLACEMENT = 80 80
export PORT_PIN_PS      = 300
export MACRO_OFFSET_PS  = -80

# The partition's own tree, from pin to the mean of its sinks, as routed.
# The Makefile gives the routed partition's figure even where the top is
# built on the views after the partition's tree, whose estimate was 15 ps
# longer (228.1 against 212.8 ps).
export PORT_CLOCK_TREE ?= $(PORT_VIEWS)/cqf_port_core_clk.txt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing must end without overflow: the stock step stops on it
# (GRT-0116) before detailed routing starts. Its repair of slew,
# capacitance and setup on the global-route parasitics runs, as does
# antenna repair after detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -verbose

# The tree's non-default rules come off before global routing, except on
# the clock trunk, whose delay is planned on its rule.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/clear_ndr.tcl

# The staged route mode (TOP_ROUTE=staged, staged_route.tcl): extra
# iterations of each of its two routes, and the share of the trunk's
# layers' capacity held back from the signal nets along the trunk's
# routes. A trunk net's rule takes about two of the four tracks of a
# routing cell on M6 and M7. A share of 0.3 wrapped the router's capacity
# round in ten cells, with or without the boxes over blocks, so none is
# held back; the trunk is 14 nets.
export STAGED_ROUTE_ITERATIONS = 3
export STAGED_ROUTE_HOLD       = 0

# The repair step repairs slew and capacitance with these margins
# (percent) on the placement's estimate. Routed and extracted, run top-40
# read 1,493 slew misses at SS where the resize step, without a margin,
# had left none on that estimate.
export STAGED_ROUTE_SLEW_MARGIN = 20
export STAGED_ROUTE_CAP_MARGIN  = 20

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The top misses setup by 231.7 ps after its tree (run top-17), in the
# buffer manager's candidate pair, far beyond a round of repair on the
# routed database. The ECO reports its timing and passes the database on.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 0
export ECO_ROUNDS       = 0

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis. They get the extraction rules' values.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl
