source [file join [file dirname [info script]] remove_unloaded.tcl]

# Clock trees of both levels are built level by level. Every register hangs
# on a clock gate or on a free cluster buffer (the gate level), and each
# level above clusters the one below it, so that every register passes the
# same number of stages by construction rather than through delay buffers.
# Gates with more registers than a cluster holds are cloned.

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points are {object x y}. They are ordered row by row in bands of the given
# height, west to east in even bands and back in odd ones, and cut into runs
# of at most size points, so that each run is a compact cluster.
proc clusters {points size band} {
  set dbu [[ord::get_db_block] getDefUnits]
  set keyed {}
  foreach point $points {
    lassign $point object x y
    set row [expr {int($y / ($band * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $point]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # A gap of more than two bands, such as the slice row between the top's
  # spine and strip, starts a new group, so that no cluster spans it.
  set groups {}
  set group {}
  set previous_row ""
  foreach entry $ordered {
    if {$previous_row ne "" && [lindex $entry 0] - $previous_row > 2} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
    set previous_row [lindex $entry 0]
  }
  lappend groups $group

  set result {}
  foreach group $groups {
    set count [expr {int(ceil([llength $group] / double($size)))}]
    for {set i 0} {$i < $count} {incr i} {
      set first [expr {$i * [llength $group] / $count}]
      set last [expr {($i + 1) * [llength $group] / $count - 1}]
      set cluster {}
      foreach entry [lrange $group $first $last] {
        lappend cluster [lindex $entry 2]
      }
      lappend result $cluster
    }
  }
  return $result
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc pin_point {iterm} {
  return [list $iterm {*}[center [$iterm getBBox]]]
}

# Each cluster gets a buffer of the given master at its centroid, driving the
# cluster's input pins on a net of its own. Returns {input x y} for each.
proc drive_clusters {clusters master prefix} {
  set block [ord::get_db_block]
  set drivers {}
  set index 0
  foreach cluster $clusters {
    lassign [centroid $cluster] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
    place_at $buffer $x $y
    set net [new_clock_net ${prefix}_${index}_clk]
    [$buffer findITerm Y] connect $net
    foreach point $cluster {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $drivers
}

# The gate level for a set of sink pins: clock gate inputs, register clock
# pins and bank clock pins. Each gate's registers are cut into clusters,
# and every cluster after the first takes a clone of the gate with the same
# enable and test enable. Free registers are cut into clusters, each with a
# buffer, and each bank gets a buffer of its own. Returns {input x y} for
# every gate and buffer, none of them connected yet.
proc gate_level {sinks size band buffer prefix} {
  set block [ord::get_db_block]
  set level {}
  set free {}
  set banks {}
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set gate [$iterm getInst]
      set output [[$gate findITerm GCLK] getNet]
      set registers {}
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          lappend registers [pin_point $load]
        }
      }
      set enable [[$gate findITerm ENA] getNet]
      set test_enable [[$gate findITerm SE] getNet]
      $iterm disconnect
      set index 0
      foreach group [clusters $registers $size $band] {
        set copy $gate
        if {$index > 0} {
          set copy [odb::dbInst_create $block $master [$gate getName]_clone_$index]
          [$copy findITerm ENA] connect $enable
          [$copy findITerm SE] connect $test_enable
          set net [new_clock_net [$output getName]_clone_$index]
          [$copy findITerm GCLK] connect $net
          foreach point $group {
            [lindex $point 0] disconnect
            [lindex $point 0] connect $net
          }
        }
        lassign [centroid $group] x y
        place_at $copy $x $y
        lappend level [list [$copy findITerm CLK] $x $y]
        incr index
      }
    } elseif {[$master isBlock]} {
      lappend banks [list [pin_point $iterm]]
    } elseif {[$master isSequential]} {
      lappend free [pin_point $iterm]
    } else {
      utl::error FLW 11 "clock net drives [[$iterm getInst] getName], which is neither register, bank nor gate"
    }
  }
  lappend level {*}[drive_clusters [clusters $free $size $band] $buffer ${prefix}_free]
  lappend level {*}[drive_clusters $banks $buffer ${prefix}_bank]
  return $level
}

# latest rising arrival at a pin in each analysis corner, in ps
proc corner_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} {
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
        dict set found $corner $time
      }
    }
  }
  $paths finish
  return $found
}

# mean arrival at the pins a driver clocks, in each corner
proc sink_arrival {driver} {
  sta::worst_slack_cmd max
  set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
  set sums {}
  set count 0
  foreach iterm [[[$driver findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} {
      continue
    }
    dict for {corner time} [corner_arrivals $pin] {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $time}]
    }
    incr count
  }
  return [dict map {corner sum} $sums {expr {$sum / $count}}]
}

