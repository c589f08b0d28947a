# Partition outline and top margins, shared by both levels
# Margins and channels are whole multiples of the 0.48 um and 0.42 um track pitches, so the
# partitions' pins stay on the top's tracks.
export PARTITION_WIDTH = 1200.48
export PARTITION_HEIGHT = 1032
export PARTITION_CHANNEL = 29.76
export TOP_MARGIN = 40.32
export TOP_STRIP = 240

calc = $(if $(1),$(shell awk 'BEGIN { printf "%.2f", $(1) }'))
