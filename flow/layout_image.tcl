# picture of a database for the run records
read_db $::env(MPS_DB)
save_image -width 2400 $::env(MPS_IMAGE)
