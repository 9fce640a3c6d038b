set level $::env(LEVEL)
set figures $::env(FIGURE_FILE)
set utilization_limit $::env(UTILIZATION_LIMIT_PCT)
set channel_limit $::env(CHANNEL_LIMIT_UM)
set slvt_limit $::env(SLVT_LIMIT_PCT)

if {![file readable $::env(DB)]} {
  puts "FAIL  $level: no database at $::env(DB)"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set failures 0
set lines {}

proc figure {name value unit limit} {
  global failures lines level
  set verdict pass
  if {$value > $limit} {
    set verdict FAIL
    incr failures
  }
  lappend lines [format "%-6s %-15s %8.2f %-2s  at most %6.2f %-2s  %s" $level $name $value $unit $limit $unit $verdict]
}

proc um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# instances by kind
# Fillers and decaps are left out of every figure. Hardened slices count only
# as the top's channels.
set cells 0
set cell_area 0.0
set tap_area 0.0
set bank_area 0.0
set banks 0
set slices {}
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    if {[$master getName] eq "pqd_slice"} {
      lappend slices $inst
    } else {
      incr banks
      set bank_area [expr {$bank_area + [um2 $master]}]
    }
    continue
  }
  if {$type in {CORE_WELLTAP ENDCAP}} {
    set tap_area [expr {$tap_area + [um2 $master]}]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    puts "FAIL  $level: [$inst getName] is a [$master getName], of no known threshold voltage"
    exit 1
  }
  incr cells
  set cell_area [expr {$cell_area + [um2 $master]}]
  dict incr flavours $flavour
}
if {$cells == 0} {
  puts "FAIL  $level: $::env(DB) holds no standard cells"
  exit 1
}

# SLVT share
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
figure slvt_share $slvt_share % $slvt_limit
lappend lines [format "%-6s   %d cells: %d LVT, %d RVT, %d SLVT" $level $cells \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
set file [open $::env(CELL_FILE) w]
puts $file [list cells $cells {*}$flavours]
close $file

# SLVT share across the hierarchy
# The slice's counts come from its own session, which runs first.
if {$level eq "top"} {
  set slice_file $::env(SLICE_CELL_FILE)
  if {![file readable $slice_file]} {
    lappend lines [format "%-6s %-15s  FAIL  no slice cell counts at %s" $level slvt_hierarchy $slice_file]
    incr failures
  } else {
    set file [open $slice_file]
    set slice_counts [read -nonewline $file]
    close $file
    set copies [llength $slices]
    set own [list cells $cells {*}$flavours]
    foreach key {cells L R SL} {
      dict set hierarchy $key [expr {[dict get $own $key] + $copies * [dict get $slice_counts $key]}]
    }
    figure slvt_hierarchy [expr {100.0 * [dict get $hierarchy SL] / [dict get $hierarchy cells]}] % $slvt_limit
    lappend lines [format "%-6s   %d cells in the top and %d slices: %d LVT, %d RVT, %d SLVT" $level \
      [dict get $hierarchy cells] $copies [dict get $hierarchy L] [dict get $hierarchy R] [dict get $hierarchy SL]]
  }
}

# slice utilization
# cells, banks and taps over the core area
if {$level eq "slice"} {
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  if {$banks != 4} {
    puts "FAIL  slice: expected four banks, found $banks"
    exit 1
  }
  set utilization [expr {100.0 * ($cell_area + $bank_area + $tap_area) / $core_area}]
  figure utilization $utilization % $utilization_limit
  lappend lines [format "%-6s   cells %.1f um2, banks %.1f um2, taps %.1f um2, core %.1f um2" \
    $level $cell_area $bank_area $tap_area $core_area]
}

# channels between adjacent slices
if {$level eq "top"} {
  if {[llength $slices] != 8} {
    puts "FAIL  top: expected eight instances of pqd_slice, found [llength $slices]"
    exit 1
  }
  set row {}
  foreach inst $slices {
    if {![$inst isPlaced]} {
      puts "FAIL  top: [$inst getName] is not placed"
      exit 1
    }
    set box [$inst getBBox]
    lappend row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
  set row [lsort -integer -index 0 $row]
  set channels {}
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lassign $left -> left_edge left_bottom left_top left_name
    lassign $right right_edge -> right_bottom right_top right_name
    if {$right_bottom >= $left_top || $left_bottom >= $right_top} {
      puts "FAIL  top: $left_name and $right_name do not share a row"
      exit 1
    }
    lappend channels [ord::dbu_to_microns [expr {$right_edge - $left_edge}]]
  }
  figure channel_widest [tcl::mathfunc::max {*}$channels] um $channel_limit
  lappend lines [format "%-6s   channels west to east: %s um" $level \
    [join [lmap width $channels {format %.3f $width}] " "]]
}

set file [open $figures w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$failures > 0}]
