source [file join [file dirname [info script]] .. platform.tcl]
source $::env(SETTINGS)
source [file join [file dirname [info script]] .. eco_route.tcl]

read_db $::env(IN_DIR)/5_2_route.odb
prepare_design
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_DIR)/5_3_eco.before.spef
read_spef $::env(OUT_DIR)/5_3_eco.before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair after routing
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
eco_begin

# The resizer judges slew and capacitance on its own wire estimates. Those
# of placement read far lower than the extracted wires on long nets, so the
# design is repaired on a new global route, with a margin on both limits.
# The test enable nets are held by case analysis, which repair_design would
# leave alone, so the case is lifted while they are repaired. Timing is then
# repaired on the extracted wires again.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
read_spef $::env(OUT_DIR)/5_3_eco.before.spef
repair_timing -setup -setup_margin 2 -repair_tns 100
repair_timing -hold -hold_margin 4
eco_route $::env(OUT_DIR)/reports/5_3_eco.drc.rpt
connect_supplies

# The database is written before extraction, which drops the router's
# patches.
write_db $::env(OUT_DIR)/5_3_eco.odb

# figures after the repair
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_DIR)/5_3_eco.after.spef
read_spef $::env(OUT_DIR)/5_3_eco.after.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

