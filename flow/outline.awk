# Partition outline and top strip for a lane count
# The die is four times as wide as it is high, so 4 x partition width + 2 x margin + 3 x channel
# = 4 x (margin + partition height + strip). The strip follows the die's width, so the two are
# iterated to a fixed point.
function ceil_to(value, step) { return step * int(value / step + 0.999999) }

BEGIN {
  partition_core = (growth * (partition_fixed + partition_lane * lanes) + lanes / 4 * sram_area) / utilization
  strip_area = growth * (top_fixed + top_lane * lanes) / utilization

  strip = 200
  for (step = 0; step < 50; step++) {
    # Width = height + offset, and (width - 19.2) x (height - 24.6) = core area
    offset = (4 * (margin + strip) - 2 * margin - 3 * channel) / 4
    b = offset - 19.2 + 24.6
    height = (-b + sqrt(b * b + 4 * partition_core)) / 2 + 24.6
    width = height + offset
    strip = strip_area / (2 * margin + 4 * width + 3 * channel - 19.2)
  }

  printf "%.2f %.2f %.2f %.0f %.0f\n", ceil_to(width, 0.48), ceil_to(height, 0.42), ceil_to(strip, 0.42), \
    partition_core, strip_area
}
