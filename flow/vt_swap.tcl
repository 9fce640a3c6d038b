# SLVT on setup-critical paths
# Cells of data paths below the setup margin take their SLVT twin, which has
# the same footprint and pins, so placement and routes stay as they are. The
# cells with the longest delay on each path go first, until the estimated gain
# covers the path's miss. Registers and clock gates keep their flavour, and
# no clock buffer lies on a data path here. A cell with a pin whose hold
# slack lies under the floor keeps its flavour too, so that hold repair does
# not pay for the swap. The level's SLVT count stays within the cap. The
# resizer keeps SLVT barred, so this pass is the only place that chooses it.
proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base]} {
    return NULL
  }
  if {[regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL|TAP|TIE|FILL|DECAP|HB)} $base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc hold_clear {instance floor} {
  foreach pin [get_pins -of_objects $instance] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $floor} {
      return 0
    }
  }
  return 1
}

# The paths are read in full before the first swap of a round, since a swap
# frees the timer's path records.
proc swap_to_slvt {stage setup_margin hold_floor cap {gain 0.2} {rounds 6}} {
  set block [ord::get_db_block]
  set swapped 0
  set count [slvt_count]
  for {set round 0} {$round < $rounds && $count < $cap} {incr round} {
    set misses {}
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin \
                    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set cells {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          lappend cells [list [$pin instance] [expr {$arrival - $previous}]]
        }
        set previous $arrival
      }
      lappend misses [list [expr {$setup_margin - [get_property $path slack]}] \
                        [lsort -real -decreasing -index 1 $cells]]
    }
    if {![llength $misses]} {
      break
    }

    # candidates
    set twins [dict create]
    foreach miss $misses {
      foreach cell [lindex $miss 1] {
        set instance [lindex $cell 0]
        if {[dict exists $twins $instance]} {
          continue
        }
        set inst [sta::sta_to_db_inst $instance]
        set twin NULL
        if {$inst ne "NULL" && ![$inst isDoNotTouch] && [hold_clear $instance $hold_floor]} {
          set twin [slvt_twin $inst]
        }
        dict set twins $instance [list $inst $twin]
      }
    }

    # swaps, longest cells first
    set done [dict create]
    foreach miss $misses {
      lassign $miss need cells
      foreach cell $cells {
        lassign $cell instance delay
        if {$need <= 0} {
          break
        }
        if {[dict exists $done $instance]} {
          set need [expr {$need - $gain * $delay}]
          continue
        }
        lassign [dict get $twins $instance] inst twin
        if {$twin eq "NULL" || $count >= $cap} {
          continue
        }
        $inst swapMaster $twin
        dict set done $instance 1
        set need [expr {$need - $gain * $delay}]
        incr count
      }
    }
    set round_swaps [dict size $done]
    incr swapped $round_swaps
    puts "slvt swap $stage round $round: [llength $misses] paths below $setup_margin ps, $round_swaps cells swapped"
    if {$round_swaps == 0} {
      break
    }
  }
  puts "slvt swap $stage: $swapped cells to SLVT, $count SLVT cells of [llength [$block getInsts]], cap $cap"
  return $swapped
}
