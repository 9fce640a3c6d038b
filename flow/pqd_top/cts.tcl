read_db $::env(OUT_DIR)/3_place.odb
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../clock_tree.tcl
source [file dirname [info script]]/../clock_arrival.tcl
set block [ord::get_db_block]
set reports $::env(OUT_DIR)/reports
file mkdir $reports

read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

# clock gates
# Synthesis maps the gates to RVT. Clock cells are LVT, so each gate takes
# its LVT twin, which has the same footprint.
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx\d+)_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  }
}

# slices off the register tree
set clock_net [[$block findBTerm clk] getNet]
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pqd_slice"} {
    set iterm [$inst findITerm clk]
    lappend slice_pins $iterm
    $iterm disconnect
  }
}
set slice_pins [lsort -command {apply {{a b} {
  expr {[[$a getInst] getName] < [[$b getInst] getName] ? -1 : 1}
}}} $slice_pins]

# slice trunk
# The trunk runs from the clock pin in the south-west corner east along the
# spine to the row centre. There it splits into two branches, each of which
# drives the clock pins of four slices from the middle of its half of the
# row, so that every slice pin is reached through the same cells and about
# the same length of wire. A third buffer at the centre feeds the tree of
# the top's own registers.
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_step 130.0
set dbu [$block getDefUnits]
proc micron {value} {
  return [expr {round($value * $::dbu)}]
}
proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}
set trunk_y [expr {[[[lindex $slice_pins 0] getBBox] yMin] / double($dbu) - 3.0}]
set trunk_buffers {}
set trunk_nets {}
proc trunk_buffer {name x input {cell ""} {y ""}} {
  global block trunk_cell trunk_y trunk_buffers trunk_nets
  if {$cell eq ""} {
    set cell $trunk_cell
  }
  if {$y eq ""} {
    set y $trunk_y
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend trunk_buffers $inst
  lappend trunk_nets $output
  return $output
}

set left [pin_x [lindex $slice_pins 0]]
set right [pin_x [lindex $slice_pins end]]
set centre [expr {($left + $right) / 2}]
set net $clock_net
set x [pin_x [lindex [$clock_net getBTerms] 0]]
set index 0
while {$x < $centre - $trunk_step / 2} {
  set net [trunk_buffer clock_trunk_$index $x $net]
  set x [expr {$x + $trunk_step}]
  incr index
}
set centre_net [trunk_buffer clock_centre $centre $net]

# branches
set slice_root [trunk_buffer clock_slice_root $centre $centre_net]
foreach side {west east} sign {-1 1} {
  set branch_x [expr {$centre + $sign * ($right - $left) / 4}]
  set branch_net [trunk_buffer clock_branch_$side $branch_x $slice_root]
  foreach iterm $slice_pins {
    if {($sign < 0) == ([pin_x $iterm] < $centre)} {
      $iterm connect $branch_net
    }
  }
}

# pin buffers
# A BUFx2 right under each slice pin makes every branch net drive four equal
# loads. The ECO stage balances the pins on extracted wires by delay stages
# behind these buffers, so the tree is routed with them from the start.
proc buffer_in_front {load name x y} {
  set net [$load getNet]
  $load disconnect
  $load connect [trunk_buffer $name $x $net BUFx2_ASAP7_75t_L $y]
}
foreach iterm $slice_pins {
  buffer_in_front $iterm clock_pin_[[$iterm getInst] getName] [pin_x $iterm] $trunk_y
}

# register taps
# The top's own registers sit in the spine and in the north strip, each part
# a line across the whole row. Each part gets a tap above or below every
# slice, fed like the slice pins from a root at the centre and two branches.
# The strip is reached by a feed up the middle channel, which has no rows, so
# the feed buffer sits in the spine. Every register and clock gate joins the
# tap of its part nearest in x.
set slice_top [expr {[[[[lindex $slice_pins 0] getInst] getBBox] yMax] / double($dbu)}]
set strip_y [expr {$slice_top + 8.0}]
set slice_x [lmap iterm $slice_pins {pin_x $iterm}]
set tap_cell BUFx16f_ASAP7_75t_L
set sinks [lmap iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] in $trunk_buffers} continue
  set iterm
}]

set strip_feed [trunk_buffer clock_strip_feed $centre $centre_net]
set roots [list spine [trunk_buffer clock_spine_root $centre $centre_net] \
  strip [trunk_buffer clock_strip_root $centre $strip_feed "" $strip_y]]
