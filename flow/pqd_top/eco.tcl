read_db $::env(OUT_DIR)/5_2_route.odb
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../eco_route.tcl
source [file dirname [info script]]/../hold_report.tcl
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
set rules $platform/rcx_patterns.rules
extract_and_report $rules $::env(OUT_DIR)/5_3_eco.before.spef

# repair after routing
# The trunk buffers and the crossings stay held, so repair leaves the
# slices' clock and the wide M7 alone. The route stops after the same
# iteration as the detailed route stage, for the same reason.
set_global_routing_layer_adjustment M2-M7 0.25

# clock balance on the extracted wires
# The tree stage put a buffer under every slice pin and in front of every
# tap, so the routed tree is measured as built.
eco_begin
source [file dirname [info script]]/clock_balance.tcl
trim_tree
clock_report $reports/5_3_eco.balanced.clock.txt
write_db $::env(OUT_DIR)/5_3_eco.balanced.odb

# Hold is repaired once, on the balanced tree, and may take the kit's delay
# cells, which stay barred everywhere else.
eco_repair $::env(OUT_DIR)/5_3_eco.before.spef {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The hold margin covers what the reroute below moves. Slacks at FF as the
# repair left them are kept, to be set beside those after the reroute.
proc hold_slacks {file_name} {
  set file [open $file_name w]
  foreach endpoint [hold_endpoints 40] {
    lassign $endpoint start end slack
    puts $file [format "%s %.2f" $end $slack]
  }
  close $file
}
hold_slacks $reports/5_3_eco.hold_repaired.txt
eco_route $reports/5_3_eco.drc.rpt -droute_end_iter 7
global_connect

# The database is written before extraction, which drops the router's
# patches.
write_db $::env(OUT_DIR)/5_3_eco.odb

# figures after the repair
extract_and_report $rules $::env(OUT_DIR)/5_3_eco.after.spef
hold_slacks $reports/5_3_eco.hold_routed.txt
clock_report $reports/5_3_eco.clock.txt
