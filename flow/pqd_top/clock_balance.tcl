# The tree stage balances the slice pins and the top's spine and strip on
# placement estimates. Routed and extracted, each branch net of the slice
# trunk reaches its far slice pins up to 32 ps after the near ones, and the
# strip's feed, which crosses the slice row on M7, reads earlier than its
# estimate. Both leave the registers across the hierarchy spread over more
# than the skew limit, so the ECO stage balances the extracted tree in two
# steps.
#
# First every slice pin gets a buffer right under it, so that each branch
# net drives four equal loads, and the top is routed and extracted again.
# Buffers on some pins alone changed the branch nets' routes and moved the
# other pins by up to 18 ps. Then delay stages go between each pin buffer
# and its pin, and at the head of the spine's and strip's delay chains,
# until the pins meet and each part's mean meets the slices' registers.
# Those nets are a few microns long, so the timer, which reads them without
# wires, measures them as they will be.
source [file dirname [info script]]/../clock_arrival.tcl
set delay_cell BUFx2_ASAP7_75t_L

proc arrival {pin} {
  sta::worst_slack_cmd max
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc slice_pins {} {
  set pins [lmap iterm [[ord::get_db_block] getITerms] {
    if {[[$iterm getMTerm] getName] ne "clk" || [[[$iterm getInst] getMaster] getName] ne "pqd_slice"} continue
    set iterm
  }]
  return [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $pins]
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
  global delay_cell
  set block [ord::get_db_block]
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

proc part_pins {} {
  set spine_limit [[[[lindex [slice_pins] 0] getInst] getBBox] yMin]
  set pins {spine {} strip {}}
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[regexp {^(pqd_slice|ICG)} [[[$pin instance] cell] name]]} continue
    set y [[[sta::sta_to_db_inst [$pin instance]] getBBox] yMin]
    dict lappend pins [expr {$y < $spine_limit ? "spine" : "strip"}] $pin
  }
  return $pins
}

# pin buffers
proc add_pin_buffers {} {
  set units [[ord::get_db_block] getDefUnits]
  foreach iterm [slice_pins] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] - 3 * $units}]
    add_buffers $iterm 1 clock_pin_[[$iterm getInst] getName] $x $y
  }
  puts "clock balance: a buffer under each of [llength [slice_pins]] slice pins"
}

# delay stages after the pin buffers and at the chains' heads
proc trim_tree {} {
  global stage

  # stage delay
  set spine_chain [chain spine]
  set stages [llength $spine_chain]
  if {$stages < 2} {
    error "clock balance: the spine's delay chain has $stages buffers, too few to measure a stage"
  }
  set head [[lindex $spine_chain end] getName]
  set stage [expr {([arrival clock_spine_root/A] - [arrival $head/A]) / $stages}]
  puts [format "clock balance: stage delay %.1f ps over the spine's %d buffers" $stage $stages]

  # slice pins
  # Stages are whole, so the pins are brought towards a common arrival,
  # chosen within two stages after the latest pin, for which the spread
  # left over is least.
  set pins [slice_pins]
  set before [lmap iterm $pins {arrival [[$iterm getInst] getName]/clk}]
  set latest [tcl::mathfunc::max {*}$before]
  set best {}
  set best_spread inf
  for {set step 0} {$step <= 40} {incr step} {
    set reference [expr {$latest + $step * $stage / 20.0}]
    set counts [lmap value $before {expr {max(0, round(($reference - $value) / $stage))}}]
    set after [lmap value $before count $counts {expr {$value + $count * $stage}}]
    set spread [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}]
    if {$spread < $best_spread - 0.05} {
      set best $counts
      set best_spread $spread
    }
  }
  foreach iterm $pins count $best {
    set location [[[[$iterm getNet] getFirstOutput] getInst] getLocation]
    add_buffers $iterm $count clock_trim_[[$iterm getInst] getName] {*}$location
  }
  set after [lmap iterm $pins {arrival [[$iterm getInst] getName]/clk}]
  foreach iterm $pins value $before count $best new $after {
    puts [format "clock balance: %s pin at %.1f ps, %d stages, now %.1f ps" [[$iterm getInst] getName] $value $count $new]
  }
  puts [format "clock balance: slice pins spread over %.1f ps before, %.1f ps after" \
    [expr {$latest - [tcl::mathfunc::min {*}$before]}] \
    [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}]]

  # spine and strip
  set slice_insertion [string trim [read [open $::env(SLICE_LATENCY)]]]
  set target [expr {[tcl::mathop::+ {*}$after] / [llength $after] + $slice_insertion}]
  foreach part {spine strip} {
    set mean [mean_arrival [dict get [part_pins] $part]]
    set count [expr {round(($target - $mean) / $stage)}]
    set part_chain [chain $part]
    if {$count > 0} {
      set head [lindex $part_chain end]
      add_buffers [$head findITerm A] $count clock_trim_$part {*}[$head getLocation]
    } elseif {$count < 0} {
      set count [expr {-min(-$count, [llength $part_chain])}]
      remove_buffers $part_chain [expr {-$count}]
    }
    puts [format "clock balance: %s registers at %.1f ps against %.1f ps, %+d stages, now %.1f ps" \
      $part $mean $target $count [mean_arrival [dict get [part_pins] $part]]]
  }
}

# clock figures for the report
proc clock_report {file_name} {
  set file [open $file_name w]
  foreach iterm [slice_pins] {
    set name [[$iterm getInst] getName]
    puts $file [format "%s clock pin at SS:  %.1f ps" $name [arrival $name/clk]]
  }
  dict for {part pins} [part_pins] {
    puts $file [format "%s registers, mean arrival at SS:  %.1f ps" $part [mean_arrival $pins]]
  }
  close $file
}
