# Picture of a placed level
read_db $::env(ACQ_ODB)
save_image -width 2400 $::env(ACQ_IMAGE)
