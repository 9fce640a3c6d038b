read_db $::env(DB)
source [file join [file dirname [info script]] .. flow pqd_top corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# hold slack of each input at FF
# The tree stage's database is the one that hold repair starts from, so each
# port's slack here is the delay that repair had to add behind it.
set margin 10
set file [open $::env(OUT) w]
puts $file "input ports of the top at FF, tree stage before repair, minimum input delay as constrained"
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
close $file
