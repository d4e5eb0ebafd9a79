# Timing view of one corner a session: with several corners loaded, the fast view takes the slow
# corner's clock-to-output. The SDC comes without drivers, since write_timing_model would count the
# clock port's driving cell into every arc.
source [file dirname [info script]]/corners.tcl
set corner $::env(MPS_CORNER)
foreach library [dict get $libraries $corner] { read_liberty $library }
read_db $::env(MPS_DB)

set ::clock_tree_built 1
source $::env(MPS_SDC_FILE)
read_spef $::env(MPS_SPEF)

write_timing_model -library_name mps_$corner $::env(MPS_VIEWS)/mps_$corner.lib