dict for {part root_net} $roots {
  set y [expr {$part eq "spine" ? $trunk_y : $strip_y}]
  foreach side {west east} sign {-1 1} {
    set branch_x [expr {$centre + $sign * ($right - $left) / 4}]
    set branch_net [trunk_buffer clock_${part}_$side $branch_x $root_net "" $y]
    foreach x $slice_x index {0 1 2 3 4 5 6 7} {
      if {($sign < 0) == ($x < $centre)} {
        dict set taps $part $index [trunk_buffer clock_${part}_tap_$index $x $branch_net $tap_cell $y]
      }
    }
  }
}
set trunk_buffers [lmap inst $trunk_buffers {
  if {[string match *_tap_* [$inst getName]]} continue
  set inst
}]
set trunk_nets [lmap net $trunk_nets {
  if {[string match *_tap_* [$net getName]]} continue
  set net
}]

set spine_limit [expr {[[[[lindex $slice_pins 0] getInst] getBBox] yMin] / double($dbu)}]
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set part [expr {[$box yMin] / double($dbu) < $spine_limit ? "spine" : "strip"}]
  set nearest 0
  foreach index {1 2 3 4 5 6 7} {
    if {abs([lindex $slice_x $index] - $x) < abs([lindex $slice_x $nearest] - $x)} {
      set nearest $index
    }
  }
  $iterm disconnect
  $iterm connect [dict get $taps $part $nearest]
}

# gate level under each tap
# Each tap drives the clock gates and free cluster buffers of its stretch of
# the part directly, so every register of the top passes a tap and one gate
# or buffer. A stretch with more drivers than one tap serves, such as the
# stream capture registers under a slice, is split among several taps on the
# same branch, each beside its share.
set cluster_size 20
set cluster_band 6
set tap_fanout 10
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set drivers {spine {} strip {}}
set tap_buffers {spine {} strip {}}
dict for {part part_taps} $taps {
  dict for {index tap_net} $part_taps {
    set tap_sinks [lmap iterm [$tap_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    set points [gate_level $tap_sinks $cluster_size $cluster_band [lindex $buffer_sizes end] clock_${part}_$index]
    set tap [[$tap_net getFirstOutput] getInst]
    set branch_net [[$tap findITerm A] getNet]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
    foreach point [drive_clusters [clusters $points $tap_fanout $cluster_band] $tap_cell clock_${part}_tap_$index] {
      [lindex $point 0] connect $branch_net
      dict lappend tap_buffers $part [[lindex $point 0] getInst]
    }
    foreach point $points {
      dict lappend drivers $part [[lindex $point 0] getInst]
    }
  }
  puts "clock: [llength [dict get $drivers $part]] gates and cluster buffers on [llength [dict get $tap_buffers $part]] taps in the $part"
}

# tap buffers
# A BUFx2 in front of every tap makes each branch net drive equal small
# loads, as the pin buffers do for the slice pins. The ECO stage then puts
# delay stages between a tap and its buffer without moving the others on
# its branch.
dict for {part part_taps} $tap_buffers {
  foreach tap $part_taps {
    lassign [$tap getLocation] x y
    buffer_in_front [$tap findITerm A] clock_tap_[string range [$tap getName] 6 end] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }
}

# tck
# The TAP's registers at the west end get a small tree of their own.
clock_tree_synthesis -clk_nets [[[$block findBTerm tck] getNet] getName] -root_buf BUFx4_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 20 -repair_clock_nets -dont_use_dummy_load

# trunk wiring rule
# Trunk nets take twice the spacing at the minimum width, and keep their
# buffers. The kit allows no width that is an even multiple of the minimum.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
}

# register tree delay
# The slices' registers see their pin's arrival plus the slice's own
# insertion, which the slice flow reports. Buffers go in front of the
# register tree's root until its registers arrive as late as the slices'.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# sizing, each part to its own targets
# The taps are sized to meet at the gate level, and the gates and cluster
# buffers to meet at the registers.
set tap_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# Clock slew is limited to 60 ps at TT, and SS slews run about 1.3 times
# those at TT, so no size may leave a pin over 70 ps at SS.
set slew_limit 70.0
dict for {part part_drivers} $drivers {
  puts "clock: $part taps sized to [size_level [dict get $tap_buffers $part] {} $tap_sizes $slew_limit] ps on placement estimates"
  puts "clock: $part gate level sized to [size_level $part_drivers $gate_sizes $buffer_sizes $slew_limit] ps on placement estimates"
}

# scan chains by clock cluster
set crossings {0 0}
for {set chain 32} {$chain < 40} {incr chain} {
  set crossings [lmap total $crossings count [reorder_scan_chain $chain SDFH* *first_stage*] {
    expr {$total + $count}
  }]
}
puts "scan chains: [lindex $crossings 0] shift paths between clock clusters before reordering, [lindex $crossings 1] after"
detailed_placement
estimate_parasitics -placement

set slice_insertion [string trim [read [open $::env(SLICE_LATENCY)]]]
proc slice_arrival {} {
  return [mean_arrival [lmap iterm $::slice_pins {get_pins [[$iterm getInst] getName]/clk}]]
}
set register_pins {spine {} strip {}}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[regexp {^(pqd_slice|ICG)} [[[$pin instance] cell] name]]} continue
  set y [expr {[[[sta::sta_to_db_inst [$pin instance]] getBBox] yMin] / double($dbu)}]
  dict lappend register_pins [expr {$y < $spine_limit ? "spine" : "strip"}] $pin
}
proc gaps {} {
  global slice_insertion register_pins
  set target [expr {[slice_arrival] + $slice_insertion}]
  return [dict map {part pins} $register_pins {expr {$target - [mean_arrival $pins]}}]
}

