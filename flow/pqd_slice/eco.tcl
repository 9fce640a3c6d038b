source [file join [file dirname [info script]] .. platform.tcl]
source $::env(SETTINGS)
source [file join [file dirname [info script]] .. eco_route.tcl]

read_db $::env(IN_DIR)/5_2_route.odb
prepare_design
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# The top places and routes on the slice's abstract from its global route,
# whose implant obstructions follow the flavours the slice holds then. The
# swap pass adds SLVT here only if the slice held some then, so that the
# final abstract is the same.
if {[slvt_count] == 0} {
  set slvt_cap 0
}

# extraction
define_process_corner -ext_model_index 0 X
set rules $platform_dir/rcx_patterns.rules
extract_and_report $rules $::env(OUT_DIR)/5_3_eco.before.spef

# repair after routing
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
eco_begin
eco_repair $::env(OUT_DIR)/5_3_eco.before.spef
eco_route $::env(OUT_DIR)/reports/5_3_eco.drc.rpt
connect_supplies

# The database is written before extraction, which drops the router's
# patches.
write_db $::env(OUT_DIR)/5_3_eco.odb

# figures after the repair
extract_and_report $rules $::env(OUT_DIR)/5_3_eco.after.spef
