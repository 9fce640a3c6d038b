# The tree stage balances the slice pins and the top's spine and strip on
# placement estimates. Routed and extracted, each branch net of the slice
# trunk reaches its far slice pins up to 40 ps after the near ones, and the
# strip's feed, which crosses the slice row on M7, reads earlier than its
# estimate. Both leave the registers across the hierarchy spread over more
# than the skew limit. So the extracted tree is balanced here, ahead of the
# repair: delay buffers go in front of the early slice pins, and at the head of each part's delay
# chain until the part's mean meets the slices' registers. Each buffer counts
# with the stage delay of the chains already in the tree, since the nets it
# adds are too short to extract. Both chains sit beside the trunk at the row
# centre, and the slice buffers right under their pin.
source [file dirname [info script]]/../clock_arrival.tcl
set delay_cell BUFx2_ASAP7_75t_L

proc arrival {pin} {
  sta::worst_slack_cmd max
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc chain {part} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clock_delay_${part}_(\\d+)$" [$inst getName] -> index]} {
      lappend chain [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $chain] {lindex $entry 1}]
}

# delay buffers in front of a load pin, at the given place
proc add_buffers {load count prefix x y} {
  global block delay_cell
  set front $load
  for {set index 0} {$index < $count} {incr index} {
    set input [$front getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] ${prefix}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_${index}_clk]
    $output setSigType CLOCK
    $front disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $front connect $output
    set front [$inst findITerm A]
  }
}

# the first buffers of a chain taken out again
proc remove_buffers {chain count} {
  foreach inst [lrange [lreverse $chain] 0 [expr {$count - 1}]] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
}

# stage delay
set spine_chain [chain spine]
set stages [llength $spine_chain]
if {$stages < 2} {
  error "clock balance: the spine's delay chain has $stages buffers, too few to measure a stage"
}
set chain_head [[lindex $spine_chain end] getName]
set stage [expr {([arrival clock_spine_root/A] - [arrival $chain_head/A]) / $stages}]
puts [format "clock balance: stage delay %.1f ps over the spine's %d buffers" $stage $stages]

# slice pins
set slice_pins [lmap iterm [[ord::get_db_block] getITerms] {
  if {[[$iterm getMTerm] getName] ne "clk" || [[[$iterm getInst] getMaster] getName] ne "pqd_slice"} continue
  set iterm
}]
set slice_pins [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $slice_pins]
set arrivals [lmap iterm $slice_pins {arrival [[$iterm getInst] getName]/clk}]
set latest [tcl::mathfunc::max {*}$arrivals]

# Buffers come in whole stages, so the pins are brought towards a common
# arrival, chosen within two stages after the latest pin, for which the
# spread left over is least.
proc counts_for {reference} {
  global arrivals stage
  return [lmap before $arrivals {expr {max(0, round(($reference - $before) / $stage))}}]
}
proc spread {counts} {
  global arrivals stage
  set after [lmap before $arrivals count $counts {expr {$before + $count * $stage}}]
  return [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}]
}
set best_counts [counts_for $latest]
for {set step 1} {$step <= 40} {incr step} {
  set counts [counts_for [expr {$latest + $step * $stage / 20.0}]]
  if {[spread $counts] < [spread $best_counts] - 0.05} {
    set best_counts $counts
  }
}
set new_arrivals {}
foreach iterm $slice_pins before $arrivals count $best_counts {
  set name [[$iterm getInst] getName]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] - 3 * [$block getDefUnits]}]
  add_buffers $iterm $count clock_balance_$name $x $y
  lappend new_arrivals [expr {$before + $count * $stage}]
  puts [format "clock balance: %s pin at %.1f ps, %d buffers" $name $before $count]
}
puts [format "clock balance: slice pins spread over %.1f ps before, %.1f ps expected after" \
  [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}] [spread $best_counts]]

# spine and strip
set slice_insertion [string trim [read [open $::env(SLICE_LATENCY)]]]
set target [expr {[tcl::mathop::+ {*}$new_arrivals] / [llength $new_arrivals] + $slice_insertion}]
set spine_limit [[[[lindex $slice_pins 0] getInst] getBBox] yMin]
proc part_pins {} {
  global spine_limit
  set pins {spine {} strip {}}
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[regexp {^(pqd_slice|ICG)} [[[$pin instance] cell] name]]} continue
    set y [[[sta::sta_to_db_inst [$pin instance]] getBBox] yMin]
    dict lappend pins [expr {$y < $spine_limit ? "spine" : "strip"}] $pin
  }
  return $pins
}
dict for {part pins} [part_pins] {
  set mean [mean_arrival $pins]
  set count [expr {round(($target - $mean) / $stage)}]
  set part_chain [chain $part]
  if {$count > 0} {
    set head [lindex $part_chain end]
    add_buffers [$head findITerm A] $count clock_balance_$part {*}[$head getLocation]
  } elseif {$count < 0} {
    set count [expr {-min(-$count, [llength $part_chain])}]
    remove_buffers $part_chain [expr {-$count}]
  }
  puts [format "clock balance: %s registers at %.1f ps against %.1f ps, %+d buffers" $part $mean $target $count]
}

# clock figures for the report
proc clock_report {file_name} {
  global slice_pins
  set file [open $file_name w]
  foreach iterm $slice_pins {
    set name [[$iterm getInst] getName]
    puts $file [format "%s clock pin at SS:  %.1f ps" $name [arrival $name/clk]]
  }
  dict for {part pins} [part_pins] {
    puts $file [format "%s registers, mean arrival at SS:  %.1f ps" $part [mean_arrival $pins]]
  }
  close $file
}
