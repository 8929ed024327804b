# Cutworm-TX chip level on ihp-sg13g2

export DESIGN_NAME = cutworm_tx
export DESIGN_NICKNAME = cutworm_tx
export PLATFORM = ihp-sg13g2

FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_HOME := $(patsubst %/,%,$(dir $(FLOW_SCRIPTS)))
export FLOW_SCRIPTS

# Inputs from synthesis and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_HOME)/build/synth/cutworm_tx.v
export SDC_FILE ?= $(PROJECT_HOME)/constraints/flow.sdc
export WORK_HOME ?= $(PROJECT_HOME)/build/flow

# SRAM views from the PDK
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = \
  RM_IHPSG13_1P_1024x64_c2_bm_bist \
  RM_IHPSG13_1P_1024x32_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(m)_typ_1p20V_25C.lib)

# The kit has no fast SRAM view at -40 C, so the -55 C view stands in
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(m)_fast_1p32V_m55C.lib)

# Setup is met at the slow corner, hold at both
export CORNERS = slow fast
export NUM_CORES ?= 4

# Pads are never used as logic
export DONT_USE_CELLS = sg13g2_IOPad*

# Die and core
#
# The die is 3:2, tall on the west and east. Each side loses 395 um to the
# pad ring and the core supply ring: 140 um of seal ring offset and bond pad,
# 180 um of pad, 25 um where the supply feeds change layer, and 50 um for the
# ring. The outline was fixed at RTL freeze from the areas of the routed
# layout of run route_17, for 52% utilization of cells and macros:
#
#   standard cells with tree, repair and scan      1.1641 mm2
#   macros                                         1.6644 mm2
#   core = (1.1641 + 1.6644) / 0.52                5.4394 mm2
#
# Decap and fill cells are not counted. With the core corner on the site and
# row grid at (395.04, 396.90) and a core w wide, a 3:2 die makes the core
# about 1.5 w + 391.1 um tall, so w (1.5 w + 391.1) = 5.4394e6 gives
# w = 1778.3 um. Rounded down that is 3,704 sites (1777.92 um) and 809 rows
# (3058.02 um), a core of 5.4369 mm2 (52.02%) in a die of 2568.00 x 3852.00
# um, and it leaves 84 um bands west and east of the macros.
export DIE_AREA = 0 0 2568.00 3852.00
export CORE_AREA = 395.04 396.90 2172.96 3454.92

# Pad ring
#
# The pads fix every pin, so the flow runs no pin placement, and the ports
# are the pads' own pins, which take no buffers.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pad_ring.tcl
export DONT_BUFFER_PORTS = 1

# Hooks by stage
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pad_registers.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_feed.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place.tcl

# Placement
#
# Timing-driven placement weights the nets of the worst paths, of which the
# SRAM reads (7.3 ns of the 10 ns period) leave the least room for wire.
# Routability-driven placement inflates cells where the global route
# overflows, which matters with four signal layers over the macros' pin
# edges. A density of 0.50 spread the cells for 5% more wire and no less
# overflow than 0.60 (runs place_02 and place_04).
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
#
# The library's fanout limit of 8 binds the tree too. With sg13g2_buf_16 at
# the root and every cell loaded to its full limit, the tree runs a trunk
# from the core_clk pad toward the middle of the core and has 17 levels, where
# the stock settings gave 50 and up to 4.4 ns of latency (run cts_01).
# After the tree, clock_repair.tcl reads the constraints again, schedules
# the SRAMs and the forwarded clocks, and repairs on the tree's latencies.
# Hold into the SRAMs needs a margin of 0.1 ns to survive extraction.
# With sg13g2_buf_4 in the list, leaves and branches of that size took up
# to 0.3 ns each on extracted wires and spread the registers from 2.16 to
# 2.80 ns at slow; without it they spread from 2.06 to 2.67 ns (the flow's
# extraction of runs route_12 and route_13).
export CTS_ARGS = -sink_clustering_size 8 -sink_buffer_max_cap_derate 1.0 \
  -buf_list {sg13g2_buf_16 sg13g2_buf_8} -root_buf sg13g2_buf_16 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Routing
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decoupling cells go in before detailed routing, which then routes round
# their Metal1; fill cells close the remaining gaps after it. Decoupling
# cells placed after routing break rule M1.b.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
