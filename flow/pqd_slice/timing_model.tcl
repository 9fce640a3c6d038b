source [file join [file dirname [info script]] .. platform.tcl]

set view [dict get {slow ss typical tt fast ff} $::env(CORNERS)]

read_db $::env(IN_DIR)/3_place.odb
prepare_design
read_constraints $::env(VIEWS_SDC)
estimate_parasitics -placement

write_timing_model -library_name pqd_slice_$view -cell_name pqd_slice $::env(OUT_DIR)/pqd_slice_$view.lib
