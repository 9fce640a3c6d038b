set level $::env(LEVEL)
set slack_max [expr {[info exists ::env(SLACK_MAX_PS)] ? $::env(SLACK_MAX_PS) : 0}]
set slices {}
for {set index 0} {$index < 8} {incr index} {
  lappend slices u_slice_$index
}

source [file join [file dirname [info script]] sta_session.tcl]

proc input_file {name} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  need_file $path $name
  return $path
}

if {$level ni {slice top flat}} {
  stop "LEVEL is '$level', not slice, top or flat"
}

# libraries at SS
foreach lib [corner_libs slow] {
  read_liberty $lib
}
if {$level eq "top"} {
  read_liberty [input_file SLICE_LIB]
}

# netlists
if {$level ne "top"} {
  read_verilog [input_file SLICE_NETLIST]
}
if {$level ne "slice"} {
  read_verilog [input_file TOP_NETLIST]
}
set design [expr {$level eq "slice" ? "pqd_slice" : "pqd_top"}]
if {![link_design -no_black_boxes $design]} {
  stop "$design does not link"
}

# parasitics
if {$level eq "slice"} {
  read_parasitics [input_file SLICE_SPEF]
} else {
  read_parasitics [input_file TOP_SPEF]
}
if {$level eq "flat"} {
  foreach slice $slices {
    read_parasitics -path $slice [input_file SLICE_SPEF]
  }
}

# constraints
# Flat, the top's SDC is read with the slices' clock entries cut, and the
# bank derates are taken from the slice's SDC, as in flat timing.
set ::clock_tree_built 1
set sdc [input_file [expr {$level eq "slice" ? "SLICE_SDC" : "TOP_SDC"}]]
if {$level eq "flat"} {
  read_constraints $sdc [slice_clock_entries $slices]
  apply_bank_derates [input_file SLICE_SDC]
} else {
  read_constraints $sdc
}
set_propagated_clock [all_clocks]

# units
# A unit is the instance's hierarchical prefix. Registers outside every
# unit go by their stage, and ports by the classes of the hold reports.
source flow/hold_report.tcl
proc unit_of {pin} {
  global level
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[$pin is_top_level_port]} {
    if {$level eq "slice"} {
      return "slice boundary"
    }
    set class [port_class $name]
    if {$class ne ""} {
      return $class
    }
    return "port [regsub {\[\d+\]$} $name {}]"
  }
  set instance [string map {\\ ""} [get_full_name [$pin instance]]]
  if {[regexp {^(u_slice_\d+)(?:/(.*))?$} $instance -> slice inside]} {
    if {[regexp {^([^/]+)/} $inside -> unit]} {
      return $slice/$unit
    }
    return $slice
  }
  if {[regexp {^([^/]+)/} $instance -> unit]} {
    return $unit
  }
  switch -glob -- $instance {
    t1_* { return T1 }
    tile_data* - tile_valid* - credit_q* { return "north strip" }
  }
  return [expr {$level eq "slice" ? "slice" : "top"}]
}

# The launch starts at the register's clock pin, so its clock-to-output
# delay counts as cell delay. The pin's rising arrival is taken, which
# would misread a register that launches on the falling edge.
proc launch_arrival {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set pins [[$pin instance] pin_iterator]
  set arrival ""
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && [sta::is_clock $other]} {
      set arrival [get_property $other arrival_max_rise]
      break
    }
  }
  $pins finish
  return $arrival
}

