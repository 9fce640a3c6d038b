read_db $::env(DB)
source [file join [file dirname [info script]] .. flow pqd_top corners.tcl]
source [file join [file dirname [info script]] .. flow hold_report.tcl]
source [file join [file dirname [info script]] .. flow pqd_top fast_reference.tcl]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
if {$::env(SPEF) eq ""} {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
}
hold_inputs_from_fast_reference

# hold slack of each input at FF
# The database is the one that hold repair starts from, so each port's slack
# here is the delay that repair had to add behind it.
set margin $::env(MARGIN)
set file [open $::env(OUT) w]
puts $file "input ports of the top at FF, $::env(STAGE), minimum input delay as constrained"
puts $file "group    ports  worst    median   needed for $margin ps"
foreach {group pattern} {stream {s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast s_axis_tuser*} credit tile_credit*} {
  set slacks {}
  foreach port [get_ports $pattern] {
    set path [lindex [find_timing_paths -from $port -path_delay min -corner fast] 0]
    if {$path eq ""} {
      utl::error FLW 20 "[get_full_name $port] starts no hold path"
    }
    lappend slacks [get_property $path slack]
  }
  set slacks [lsort -real $slacks]
  set worst [lindex $slacks 0]
  set median [lindex $slacks [expr {[llength $slacks] / 2}]]
  puts $file [format "%-8s %5d  %6.1f   %6.1f   %6.1f" $group [llength $slacks] $worst $median [expr {max(0.0, $margin - $worst)}]]
  puts $file "  ports below the margin, by extra minimum input delay:"
  foreach extra {0 20 40 60 80} {
    set under 0
    foreach slack $slacks {
      if {$slack + $extra < $margin} {
        incr under
      }
    }
    puts $file [format "    +%2d ps  %4d" $extra $under]
  }
}

# every endpoint below the margin
proc endpoint_class {start end} {
  set class [port_class $start]
  if {$class ne ""} {
    return $class
  }
  if {[string match t1_* $start]} {
    return "from T1"
  }
  if {[string match */SI $end] || [string match scan_out* $end]} {
    return "scan shift"
  }
  foreach pin [list $start $end] {
    set inst [lindex [split $pin /] 0]
    if {[llength [get_cells -quiet $inst]] && [get_property [get_cells $inst] ref_name] eq "pqd_slice"} {
      return "slice boundary"
    }
  }
  return "other"
}
set classes {"stream inputs" "credit inputs" "from T1" "scan shift" "slice boundary" "other"}
set slacks [dict create]
foreach class $classes {
  dict set slacks $class {}
}
foreach endpoint [hold_endpoints $margin] {
  lassign $endpoint start end slack
  dict lappend slacks [endpoint_class $start $end] $slack
}
puts $file ""
puts $file "endpoints below the $margin ps margin at FF, test inputs free, by class of path"
puts $file "class            endpoints  worst    median   deficit"
foreach class $classes {
  set values [lsort -real [dict get $slacks $class]]
  if {![llength $values]} {
    puts $file [format "%-16s %9d" $class 0]
    continue
  }
  set deficit 0.0
  foreach value $values {
    set deficit [expr {$deficit + $margin - $value}]
  }
  puts $file [format "%-16s %9d  %6.1f   %6.1f   %7.0f" $class [llength $values] [lindex $values 0] \
    [lindex $values [expr {[llength $values] / 2}]] $deficit]
}
close $file
