source [file join [file dirname [info script]] .. platform.tcl]
source $::env(SETTINGS)
source [file join [file dirname [info script]] .. spare_cells.tcl]

read_db $::env(IN_DIR)/3_2_place_gp.odb
prepare_design
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]

estimate_parasitics -placement

# electrical repair
# buffer_ports skips inputs under case analysis and repair_design leaves
# their nets alone, so scan_en and scan_mode are released while the ports
# are buffered and their fanout trees built.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs

# scan enable tree
# Left to repair_design, the SE pins hang on one chain of load buffers, about
# 1.9 ns at SS, which leaves the top no time for its own scan_en wiring in
# mode shift. The pins are split by location into groups of 32 under a leaf
# buffer each, and the leaf buffers into groups of 16 under a branch buffer,
# so that every SE pin is three buffers from the port.
proc by_location {a b} {
  lassign [[$a getInst] getLocation] ax ay
  lassign [[$b getInst] getLocation] bx by
  if {$ay != $by} {
    return [expr {$ay < $by ? -1 : 1}]
  }
  if {$ax != $bx} {
    return [expr {$ax < $bx ? -1 : 1}]
  }
  return [string compare [[$a getInst] getName] [[$b getInst] getName]]
}

proc split_loads {net size master prefix} {
  set block [ord::get_db_block]
  set loads [lsort -command by_location [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]]
  set count 0
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set xs [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]
    set name ${prefix}_$count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    incr count
  }
  return $count
}

set scan_enable_net [[[lindex [lmap inst [$block getInsts] {
  if {![string match ${scan_master}_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set inst
}] 0] findITerm SE] getNet]
set leaves [split_loads $scan_enable_net 32 BUFx6f_ASAP7_75t_R scan_enable_leaf]
set branches [split_loads $scan_enable_net 16 BUFx12f_ASAP7_75t_R scan_enable_branch]
puts "scan enable tree: $branches branch buffers, $leaves leaf buffers"

repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# timing repair
repair_timing -setup -repair_tns 100

# spare cells
# They go in after global placement, so that the outline, sized from the
# synthesized cells, and the pins stay as they were without them.
set core [$block getCoreArea]
set bank_west [$core xMax]
set bank_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}]
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
lassign $core_box core_west core_south core_east core_north
set column_east [expr {[ord::dbu_to_microns $bank_west] - $bank_halo}]
set band_south [expr {[ord::dbu_to_microns $bank_top] + $bank_halo}]
set clock_net [[$block findBTerm $clock_pin] getNet]
lassign [insert_spare_grid 0 [list $core_west $core_south $column_east $band_south] {*}$spare_column_grid $clock_net] next column_cells
lassign [insert_spare_grid $next [list $core_west $band_south $core_east $core_north] {*}$spare_band_grid $clock_net] next band_cells
puts "spare cells: [expr {$column_cells + $band_cells}] in $next groups"

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# supply check
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DIR)/3_place.odb
