source [file join [file dirname [info script]] .. platform.tcl]
source $::env(SETTINGS)

read_db $::env(IN_DIR)/5_3_eco.odb

# fill
source [file join [file dirname [info script]] .. fill.tcl]
fill_rows
connect_supplies

# final views
write_db $::env(OUT_DIR)/6_final.odb
write_def $::env(OUT_DIR)/6_final.def
write_verilog $::env(OUT_DIR)/6_final.v
write_verilog -include_pwr_gnd $::env(OUT_DIR)/6_final.pg.v
