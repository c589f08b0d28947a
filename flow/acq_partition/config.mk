# acq_partition: OpenROAD-flow-scripts configuration

export DESIGN_NAME = acq_partition
export PLATFORM = ihp-sg13g2

ifeq ($(origin PROJECT_DIR), undefined)
  export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export PROJECT_FLOW = $(PROJECT_DIR)/flow
export NUM_CORES ?= 4
export PROJECT_RTL ?= $(PROJECT_DIR)/rtl
include $(PROJECT_FLOW)/outline.mk

# Synthesis
# The partition reads its own modules only, so that a change in the top's RTL leaves it built
PARTITION_MODULES = acq_check_enable acq_clock_gate acq_reset_sync acq_sync sram_256x48 \
  lane_phase_tracker lane_gearbox lane_frame_aligner adc_word_assembler buffer_port \
  write_index_min pulser_stage mbist_engine partition_regs acq_partition
export VERILOG_FILES = $(sort $(foreach module,$(PARTITION_MODULES),$(PROJECT_RTL)/$(module).v))
export VERILOG_INCLUDE_DIRS = $(PROJECT_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/acq_partition.flow.sdc
export ACQ_SDC = $(SDC_FILE)
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export SYNTH_REPEATABLE_BUILD = 1

# Corners and macros
export CORNERS = slow fast
export SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
# The flow reads a copy of the SRAM's Liberty whose A_DOUT max_capacitance is 0.064 pF. The kit's
# file gives 6.4e-14 in pF, which stops repair_design (RSZ-0169).
export SRAM_LIB_DIR ?= $(PROJECT_DIR)/build/sram_lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib

# Floorplan
# Rows start and end on the 3.78 um row grid, columns on the 0.48 um site grid
export DIE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA = 9.6 11.34 $(call calc,$(PARTITION_WIDTH) - 9.6) $(call calc,int(($(PARTITION_HEIGHT) - 11.34) / 3.78) * 3.78)
export MAKE_TRACKS = $(PROJECT_FLOW)/common/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_FLOW)/common/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export SCAN_CHAINS = 8
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/common/scan_replace.tcl
export IO_CONSTRAINTS = $(PROJECT_FLOW)/acq_partition/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/acq_partition/macros.tcl
export TAPCELL_TCL = $(PROJECT_FLOW)/common/cut_rows.tcl
export MACRO_HALO_X = 6
export MACRO_HALO_Y = 6
export PDN_TCL = $(PROJECT_FLOW)/acq_partition/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/common/post_global_place.tcl
export BLOCK_CAPTURE_PINS = A_DOUT*
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/common/connect_supplies.tcl

include $(PROJECT_FLOW)/common/clock_tree.mk
export CLOCK_ENTRY_PORTS = core_clk
export BLOCK_CLOCK_PINS = A_CLK A_BIST_CLK
include $(PROJECT_FLOW)/common/repair.mk
# Rounds of design repair after routing, each on a fresh extraction, until one changes no cell
# (flow/common/eco_repair.tcl)
export ECO_REPAIR_ROUNDS = 4

# Routing
# The capture fixes' logic (about 5,000 um2, run r54) overflowed global routing by one track at
# the ends of the channel between the SRAMs, with 0.35 and again with 0.30 after the repair's
# buffers. With 0.25 the channel's ends route with no overflow.
export GRT_METAL3_ADJUSTMENT = 0.25
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Antenna diodes at the SRAMs' pins
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/common/block_diodes.tcl
