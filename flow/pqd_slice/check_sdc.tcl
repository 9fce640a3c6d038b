source [file join [file dirname [info script]] .. platform.tcl]

read_db $::env(IN_DIR)/2_1_floorplan.odb
prepare_design
read_constraints $::env(MODE_SDC)