# latest slew at the pins a driver clocks, over all corners, in ps
proc sink_slew {driver} {
  sta::worst_slack_cmd max
  set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
  set worst 0.0
  foreach iterm [[[$driver findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Drivers of one level differ in load and in their distance from the level
# above. Each driver can reach the arrivals between its strongest and its
# weakest size. In each corner the target is the latest strongest arrival,
# or halfway between it and the earliest weakest arrival where no target
# suits all. Each driver then takes the weakest size whose largest miss
# over the corners is smallest, so that a level balanced at SS does not
# fall apart at FF, where hold is checked. Gates take the gate sizes,
# buffers the buffer sizes, both listed weakest first. With a slew limit in
# ps, a driver takes only sizes whose latest slew at its pins stays within
# it, the strongest if none does. Returns the targets.
proc size_level {drivers gate_sizes buffer_sizes {slew_limit inf}} {
  set db [ord::get_db]
  set allowed {}
  foreach driver $drivers {
    set sizes [expr {[string match ICG* [[$driver getMaster] getName]] ? $gate_sizes : $buffer_sizes}]
    if {$slew_limit == inf} {
      dict set allowed $driver $sizes
      continue
    }
    set fitting {}
    foreach size $sizes {
      $driver swapMaster [$db findMaster $size]
      if {[sink_slew $driver] <= $slew_limit} {
        lappend fitting $size
      }
    }
    dict set allowed $driver [expr {[llength $fitting] ? $fitting : [lrange $sizes end end]}]
  }

  set earliest_weakest {}
  set latest_strongest {}
  foreach driver $drivers {
    set sizes [dict get $allowed $driver]
    $driver swapMaster [$db findMaster [lindex $sizes 0]]
    dict for {corner time} [sink_arrival $driver] {
      if {![dict exists $earliest_weakest $corner] || $time < [dict get $earliest_weakest $corner]} {
        dict set earliest_weakest $corner $time
      }
    }
    $driver swapMaster [$db findMaster [lindex $sizes end]]
    dict for {corner time} [sink_arrival $driver] {
      if {![dict exists $latest_strongest $corner] || $time > [dict get $latest_strongest $corner]} {
        dict set latest_strongest $corner $time
      }
    }
  }
  set targets [dict map {corner latest} $latest_strongest {
    set earliest [dict get $earliest_weakest $corner]
    expr {$earliest < $latest ? ($latest + $earliest) / 2 : $latest}
  }]
  foreach driver $drivers {
    set sizes [dict get $allowed $driver]
    set best [lindex $sizes end]
    set best_error inf
    foreach size $sizes {
      $driver swapMaster [$db findMaster $size]
      set error 0.0
      dict for {corner time} [sink_arrival $driver] {
        set error [expr {max($error, abs($time - [dict get $targets $corner]))}]
      }
      if {$error < $best_error - 1.0} {
        set best $size
        set best_error $error
      }
    }
    $driver swapMaster [$db findMaster $best]
  }
  return [dict map {corner time} $targets {format %.1f $time}]
}

# scan chains by clock cluster
# A chain keeps its flops, which placement stitched by location, and is
# reordered so that the flops of one clock gate or cluster buffer follow one
# another. A shift path then crosses between clusters only once a cluster,
# which keeps hold repair off the paths inside a cluster. Clusters follow
# their mean position in the old order, and flops keep their order inside a
# cluster. Chains are traced through buffers from scan_in to scan_out.
proc scan_successor {net scan_pattern} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $scan_pattern $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match BUF* $master]} {
      set found [scan_successor [[$inst findITerm Y] getNet] $scan_pattern]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc scan_exit {net port} {
  if {[lsearch [$net getBTerms] $port] >= 0} {
    return $port
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      if {[scan_exit [[[$iterm getInst] findITerm Y] getNet] $port] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

proc clock_crossings {flops} {
  set count 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[[lindex $flops $i] findITerm CLK] getNet] getName] ne [[[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet] getName]} {
      incr count
    }
  }
  return $count
}

# Returns the chain's shift paths between clusters before and after.
proc reorder_scan_chain {chain scan_pattern synchronizer_first_stage} {
  set block [ord::get_db_block]
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set flops {}
  set iterm [scan_successor $head $scan_pattern]
  if {$iterm eq ""} {
    utl::error FLW 13 "scan chain $chain has no first flop"
  }
  set head [$iterm getNet]
  while {$iterm ne ""} {
    set inst [$iterm getInst]
    lappend flops $inst
    set iterm [scan_successor [[$inst findITerm QN] getNet] $scan_pattern]
  }
  set tail [[[lindex $flops end] findITerm QN] getNet]
  set exit [scan_exit $tail $port]
  if {$exit eq ""} {
    utl::error FLW 14 "scan chain $chain does not reach scan_out\[$chain\]"
  }

  set positions {}
  set index 0
  foreach inst $flops {
    dict lappend positions [[[$inst findITerm CLK] getNet] getName] $index
    incr index
  }
  set order {}
  dict for {cluster indices} $positions {
    lappend order [list [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}] $indices]
  }
  set reordered {}
  foreach entry [lsort -real -index 0 $order] {
    foreach index [lindex $entry 1] {
      lappend reordered [lindex $flops $index]
    }
  }
  set last [expr {[llength $reordered] - 1}]
  while {$last > 0 && [string match $synchronizer_first_stage [[lindex $reordered $last] getName]]} {
    set reordered [lreplace $reordered [expr {$last - 1}] $last [lindex $reordered $last] [lindex $reordered [expr {$last - 1}]]]
    incr last -1
  }

  set released {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend released [[$si getNet] getName]
    $si disconnect
  }
  $exit disconnect
  set previous $head
  foreach inst $reordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $exit connect $previous
  foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_unloaded $net BUF*
    }
  }
  return [list [clock_crossings $flops] [clock_crossings $reordered]]
}
