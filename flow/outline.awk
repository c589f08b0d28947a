# Partition outline and top strip for a lane count
# The die is four times as wide as it is high: 4 x partition width + 2 x margin + 3 x channel =
# 4 x (margin + partition height + strip). The strip is the larger of what the top's cells need
# at the die's width and the routing floor. The partition is then the lowest outline on the row
# grid whose core holds the cells and SRAMs at the target utilization.
function ceil_to(value, step) { return step * int(value / step + 0.999999) }
function core_height(height) { return int((height - 11.34) / 3.78) * 3.78 - 11.34 }

BEGIN {
  partition_core = (growth * (partition_fixed + partition_lane * lanes) + lanes / 4 * sram_area) / utilization
  strip_area = growth * (top_fixed + top_lane * lanes) / utilization

  # Strip from the die's width, iterated with the partition's shape
  strip = strip_floor
  for (step = 0; step < 50; step++) {
    offset = (4 * (margin + strip) - 2 * margin - 3 * channel) / 4
    b = offset - 19.2 + 24.6
    height = (-b + sqrt(b * b + 4 * partition_core)) / 2 + 24.6
    cells_strip = strip_area / (2 * margin + 4 * (height + offset) + 3 * channel - 19.2)
    strip = ceil_to(cells_strip > strip_floor ? cells_strip : strip_floor, 0.42)
  }

  # Lowest height on the 0.42 um grid whose core is large enough at the matching width
  offset = (4 * (margin + strip) - 2 * margin - 3 * channel) / 4
  height = ceil_to(sqrt(partition_core) / 2, 0.42)
  while ((ceil_to(height + offset, 0.48) - 19.2) * core_height(height) < partition_core)
    height += 0.42
  width = ceil_to(height + offset, 0.48)

  printf "%.2f %.2f %.2f %.0f %.0f\n", width, height, strip, partition_core, strip_area
}
