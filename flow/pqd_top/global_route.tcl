read_db $::env(OUT_DIR)/4_cts.odb
source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]
set reports $::env(OUT_DIR)/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

# global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -verbose -congestion_report_file $reports/5_1_grt.congestion.rpt

# repair on routed estimates
# The trunk buffers are held, so repair leaves the slices' clock alone.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
# No hold repair here. The global route's estimate reads the strip's clock
# branches up to 110 ps late at FF, while the last run's extracted wires
# read them 20 to 40 ps earlier than placement estimates do at SS, and hold
# repair here added 5,378 buffers against that phantom skew. Hold is
# repaired on placement estimates after the tree and on extracted wires
# after routing.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt.incremental.rpt
check_placement -verbose
global_connect

# The kit's technology LEF carries no antenna rules, so this finds nothing to
# judge; it stays to catch a changed kit.
check_antennas -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(OUT_DIR)/5_1_grt.odb
