set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/../by_name.tcl
suppress_message PPL 70

read_verilog $::env(NETLIST)
link_design pqd_top
set block [ord::get_db_block]

# outline
set die_width 522.0
set die_height 250.0
set row_height 0.27
set spine_bottom [expr {8 * $row_height}]
set spine_top [expr {$spine_bottom + 74 * $row_height}]
set strip_top [expr {$die_height - 1.6}]
set strip_bottom [expr {$strip_top - 22 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 $spine_bottom [expr {$die_width - 1.08}] $strip_top]
source $platform/openRoad/make_tracks.tcl

# slices in index order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pqd_slice"} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend slices [list $index $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 8} {
  error "expected eight instances of pqd_slice, found [llength $slices]"
}

# slice row
# x positions stay on a 0.432 um grid, common to the site (0.054) and the M5 tracks (0.048),
# so that the slices' pins fall on the top's tracks
set master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
set grid 0.432
set pitch [expr {round(($slice_width + 10.0) / $grid) * $grid}]
set channel [expr {$pitch - $slice_width}]
if {$channel > 12.0} {
  error "channel of $channel um is wider than the 12 um allowed"
}
set row_width [expr {7 * $pitch + $slice_width}]
set row_left [expr {round(($die_width - $row_width) / 2 / $grid) * $grid}]
set slice_bottom [expr {round(($spine_top + $strip_bottom - $slice_height) / 2 / $row_height) * $row_height}]
if {$slice_bottom - $spine_top < 1.0 || $strip_bottom - ($slice_bottom + $slice_height) < 1.0} {
  error "slices of $slice_height um do not fit between the spine and the north strip"
}
foreach inst $slices {
  set x [expr {$row_left + [lsearch $slices $inst] * $pitch}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $slice_bottom]
  $inst setPlacementStatus FIRM
}
puts [format "slices: %.3f x %.3f um, pitch %.3f um, channel %.3f um, first at x %.3f, y %.3f" \
  $slice_width $slice_height $pitch $channel $row_left $slice_bottom]

# rows only in the spine and the north strip
# the band between them holds the slices and the channels, so no cell can land inside a slice
foreach row [$block getRows] {
  set y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
  if {$y >= $spine_top - 0.001 && $y < $strip_bottom - 0.001} {
    odb::dbRow_destroy $row
  }
}

# well taps
# The top uses the slice's own tap master. The layout check of the top knows
# tap cells only by the masters that the top places, so with any other master
# every n-well inside the slices reads as untapped.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# slice pin centres, in um from the die origin
proc slice_pin_x {inst pin} {
  set mterm [[$inst getMaster] findMTerm $pin]
  set box [[lindex [$mterm getMPins] 0] getBBox]
  set left [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  return [expr {$left + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
}

# pins on the south and north edges are M5, on the west edge M4, one to a track
set m5_offset 0.012
set m5_pitch 0.048
set used_south {}
set used_north {}
proc free_track {used_name x} {
  upvar $used_name used
  set track [expr {round(($x - $::m5_offset) / $::m5_pitch)}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      if {![dict exists $used $candidate]} {
        dict set used $candidate 1
        return [expr {$::m5_offset + $candidate * $::m5_pitch}]
      }
    }
  }
  error "no free M5 track near x $x"
}
proc place_edge_pin {name layer x y} {
  if {$layer eq "M5"} {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.240} -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.240 0.024} -force_to_die_boundary
  }
}

# lane k under slice k: each data bit below the slice pin that its lane queue drives
foreach inst $slices {
  set lane [lsearch $slices $inst]
  for {set bit 0} {$bit < 64} {incr bit} {
    set x [free_track used_south [slice_pin_x $inst "rec_data\[$bit\]"]]
    place_edge_pin "s_axis_tdata\[[expr {64 * $lane + $bit}]\]" M5 $x 0
  }
  for {set byte 0} {$byte < 8} {incr byte} {
    set x [expr {([slice_pin_x $inst "rec_data\[[expr {8 * $byte}]\]"] + [slice_pin_x $inst "rec_data\[[expr {8 * $byte + 7}]\]"]) / 2}]
    place_edge_pin "s_axis_tkeep\[[expr {8 * $lane + $byte}]\]" M5 [free_track used_south $x] 0
  }
}

