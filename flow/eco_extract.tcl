# Extraction of a routed database in a session of its own, for flow/eco_timing.tcl: extract_parasitics
# drops the detailed router's patches from the wires it reads, so the timing round extracts a
# written copy here and keeps its own wires whole.
# env: MPS_EXTRACT_DB (the written copy), MPS_EXTRACT_SPEF (the SPEF to write), FLOW_HOME
read_db $::env(MPS_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(MPS_EXTRACT_SPEF)
