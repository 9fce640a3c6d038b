source [file join [file dirname [info script]] .. platform.tcl]
source $::env(SETTINGS)
source [file join [file dirname [info script]] .. clock_tree.tcl]
source [file join [file dirname [info script]] .. route_fix.tcl]

read_db $::env(IN_DIR)/5_3_eco.odb
prepare_design
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_spef $::env(IN_DIR)/5_3_eco.after.spef

# scan enable tree nets
# The place stage gives each tree net its buffer's name, which a Verilog
# netlist cannot hold beside the buffer, so each net takes the suffix _net
# here. Wires and connections stay as they are.
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^scan_enable_(leaf|branch)_\d+$} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[$net getName] eq [$inst getName]} {
    $net rename [$inst getName]_net
  }
}

# The resizer marks a resized cell's nets for the global router, which
# crashes (signal 11 in addDirtyNet) unless it has routed in the session.
# Its routes serve nothing else here, since the timing reads the SPEF.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
route_fix_begin

# clock slew
# The tree stage sizes the gate level for arrival alone, and on the routed
# wires a small gate can drive its cluster over sign-off's 60 ps at TT. The
# session holds no TT view, so a slew at SS stands for the limit. Over the
# clusters within 5 ps of it, SS reads 1.37 to 1.47 times TT, so 82 ps at SS
# stands for 60 ps at TT. A gate or buffer over it takes the weakest larger
# size of its list that meets it, or the strongest.
set slew_limit 82.0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set sizes [expr {[string match ICG* $master] ? $clock_gate_sizes : $clock_buffer_sizes}]
  set index [lsearch -exact $sizes $master]
  if {$index < 0 || (![string match ICG* $master] && ![string match clkbuf* [$inst getName]])} continue
  set before [sink_slew $inst]
  if {$before <= $slew_limit} continue
  foreach size [lrange $sizes [expr {$index + 1}] end] {
    $inst swapMaster [$db findMaster $size]
    if {[sink_slew $inst] <= $slew_limit} break
  }
  puts [format "clock slew: %s from %s to %s, %.1f ps at its pins, %.1f ps before" [$inst getName] $master \
    [[$inst getMaster] getName] [sink_slew $inst] $before]
}

# test nets
# scan_en and scan_mode are constants under case analysis, so no repair
# since placement has looked at their nets, while sign-off checks their slew
# in both modes. On the extracted wires they are freed and repaired with the
# slow drivers' margin of 10%.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

repair_after_route

route_fix_end $::env(OUT_DIR)
write_db $::env(OUT_DIR)/5_4_patched.odb
write_def $::env(OUT_DIR)/5_4_patched.def
