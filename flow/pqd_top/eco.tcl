read_db $::env(OUT_DIR)/5_2_route.odb
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../eco_route.tcl
set block [ord::get_db_block]
set reports $::env(OUT_DIR)/reports

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

# extraction
# The slices are timed by their final views here, while the stages before
# routing read the views of the globally routed slice.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/5_3_eco.before.spef
read_spef $::env(OUT_DIR)/5_3_eco.before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair after routing
# The trunk buffers stay held, so repair leaves the slices' clock alone.
set_global_routing_layer_adjustment M2-M7 0.25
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
# The ECO's route stops after the same iteration as the detailed route
# stage, for the same reason.
rename detailed_route detailed_route_to_end
proc detailed_route {args} {
  detailed_route_to_end {*}$args -droute_end_iter 7
}
eco_route $reports/5_3_eco.drc.rpt
global_connect

# The database is written before extraction, which drops the router's
# patches.
write_db $::env(OUT_DIR)/5_3_eco.odb

# figures after the repair
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/5_3_eco.after.spef
read_spef $::env(OUT_DIR)/5_3_eco.after.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

