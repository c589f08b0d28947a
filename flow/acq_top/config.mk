# acq_top: OpenROAD-flow-scripts configuration

export DESIGN_NAME = acq_top
export PLATFORM = ihp-sg13g2

ifeq ($(origin PROJECT_DIR), undefined)
  export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export PROJECT_FLOW = $(PROJECT_DIR)/flow
export NUM_CORES ?= 4
export PROJECT_RTL ?= $(PROJECT_DIR)/rtl
include $(PROJECT_FLOW)/outline.mk

# Synthesis
# The partition is hardened on its own, so the top reads it as a black box and, from the
# floorplan on, as the placed partition's abstract.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_RTL)/*.v))
export VERILOG_INCLUDE_DIRS = $(PROJECT_RTL)
export SYNTH_BLACKBOXES = acq_partition
export SDC_FILE = $(PROJECT_DIR)/constraints/acq_top.flow.sdc
export ACQ_SDC = $(SDC_FILE)
export SRAM_LIB_DIR ?= $(PROJECT_DIR)/build/sram_lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
export ABC_AREA = 1
export SYNTH_REPEATABLE_BUILD = 1

# Corners and blocks
export CORNERS = slow fast
export PARTITION_VIEWS ?= $(PROJECT_DIR)/build/acq_partition/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/acq_partition.lef
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/acq_partition.gds
export ADDITIONAL_SLOW_LIBS = $(PARTITION_VIEWS)/acq_partition_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_VIEWS)/acq_partition_fast_1p32V_m40C.lib

# Floorplan
# Four partitions in a row with plain channels, the top's own logic in a strip along the north
# edge, and margins for the port buffers at the south, west and east.
export DIE_AREA = 0 0 $(call calc,2 * $(TOP_MARGIN) + 4 * $(PARTITION_WIDTH) + 3 * $(PARTITION_CHANNEL)) \
  $(call calc,$(TOP_MARGIN) + $(PARTITION_HEIGHT) + $(TOP_STRIP))
export CORE_AREA = 9.6 11.34 $(call calc,2 * $(TOP_MARGIN) + 4 * $(PARTITION_WIDTH) + 3 * $(PARTITION_CHANNEL) - 9.6) \
  $(call calc,int(($(TOP_MARGIN) + $(PARTITION_HEIGHT) + $(TOP_STRIP) - 11.34) / 3.78) * 3.78)
export MAKE_TRACKS = $(PROJECT_FLOW)/common/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_FLOW)/common/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export SCAN_CHAINS = 8
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/common/scan_replace.tcl
export IO_CONSTRAINTS = $(PROJECT_FLOW)/acq_top/pins.tcl
export TAPCELL_TCL = $(PROJECT_FLOW)/common/cut_rows.tcl
export MACRO_HALO_X = $(call calc,$(PARTITION_CHANNEL) / 2)
export MACRO_HALO_Y = 4
export PDN_TCL = $(PROJECT_FLOW)/acq_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_FLOW)/acq_top/taps.tcl

# Placement
# Routability-driven placement inflated the strip's cells by 187% around the crossbar and pushed
# flops into the side margins, where detailed placement then failed (DPL-0036).
# The timing-driven placer's own repair added about 20% of buffers in two rounds and raised its
# target density from 0.55 to 0.60. The second round, at an overflow of 0.19, pulled the last
# iterations apart: the wire length grew by up to a third, and run r27 diverged (GPL-0323).
# That repair is kept virtual: nets are still weighted by their slack, and the buffers come from
# the repair after placement, on the final positions (run r28). That repair then adds about 28%
# of cell area in place, so the target density is 0.45 rather than 0.55 (run r30).
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/common/connect_supplies.tcl

include $(PROJECT_FLOW)/common/clock_tree.mk
# The top's registers fill a strip 4.4 mm long. Its own trunks run along the strip, and the tree
# builder builds only the trees below their taps. After the tree the trunks are balanced against
# the partitions' own tree, and the partitions' clock entries are drawn at full width ahead of
# the detailed router.
export CLOCK_TRUNK_TCL = $(PROJECT_FLOW)/acq_top/clock_tree.tcl
export CLOCK_BALANCE_TCL = $(PROJECT_FLOW)/acq_top/clock_balance.tcl
export CLOCK_ROUTE_TCL = $(PROJECT_FLOW)/acq_top/clock_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_FLOW)/acq_top/clock_entry_route.tcl
export CLOCK_ENTRY_PORTS = core_clk axi_clk
export BLOCK_CLOCK_PINS = core_clk
include $(PROJECT_FLOW)/common/repair.mk
# Sign-off read the crossbar's select paths 0.32 ns worse than the flow's own extraction after
# routing (-0.58 against -0.26 ns in run r21). They are long chains of small buffers across the
# stream pins, so the top repairs setup to a wider margin from the tree on.
export SETUP_SLACK_MARGIN = 0.4
# One round of repair after routing; make top-closure takes the routed top on from there with
# timing ECOs (flow/flow.mk)
export ECO_REPAIR_ROUNDS = 1
# The transfers from axi_clk to core_clk carry the clocks' offset as hold uncertainty. On run
# r55 sign-off read them at -0.034 ns on the routed top, where the flow's estimate after global
# routing read +0.045 ns, so the repair after routing holds them to a wider margin.
export ECO_HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/acq_top/global_route.tcl
export GRT_CAPACITANCE_SCALE = 1.25
# Antenna diodes at the partitions' pins (flow/common/block_diodes.tcl): beside every gate that a
# partition drives, and beside the partition inputs on nets whose pins span 60 um and more. With
# a diode at every partition input as well (2,298 diodes), the legalizer moved some up to 457 um
# and global routing ended with an overflow of 50 after 30 extra iterations (run r61). The
# closure gives the cells that later repairs put on these nets their diodes, and the strict form
# of the kit's antenna deck judges the top's GDS.
export BLOCK_DIODE_MIN_SPAN = 60
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/common/grt_timing_gate.tcl
export ECO_SETUP_SIZING_ONLY = 1