# A chain of delay buffers goes in front of a load pin until the pin's
# arrival has risen by the gap, within half a buffer.
set delay_cell BUFx2_ASAP7_75t_L
proc pin_arrival {iterm} {
  sta::worst_slack_cmd max
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
proc add_delay {load gap prefix} {
  global block delay_cell
  set start [pin_arrival $load]
  set front $load
  set count 0
  while {$count < 60} {
    set input [$front getNet]
    set name ${prefix}_$count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] $name]
    $inst setLocation {*}[[$load getInst] getLocation]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    $front disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $front connect $output
    estimate_parasitics -placement
    set added [expr {[pin_arrival $load] - $start}]
    if {$added > $gap + ($added / ($count + 1)) / 2} {
      # one buffer too many: the last one comes out again
      $front disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      $front connect $input
      break
    }
    set front [$inst findITerm A]
    incr count
  }
  return $count
}

set before [gaps]
set shortest [tcl::mathfunc::min {*}[dict values $before]]
set counts {slices 0 spine 0 strip 0}
if {$shortest < 0} {
  dict set counts slices [add_delay [[$block findInst clock_slice_root] findITerm A] [expr {-$shortest}] clock_delay_slices]
}
foreach part {spine strip} root {clock_spine_root clock_strip_feed} {
  set gap [dict get [gaps] $part]
  if {$gap > 0} {
    dict set counts $part [add_delay [[$block findInst $root] findITerm A] $gap clock_delay_$part]
  }
}
detailed_placement
estimate_parasitics -placement
set after [gaps]
foreach part {spine strip} {
  puts [format "clock: %s registers %.1f ps before the slices' registers, %.1f ps after" $part \
    [expr {-[dict get $before $part]}] [expr {-[dict get $after $part]}]]
}
puts "clock: delay buffers $counts"
# The trunk buffers are joined to the supplies before they are held, since
# global_connect leaves held cells alone.
global_connect
set_dont_touch [lmap inst $trunk_buffers {$inst getName}]

write_db $::env(OUT_DIR)/4_1_cts.odb

# clock figures
set file [open $reports/4_cts.clock.txt w]
puts $file [format "slice clock pins, mean arrival at SS:  %.1f ps" [slice_arrival]]
puts $file [format "slice insertion from its view:        %.1f ps" $slice_insertion]
foreach part {spine strip} {
  puts $file [format "%s registers, mean arrival at SS:   %.1f ps" $part [mean_arrival [dict get $register_pins $part]]]
}
puts $file "delay buffers: $counts"
close $file

# repair after the tree
# Setup is repaired at SS. Hold waits for the ECO stage, where the tree is
# balanced on extracted wires: repaired here against the unbalanced tree,
# the stream inputs took up to 63 ps of delay each that stayed in.
# The gate clones load the enable and test enable nets further. The test
# enable is held by case analysis, whose nets repair_design leaves alone, so
# the case is lifted while the nets are repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 5 -repair_tns 100
swap_to_slvt 4_cts 5 $slvt_hold_floor $slvt_cap
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(OUT_DIR)/4_cts.odb
