read_db $::env(MPS_DB)
write_abstract_lef -bloat_occupied_layers $::env(MPS_VIEWS)/mps.lef
