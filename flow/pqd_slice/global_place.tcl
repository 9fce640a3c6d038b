source [file join [file dirname [info script]] .. platform.tcl]
source [file join [file dirname [info script]] .. remove_unloaded.tcl]
source $::env(SETTINGS)

read_db $::env(IN_DIR)/2_2_pdn.odb
prepare_design
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# Every DFFHQNx1 becomes the SDFHx1 of its flavour, with SE on scan_en. SI is
# joined when the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[string match ${flop_master}_ASAP7_75t_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set flavour [lindex [split [[$inst getMaster] getName] _] end]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set swapped [odb::dbInst_create $block [$db findMaster ${scan_master}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$swapped findITerm $pin] connect $net
    }
  }
  [$swapped findITerm SE] connect $scan_enable
}
puts "scan flops: [llength $flops]"
connect_supplies
write_db $::env(OUT_DIR)/3_1_scan.odb

# global placement
global_placement -density $place_density -timing_driven -routability_driven

# scan chains
# Flops are split by x into strips of equal count, one chain each. A chain
# climbs the west half of its strip and comes back down the east half, so
# that it starts and ends near the scan pins on the south edge.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match ${scan_master}_ASAP7_75t_* [[$inst getMaster] getName]]} {
    lappend scan_flops [concat [center $inst] [list $inst]]
  }
}
set scan_flops [lsort -integer -index 0 $scan_flops]
set per_chain [expr {int(ceil(double([llength $scan_flops]) / $scan_chains))}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $scan_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
  set order [lmap entry $order {lindex $entry 2}]

  # A chain must not end on a synchronizer's first stage.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match $synchronizer_first_stage [[lindex $order $last] getName]]} {
    set before [expr {$last - 1}]
    set order [lreplace $order $before $last [lindex $order $last] [lindex $order $before]]
    incr last -1
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {[llength [$previous getBTerms]]} {
    utl::error FLW 5 "chain $chain ends on a flop that already drives a port"
  }
  $port connect $previous
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  lappend lengths [llength $order]
}
puts "scan chains: $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $chain_balance * [tcl::mathfunc::max {*}$lengths]} {
  utl::error FLW 6 "scan chains out of balance: $lengths"
}

# timing checks
# Every endpoint must be constrained once the chains are in.
utl::teeStringBegin
check_setup -verbose
set setup_report [utl::teeStringEnd]
if {[regexp {Warning|unconstrained|unclocked|loop} $setup_report]} {
  utl::error FLW 7 "check_setup is not clean"
}

write_db $::env(OUT_DIR)/3_2_place_gp.odb
