# After global placement
source $::env(PROJECT_FLOW)/common/scan_stitch.tcl

# Supply pins of the buffers that timing-driven placement added
global_connect
