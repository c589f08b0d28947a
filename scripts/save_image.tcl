# Picture of a level, placed or routed
read_db $::env(ACQ_ODB)
set width [expr {[info exists ::env(ACQ_IMAGE_WIDTH)] ? $::env(ACQ_IMAGE_WIDTH) : 2400}]
save_image -width $width $::env(ACQ_IMAGE)
