source $::env(SETTINGS)
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "pass  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# targets
# Utilization after placement is held to the specification's 53% with room
# for the clock tree and repair that follow, and the outline to an upright
# 1:4 rectangle.
set utilization_range {0.48 0.56}
set aspect_range {3.8 4.2}
set routing_layer_limit M6
set south_ports {rec_* clk rst_n bist_* scan_*}
set north_ports {tile_*}

# outline and utilization
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
verdict outline [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "%.2f x %.2f um, height %.2f times the width" $width $height $aspect]

set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$used / $core_area}]
verdict utilization [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
  [format "%.1f%% of %.0f um2 with %d instances" [expr {100 * $utilization}] $core_area $cells]

# banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
verdict bank_count [expr {[llength $banks] == 4}] "[llength $banks] instances of $bank_master"

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bank_gap [expr {($bank_gap_rows + 1) * $row_height}]
set expected_y [$die yMin]
set stacked 1
set details {}
foreach entry $banks {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set flush [expr {[$box xMax] == [$die xMax]}]
  set facing [expr {[$inst getOrient] eq "R0"}]
  set in_order [expr {[$box yMin] >= $expected_y && [$box yMin] <= $expected_y + $bank_gap}]
  if {!($flush && $facing && $in_order)} {
    set stacked 0
    lappend details "[lindex $entry 0] at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient]"
  }
  set expected_y [$box yMax]
}
verdict bank_stack $stacked [expr {$stacked ? "flush east, stacked from the south a row apart, pins facing west" : [join $details "; "]}]

# keep-outs
set halo [expr {round($bank_halo * $dbu)}]
set intruders {}
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders [$inst getName]
    }
  }
}
verdict bank_keepout [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $bank_halo um of a bank [lrange $intruders 0 4]"

# pin sides and layers
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set side south
    }
  }
  foreach pattern $north_ports {
    if {[string match $pattern $name]} {
      set side north
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      set layer [[$box getTechLayer] getName]
      set at_south [expr {[$box yMin] == [$die yMin]}]
      set at_north [expr {[$box yMax] == [$die yMax]}]
      if {$layer ne $pin_layer || ($side eq "south" && !$at_south) || ($side eq "north" && !$at_north) || $side eq ""} {
        lappend misplaced "$name on $layer at ([um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
}
verdict pin_sides [expr {![llength $misplaced] && $pins > 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] "; "] : "$pins pins on $pin_layer, records south, tiles north"}]

# routing layers
set tech [ord::get_db_tech]
set limit [[$tech findLayer $routing_layer_limit] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
      lappend high [$net getName]
      break
    }
  }
}
if {[info exists signal_layers]} {
  set flow_top [lindex [split $signal_layers -] end]
  set flow_limit [[$tech findLayer $flow_top] getRoutingLevel]
  verdict routing_layers [expr {![llength $high] && $flow_limit <= $limit}] \
    "flow signal layers $signal_layers, [llength $high] nets above $routing_layer_limit"
} else {
  verdict routing_layers 0 "the flow's settings give no signal_layers"
}

# scan chains
# Each chain is traced from its scan_in port through SI pins to its scan_out
# port. Every scan flop must lie on exactly one chain.
# Repair may size a scan flop up, so every size of the scan master counts.
set scan_family [regsub {x[0-9p]+$} $scan_master x]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match ${scan_family}*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set traced 0
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [[$iterm getInst] findITerm QN]
        break
      }
    }
    if {$next eq "NULL"} {
      foreach out [$net getBTerms] {
        if {[$out getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      }
      if {$ended} {
        break
      }

      # repair buffers and inverters on the chain are passed through
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          set next [[$iterm getInst] findITerm Y]
          break
        }
      }
      if {$next ne "NULL"} {
        set net [$next getNet]
        continue
      }
      foreach out [$net getBTerms] {
        if {[$out getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      }
      break
    }
    incr length
    set net [$next getNet]
  }
  if {!$ended} {
    lappend broken $chain
  }
  lappend lengths $length
  incr traced $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balanced [expr {$longest - $shortest <= $chain_balance * $longest}]
verdict scan_chains [expr {![llength $broken] && $balanced && $traced == $scan_flops && $scan_flops > 0}] \
  "lengths $lengths, $traced of $scan_flops scan flops traced, open chains: [expr {[llength $broken] ? $broken : {none}}]"

puts "$failures failed"
if {$failures} {
  exit 1
}
