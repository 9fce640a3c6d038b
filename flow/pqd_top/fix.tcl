read_db $::env(OUT_DIR)/5_3_eco.odb
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../route_fix.tcl
source [file dirname [info script]]/fast_reference.tcl

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

# parasitics for each corner
# A SPEF read without a corner gives the fast corner other wire loads than
# sign-off's session at FF.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT_DIR)/5_3_eco.after.spef
}

# input hold against the fast corner's reference register
hold_inputs_from_fast_reference

# The resizer marks a resized cell's nets for the global router, which
# crashes unless it has routed in the session, as in the slice.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
route_fix_begin

# As in the ECO stage, hold may take the kit's delay cells first. On the
# first build with spare cells they alone left a stream input's T1 register
# at -1.4 ps, which the repair with buffers then took.
repair_after_route {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

route_fix_end $::env(OUT_DIR)
write_db $::env(OUT_DIR)/5_4_patched.odb
write_def $::env(OUT_DIR)/5_4_patched.def
