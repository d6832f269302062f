# A mode's constraints on the placed database: every name found, every endpoint constrained
source flow/lib.tcl

read_corner_libraries
read_db $build/3_1_place_gp.odb
read_mode_sdc $::env(MODE)
check_constrained
