source [file join [file dirname [info script]] .. platform.tcl]
source $::env(SETTINGS)

read_db $::env(IN_DIR)/4_cts.odb
prepare_design
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

# global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(OUT_DIR)/reports/5_1_grt.congestion.rpt

# repair on routed estimates
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
swap_to_slvt 5_1_grt $setup_margin $slvt_hold_floor $slvt_cap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/reports/5_1_grt.incremental.rpt
connect_supplies

# antennas
# The kit's technology LEF carries no antenna rules, so this check finds
# nothing to judge; it stays to catch a changed kit.
check_antennas -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(OUT_DIR)/5_1_grt.odb
