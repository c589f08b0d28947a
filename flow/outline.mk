# Partition outline and top margins, shared by both levels

# Lanes per partition, read from the RTL's header
ACQ_LANES := $(shell awk '$$1 == "`define" && $$2 == "ACQ_LANES" { print $$3 }' $(PROJECT_RTL)/acq_config.vh)
ifeq ($(filter 8 12,$(ACQ_LANES)),)
  $(error ACQ_LANES reads "$(ACQ_LANES)" in $(PROJECT_RTL)/acq_config.vh, where 8 or 12 is expected)
endif
export ACQ_LANES

# Outline for 53% utilization of the final layout
# Placed standard-cell area (scan flops and placement repair included, SRAMs and partitions left
# out) was measured. A partition had 277,135 um2 at 8 lanes and 391,789 at 12, which is 47,827
# plus 28,663.5 a lane. The top's own cells had 310,087 um2 at 8 lanes. At 12 we scale that by
# the synthesized area (317,286 against 232,564 um2) to 423,053, which is 84,155 plus 28,241.5 a
# lane. The clock tree, repair and hold cells then grow the cells to the final layout: the
# partition of run r26 holds 332,866 um2 of cells, 1.2011 times the placed model at 8 lanes.
#
# A partition's core is (growth x cells + lanes/4 x 70,850 um2 of SRAM) / 0.53. The top's strip
# is the larger of its cells' need and the routing floor below. The die is four times as wide as
# it is high, with four partitions in a row, 29.76 um channels and 40.32 um margins
# (outline.awk):
#
#   lanes  partition core  partition          strip    die
#   8        895,409 um2   1141.92 x 821.10   322.56   4737.60 x 1183.98
#   12     1,288,920 um2   1330.08 x 1009.68  322.56   5490.24 x 1372.56
PARTITION_FIXED = 47827
PARTITION_LANE = 28663.5
TOP_FIXED = 84155
TOP_LANE = 28241.5
SRAM_AREA = 70849.9
GROWTH = 1.2011
UTILIZATION = 0.53

# Margins and channels are whole multiples of the 0.48 um and 0.42 um track pitches, so the
# partitions' pins stay on the top's tracks.
export PARTITION_CHANNEL = 29.76
export TOP_MARGIN = 40.32

# Routing floor of the strip
# Every partition's read data and register bus run along the strip to its centre on Metal3 and
# Metal5, since the partitions block every layer. With the strip sized by its cells (161.28 um
# at 8 lanes) global routing at the top asked for up to twice the horizontal tracks in the strip
# (run r12), so the strip is at least twice that high.
TOP_STRIP_ROUTING = 322.56

OUTLINE := $(shell awk -v lanes=$(ACQ_LANES) -v growth=$(GROWTH) -v utilization=$(UTILIZATION) \
  -v partition_fixed=$(PARTITION_FIXED) -v partition_lane=$(PARTITION_LANE) -v sram_area=$(SRAM_AREA) \
  -v top_fixed=$(TOP_FIXED) -v top_lane=$(TOP_LANE) -v margin=$(TOP_MARGIN) -v channel=$(PARTITION_CHANNEL) \
  -v strip_floor=$(TOP_STRIP_ROUTING) -f $(PROJECT_FLOW)/outline.awk)
export PARTITION_WIDTH = $(word 1,$(OUTLINE))
export PARTITION_HEIGHT = $(word 2,$(OUTLINE))
export TOP_STRIP = $(word 3,$(OUTLINE))
ifeq ($(word 3,$(OUTLINE)),)
  $(error The outline could not be computed for $(ACQ_LANES) lanes)
endif

calc = $(if $(1),$(shell awk 'BEGIN { printf "%.2f", $(1) }'))
