read_db $::env(OUT_DIR)/5_3_eco.odb
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../route_fix.tcl

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

# parasitics for each corner
# Read once without a corner, the SPEF left the fast corner's wires short of
# sign-off's, by 0.4 fF at the clock port.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT_DIR)/5_3_eco.after.spef
}

# input hold against the fast corner's reference register
# Sign-off times each corner in a session of its own, where the SDC's
# at_mean_arrival takes the register nearest that corner's mean clock
# arrival. With both corners loaded it takes one register for both, which
# at FF arrived 7.7 ps later than sign-off's and hid a hold miss on a stream
# input. The minimum delays of the clk inputs, all 0 in the SDC, are set
# again here against the register nearest the fast corner's mean, on the
# extracted wires.
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set fast_mean [dict get $clock_means fast]
set ranked {}
dict for {pin corners} $clock_pins {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict exists $rising clk fast]} {
    lappend ranked [list [expr {abs([dict get $rising clk fast] - $fast_mean)}] [get_full_name $pin] $pin]
  }
}
set fast_reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
puts "fast corner reference: [get_full_name $fast_reference]"
set clk_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast s_axis_tuser* tile_credit* scan_in* scan_en rst_n}]
set_input_delay -min 0 -clock clk -reference_pin $fast_reference $clk_inputs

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