# endpoints below the threshold
# Path objects live only until the next timing query, so each path is read
# out before the clock pins' arrivals are asked for.
set ends [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
set paths [lmap end $ends {
  list [expr {[$end slack] * 1e12}] [$end pin] [expr {-[$end clk_skew] * 1e12}] [lmap point [get_property $end points] {
    list [$point pin] [expr {[$point arrival] * 1e12}]
  }]
}]

# delays on the data path
# Buffer is the part of the cell delay spent in buffers and inverters.
# Clock is the capture clock's arrival less the launch clock's, with the
# reconvergence pessimism given back and the setup uncertainty taken, so
# that slack is the period plus clock less setup time, cell and wire. A
# path from a port has none.
proc fold {unit} {
  return [regsub -all {_\d+(?=/|$)} [regsub -all {\[\d+\]} $unit {[*]}] {_*}]
}
set out [open $::env(OUT) w]
puts $out "setup endpoints of $level at SS below $slack_max ps, SDC $sdc"
puts $out [format "%8s %5s %4s %7s %7s %7s %7s  %-16s %-36s %s" slack depth bufs cell buffer wire clock launch capture endpoint]
set by_unit {}
set folded {}
foreach path $paths {
  lassign $path slack end_pin clock points
  set start_pin [lindex $points 0 0]
  set previous [launch_arrival $start_pin]
  if {$previous eq ""} {
    set clock ""
  }
  set cell 0.0
  set buffer 0.0
  set wire 0.0
  set depth 0
  set buffers 0
  set first 1
  foreach point $points {
    lassign $point pin arrival
    if {$previous ne "" && [$pin is_driver]} {
      set cell [expr {$cell + $arrival - $previous}]
      if {!$first} {
        incr depth
        set view [[$pin instance] liberty_cell]
        if {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])} {
          incr buffers
          set buffer [expr {$buffer + $arrival - $previous}]
        }
      }
    } elseif {$previous ne ""} {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
    set first 0
  }
  set launch [unit_of $start_pin]
  set capture [unit_of $end_pin]
  puts $out [format "%8.1f %5d %4d %7.1f %7.1f %7.1f %7s  %-16s %-36s %s" $slack $depth $buffers $cell $buffer $wire \
    [expr {$clock eq "" ? "-" : [format %.1f $clock]}] \
    $launch $capture [string map {\\ ""} [get_full_name $end_pin]]]
  set figures [list $slack $depth $cell $buffer $wire $clock]
  dict lappend by_unit [list $launch $capture] $figures
  dict lappend folded [list [fold $launch] [fold $capture]] $figures
}
if {![llength $paths]} {
  puts $out "none"
}

# classes
# Each class is listed by its own units and again with the slice, queue,
# lane and bank indices folded. Shares are of the summed data path delay.
proc summary {out classes title} {
  puts $out ""
  puts $out $title
  puts $out [format "%-16s %-36s %5s %8s %6s %7s %6s %7s" launch capture count worst depth buffer% wire% clock]
  set rows {}
  dict for {key paths} $classes {
    set count [llength $paths]
    set slack [tcl::mathfunc::min {*}[lmap path $paths {lindex $path 0}]]
    set depth [expr {[tcl::mathop::+ {*}[lmap path $paths {lindex $path 1}]] / double($count)}]
    set cell [tcl::mathop::+ {*}[lmap path $paths {lindex $path 2}]]
    set buffer [tcl::mathop::+ {*}[lmap path $paths {lindex $path 3}]]
    set wire [tcl::mathop::+ {*}[lmap path $paths {lindex $path 4}]]
    set clocks [lsearch -all -inline -not [lmap path $paths {lindex $path 5}] {}]
    set clock [expr {[llength $clocks] ? [format %.1f [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}]] : "-"}]
    lappend rows [list {*}$key $count $slack $depth [expr {100.0 * $buffer / ($cell + $wire)}] \
      [expr {100.0 * $wire / ($cell + $wire)}] $clock]
  }
  foreach row [lsort -real -index 3 $rows] {
    puts $out [format "%-16s %-36s %5d %8.1f %6.1f %7.1f %6.1f %7s" {*}$row]
  }
}
summary $out $by_unit "classes by unit"
summary $out $folded "classes with indices folded"
close $out
puts "[llength $paths] setup endpoints of $level below $slack_max ps, worst [expr {[llength $paths] ? [format %.1f [lindex $paths 0 0]] : {none}}] ps, in $::env(OUT)"
