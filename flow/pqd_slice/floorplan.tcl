source [file join [file dirname [info script]] .. platform.tcl]
source $::env(SETTINGS)

read_verilog $::env(NETLIST)
link_design pqd_slice
prepare_design
read_constraints $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# outline
set cell_area 0.0
set bank_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match ${flop_master}_* [$master getName]]} {
      incr flops
    }
  }
}
set scan_growth [expr {$flops * ([master_area [$db findMaster ${scan_master}_ASAP7_75t_L]] \
  - [master_area [$db findMaster ${flop_master}_ASAP7_75t_L]])}]
set placed_area [expr {($cell_area + $scan_growth) * (1 + $repair_allowance)}]
set core_area [expr {($placed_area + $bank_area) / $utilization}]
set width [expr {round(sqrt($core_area / $aspect_ratio) / $outline_step) * $outline_step}]
set height [expr {$aspect_ratio * $width}]
puts [format "outline: cells %.0f um2, scan growth %.0f um2, placed estimate %.0f um2, banks %.0f um2" \
  $cell_area $scan_growth $placed_area $bank_area]
puts [format "outline: %.3f x %.3f um, utilization %.1f%%" $width $height \
  [expr {100 * ($placed_area + $bank_area) / ($width * $height)}]]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
suppress_message PPL 70

# banks
# Banks are stacked flush with the east edge from the south edge up, in the
# order of their instance names, with their pins facing west into the logic.
# A row of space separates the banks, since the lowest read pin of a bank
# lies too close to the M4 blockage of an abutting bank. Each bank starts on
# a multiple of the M4 pitch, which keeps its pins on the M4 tracks.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_pitch [[[$db getTech] findLayer M4] getPitch]
set bank_y 0
foreach entry $banks {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {round($width * $dbu) - [$master getWidth]}] $bank_y
  $inst setPlacementStatus FIRM
  set clear [expr {$bank_y + [$master getHeight] + $bank_gap_rows * $row_height}]
  set bank_y [expr {int(ceil(double($clear) / $pin_pitch)) * $pin_pitch}]
}
set bank_width [expr {[[[lindex $banks 0 1] getMaster] getWidth] / double($dbu)}]

# bank keep-out
# A hard blockage over each bank and its halo keeps global placement, and not
# only the cut rows, clear of the bank pins.
set halo [expr {round($bank_halo * $dbu)}]
set die [$block getDieArea]
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$die xMin])}] [expr {max([$box yMin] - $halo, [$die yMin])}] \
    [expr {min([$box xMax] + $halo, [$die xMax])}] [expr {min([$box yMax] + $halo, [$die yMax])}]
}

# macro legality
set tech [$db getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "[$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare [$inst getName] [$other getName]] < 0} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}
if {[llength $faults]} {
  utl::error FLW 3 "illegal macro placement:\n[join $faults \n]"
}

# pins
# Records, clock, reset, BIST and scan enter on the south edge west of the
# banks, with the clock at the middle of the edge. Tiles and credits use the
# whole north edge. Pins are spread evenly on M5 tracks clear of the straps.
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc on_strap {x} {
  global m5_strap pin_strap_clearance
  set pair [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
  set offset [expr {fmod($x - [dict get $m5_strap offset] + $pin_strap_clearance, [dict get $m5_strap pitch])}]
  return [expr {$offset < $pair + 2 * $pin_strap_clearance}]
}

proc place_edge_pins {names edge x_start x_end} {
  global height pin_layer pin_track_offset pin_track_pitch
  set y [expr {$edge eq "south" ? 0 : $height}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($x_end - $x_start) / ($count - 1) : 0}]
  set last -1
  for {set i 0} {$i < $count} {incr i} {
    set track [expr {round(($x_start + $i * $step - $pin_track_offset) / $pin_track_pitch)}]
    if {$track <= $last} {
      set track [expr {$last + 1}]
    }
    while {[on_strap [expr {$pin_track_offset + $track * $pin_track_pitch}]]} {
      incr track
    }
    set last $track
    set x [expr {$pin_track_offset + $track * $pin_track_pitch}]
    place_pin -pin_name [lindex $names $i] -layer $pin_layer -location [list $x $y] -force_to_die_boundary
  }
}

set middle [expr {$width / 2}]
set logic_east [expr {$width - $bank_width - $bank_halo}]
place_edge_pins [concat [bus rec_data 64] [bus rec_addr 10] [bus rec_kind 2] rec_valid rec_ready rec_idle] \
  south 1.0 [expr {$middle - 2.0}]
place_edge_pins clk south $middle $middle
place_edge_pins [concat rst_n bist_start bist_done [bus bist_fail 4]] south [expr {$middle + 1.0}] [expr {$middle + 4.0}]
place_edge_pins [concat [bus scan_in 4] [bus scan_out 4] scan_en scan_mode] south [expr {$middle + 4.5}] [expr {$logic_east - 0.5}]
place_edge_pins [concat tile_valid tile_credit [bus tile_data 256]] north 1.0 [expr {$width - 1.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 4 "ports without a pin: $unplaced"
}

# tap cells
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

write_db $::env(OUT_DIR)/2_1_floorplan.odb
