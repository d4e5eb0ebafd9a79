# picture of a database for the run records
read_db $::env(MPS_DB)
set width [expr {[info exists ::env(MPS_IMAGE_WIDTH)] ? $::env(MPS_IMAGE_WIDTH) : 2400}]
save_image -width $width $::env(MPS_IMAGE)
