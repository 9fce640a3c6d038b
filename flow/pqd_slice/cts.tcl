source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] .. clock_tree.tcl]
source $::env(SETTINGS)

read_db $::env(IN_DIR)/3_place.odb
prepare_design
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_pin] getNet]

# clock gates to LVT
# Synthesis maps the gates to RVT. Clock cells are LVT, so each gate takes
# its LVT twin, which has the same footprint.
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx\d+)_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_L]
  }
}

# gate level
# Every register, bank and clock gate of the slice sits on the clock port's
# net before the tree is built.
set sinks [lmap iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
set gate_level [gate_level $sinks $clock_cluster_size $clock_cluster_band [lindex $clock_buffer_sizes end] clkbuf]
puts "gate level: [llength $gate_level] drivers for [llength $sinks] sinks of the clock port"

# distribution tree
# The regional buffers meet at a centre buffer halfway up the slice, which
# the root beside the clock pin feeds on one straight wire.
set level $gate_level
set depth 0
foreach {size band master} $clock_levels {
  set level [drive_clusters [clusters $level $size $band] $master clkbuf_level$depth]
  puts "tree level $depth: [llength $level] buffers of $master"
  if {$depth == 0} {
    set regional [lmap point $level {[lindex $point 0] getInst}]
  }
  incr depth
}
lassign [center [$block getDieArea]] center_x center_y
set level [drive_clusters [list [lmap point $level {list [lindex $point 0] $center_x $center_y}]] \
  $clock_center_buffer clkbuf_center]
lassign [center [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBBox]] pin_x pin_y
set root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkbuf_root]
place_at $root $pin_x [expr {$pin_y + 2 * [$block getDefUnits]}]
[$root findITerm A] connect $clock_net
set root_net [new_clock_net clknet_root]
[$root findITerm Y] connect $root_net
[lindex $level 0 0] connect $root_net
if {[llength [$clock_net getITerms]] != 1} {
  utl::error FLW 12 "the clock port's net drives [llength [$clock_net getITerms]] pins, not the root alone"
}
detailed_placement
connect_supplies

# sizing
# The lowest regional buffers are sized to meet at the gate level, and the
# gates and cluster buffers to meet at the registers.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
set target [size_level $regional {} $clock_buffer_sizes]
puts "regional sizing: targets $target ps on placement estimates"
set target [size_level [lmap point $gate_level {[lindex $point 0] getInst}] $clock_gate_sizes $clock_buffer_sizes]
puts "gate level sizing: targets $target ps on placement estimates"

# scan chains by clock cluster
set crossings {0 0}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set crossings [lmap total $crossings count [reorder_scan_chain $chain SDFH* $synchronizer_first_stage] {
    expr {$total + $count}
  }]
}
puts "scan chains: [lindex $crossings 0] shift paths between clock clusters before reordering, [lindex $crossings 1] after"
detailed_placement
connect_supplies
write_db $::env(OUT_DIR)/4_1_cts.odb

# timing after the tree
# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean arrival rather than from the ideal clock.
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $::env(OUT_DIR)/reports/4_cts.latency.txt

# enable nets of the gate clones
# The clones load the enable and test enable nets further. The test enable
# is held by case analysis, whose nets repair_design leaves alone, so the
# case is lifted while the nets are repaired.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
swap_to_slvt 4_cts $setup_margin $slvt_hold_floor $slvt_cap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

write_db $::env(OUT_DIR)/4_cts.odb