# handshake at the row centre, in the middle channel
set centre [expr {$die_width / 2}]
foreach name {s_axis_tvalid s_axis_tready s_axis_tlast {s_axis_tuser[0]} {s_axis_tuser[1]}} {
  place_edge_pin $name M5 [free_track used_south $centre] 0
}

# clock and core reset at the south-west corner
place_edge_pin clk M5 [free_track used_south 5.0] 0
place_edge_pin rst_n M5 [free_track used_south 7.0] 0

# tile ports straight above their slice pins
foreach inst $slices {
  set lane [lsearch $slices $inst]
  for {set bit 0} {$bit < 256} {incr bit} {
    set x [free_track used_north [slice_pin_x $inst "tile_data\[$bit\]"]]
    place_edge_pin "tile_data\[[expr {256 * $lane + $bit}]\]" M5 $x $die_height
  }
  place_edge_pin "tile_valid\[$lane\]" M5 [free_track used_north [slice_pin_x $inst tile_valid]] $die_height
  place_edge_pin "tile_credit\[$lane\]" M5 [free_track used_north [slice_pin_x $inst tile_credit]] $die_height
}

# TAP and scan pins on the west edge, within the spine
set west_pins {tck tms tdi tdo trst_n scan_mode scan_en}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_low [expr {$spine_bottom + 0.5}]
set west_step [expr {($spine_top - 0.5 - $west_low) / ([llength $west_pins] - 1)}]
foreach name $west_pins {
  set index [lsearch -exact $west_pins $name]
  set y [expr {$west_low + $index * $west_step}]
  # on an M4 track
  set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  place_edge_pin $name M4 0 $y
}

set unplaced [lmap term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] ne "NONE"} continue
  $term getName
}]
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# placement regions
# global placement keeps each group in its region; the place stage lifts the regions once the
# cells sit, so that repair buffers can join them
proc add_region {name box instances} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts "region $name: [llength $instances] instances in $box um"
}
proc instances_named {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# north strip registers
# the tile and credit registers sit next to the north ports: seen from an output port through
# inverters and buffers, from an input port through small gates (the credit register's reset).
# Without the region global placement pulls some towards the spine's reset
proc registers_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$depth > 0 && [$iterm isOutputSignal] && [llength [$inst getITerms]] <= 4} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
proc registers_ahead {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$depth > 0 && [$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_ahead [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
set strip_registers {}
foreach term [$block getBTerms] {
  if {[regexp {^tile_} [$term getName]]} {
    if {[$term getIoType] eq "OUTPUT"} {
      lappend strip_registers {*}[registers_behind [$term getNet] 2]
    } else {
      lappend strip_registers {*}[registers_ahead [$term getNet] 2]
    }
  }
}
set strip_registers [sort_by_name $strip_registers]
add_region north_strip [list 0 $strip_bottom $die_width $strip_top] $strip_registers

# configuration decoder and reset synchronizer at the row centre
# The decoder broadcasts each beat's push to all eight lane queues within the cycle, so it sits in
# the middle channel's column; left alone, placement drew it west to the header's lane. The
# synchronizer's second stage gates TREADY, which leaves at the centre, and is kept beside it.
set decoder_half_width 15.0
add_region decoder [list [expr {$centre - $decoder_half_width}] $spine_bottom \
  [expr {$centre + $decoder_half_width}] $spine_top] [instances_named {u_config_decoder/* u_reset_sync/*}]

# TAP, BIST control and status snapshot at the west end
# low in the spine, so that lane 0's queue keeps the spine's upper part under its slice
set west_top [expr {$spine_bottom + 30 * $row_height}]
add_region west_end [list 0 $spine_bottom 50.0 $west_top] \
  [instances_named {u_tap/* u_bist_ctrl/* u_status_snapshot/*}]

puts [format "rows: spine %.2f to %.2f um, north strip %.2f to %.2f um" $spine_bottom $spine_top $strip_bottom $strip_top]
write_db $::env(OUT_DIR)/2_1_floorplan.odb
