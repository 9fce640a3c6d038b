set start [clock seconds]
set mode $::env(MODE)
set grade $::env(GRADE)
set corner $::env(CORNER)
set corner_code [dict get {slow SS fast FF} $corner]
set mode_label $mode$grade
set session $::env(SESSION_DIR)/${mode_label}_$corner_code
set ideal_clocks [expr {$::env(IDEAL_CLOCKS) eq "1"}]
set allow_missing_parasitics [expr {$::env(ALLOW_MISSING_PARASITICS) eq "1"}]
set slices {}
for {set index 0} {$index < 8} {incr index} {
  lappend slices u_slice_$index
}
file mkdir $::env(SESSION_DIR)

source [file join [file dirname [info script]] sta_session.tcl]

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# because of the when condition on its clock arcs, and mode shift holds SE
# at 1, so the registers behind every clock gate would go untimed. The
# sequential views are read from session copies without that condition.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
foreach lib [corner_libs $corner] {
  need_file $lib "Liberty at $corner_code"
  if {[string match *_SEQ_* [file tail $lib]]} {
    set text [text_of $lib]
    set stripped [string map [list $gate_condition ""] $text]
    if {$stripped eq $text} {
      stop "$lib has no clock gate arc under '$gate_condition'"
    }
    set lib $session.[file tail $lib]
    set file [open $lib w]
    puts -nonewline $file $stripped
    close $file
  }
  read_liberty $lib
}

# netlists
need_file $::env(SLICE_NETLIST) "slice netlist"
need_file $::env(TOP_NETLIST) "top netlist"
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes pqd_top]} {
  stop "pqd_top does not link with the slice netlist and the libraries"
}
set slice_cells {}
foreach slice $slices {
  set inst [get_cells -quiet $slice]
  if {![llength $inst] || [get_property $inst ref_name] ne "pqd_slice" || ![get_property $inst is_hierarchical]} {
    stop "$slice is not linked to the slice netlist's pqd_slice"
  }
  lappend slice_cells [llength [get_cells $slice/*]]
}
if {[llength [lsort -unique $slice_cells]] != 1 || [lindex $slice_cells 0] == 0} {
  stop "the slice copies hold different numbers of cells: $slice_cells"
}

# parasitics
# read_spef takes no -name: a named set is timed only by a scene that names
# it, so the delays saw no wire while its own annotation report read whole.
# The top's SPEF comes first, since each slice's port nets join the top's
# nets, and each file is read once, because a second read of the top's
# drops the slices' part of those nets. The parasitics come before the
# constraints so that the top's reference register is chosen on wired
# arrivals, as in sign-off. Nothing is timed before the SDC's set_load, so
# the output nets are reduced with their loads.
set top_spef $::env(TOP_SPEF)
set slice_spef $::env(SLICE_SPEF)
set wired [expr {$top_spef ne "" || $slice_spef ne ""}]
if {!$wired} {
  if {!$allow_missing_parasitics} {
    stop "no parasitics given, which makes no sign-off figure; ALLOW_MISSING_PARASITICS=1 times without them"
  }
} else {
  need_file $top_spef "top SPEF"
  need_file $slice_spef "slice SPEF"
  puts [read_parasitics $top_spef]
  foreach slice $slices {
    puts [read_parasitics -path $slice $slice_spef]
  }
}

# constraints of the mode
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}
need_file $::env(TOP_SDC) "top constraints"
need_file $::env(SLICE_SDC) "slice constraints"
puts [read_constraints $::env(TOP_SDC) [slice_clock_entries $slices]]
apply_bank_derates $::env(SLICE_SDC)
if {$ideal_clocks} {
  set basis "ideal clocks"
} else {
  set_propagated_clock [all_clocks]
  set basis "propagated clocks"
}

# clocked registers
# Both edges of the clock must reach every register's clock pin.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
      break
    }
  }
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] register clock pins have no clock arrival, among them [join [lrange $unclocked 0 2] {, }]"
}

# top port reference
write_sdc -no_timestamp $session.sdc
set references [regexp -all -inline {\-clock \[get_clocks \{clk\}\][^\n]*?-reference_pin \[get_pins \{([^\}]*)\}\]} [text_of $session.sdc]]
set top_reference [lsort -unique [lmap {match pin} $references {set pin}]]
if {$ideal_clocks} {
  if {[llength $top_reference]} {
    stop "the top's port delays name a reference register with ideal clocks: $top_reference"
  }
} elseif {[llength $top_reference] != 1 || [string match u_slice_* $top_reference]} {
  stop "the top's port delays on clk count from '$top_reference', not from one register of the top"
}
set top_reference [lindex $top_reference 0]

# annotation by level
# Every driver counts: leaf outputs, and the top's inputs. A driver whose
# output has no net, or a net of its own alone, has no wire to annotate. The
# clock tree's dummy loads, free spare cells and a tie cell whose load a
# metal change moved are such cells, and they are counted by kind.
proc level_of {name} {
  if {[regexp {^(u_slice_\d+)/} $name -> slice]} {
    return $slice
  }
  return top
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# A driver that the annotation report lists is excused when its net holds
# no other pin, such as a tie cell whose load a metal change moved.
proc driver_alone {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [$pin net] eq "NULL"} {
    return 0
  }
  set net_pins [[$pin net] pin_iterator]
  set count 0
  while {[$net_pins has_next]} {
    $net_pins next
    incr count
  }
  $net_pins finish
  return [expr {$count == 1}]
}

if {$wired} {
  set levels [concat top $slices]
  foreach level $levels {
    dict set drivers $level 0
    dict set open_kinds $level {}
  }
  set open_outputs {}
  set nets {}
  set wire_timed 0.0
  set scene [sta::cmd_scene]
  set pins {}
  foreach port [all_inputs] {
    lappend pins [sta::get_port_pin $port]
  }
  set instances [sta::leaf_instance_iterator]
  while {[$instances has_next]} {
    set instance_pins [[$instances next] pin_iterator]
    while {[$instance_pins has_next]} {
      set pin [$instance_pins next]
      if {[$pin is_driver]} {
        lappend pins $pin
      }
    }
    $instance_pins finish
  }
  $instances finish
  foreach pin $pins {
    set name [plain [get_full_name $pin]]
    set level [level_of $name]
    dict incr drivers $level
    if {[$pin is_top_level_port]} {
      set net [[$pin term] net]
    } else {
      set net [$pin net]
    }
    if {$net eq "NULL"} {
      dict set open_outputs $name 1
      set kinds [dict get $open_kinds $level]
      dict incr kinds [get_property [$pin instance] ref_name]
      dict set open_kinds $level $kinds
      continue
    }
    set root [get_full_name [$net highest_connected_net]]
    if {![dict exists $nets $root]} {
      dict set nets $root 1
      set wire_timed [expr {$wire_timed + [$net wire_capacitance $scene max]}]
    }
  }

  report_parasitic_annotation -report_unannotated > $session.annotation.txt
  set annotation [text_of $session.annotation.txt]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation -> unannotated unannotated_list partial partial_list]} {
    stop "report_parasitic_annotation gave no counts, see $session.annotation.txt"
  }
  foreach level $levels {
    dict set missing $level {}
    dict set partly $level {}
  }
  set listed 0
  foreach line [split $unannotated_list \n] {
    if {[regexp {^ (\S.*)$} $line -> listed_name]} {
      incr listed
      set name [plain [string trim $listed_name]]
      if {[dict exists $open_outputs $name]} continue
      if {[driver_alone [string trim $listed_name]]} {
        set level [level_of $name]
        set kinds [dict get $open_kinds $level]
        dict incr kinds [get_property [[get_pins [string trim $listed_name]] instance] ref_name]
        dict set open_kinds $level $kinds
        continue
      }
      dict lappend missing [level_of $name] $name
    }
  }
  # Each partly annotated driver is followed by its loads that lack
  # parasitics, indented further.
  foreach line [split $partial_list \n] {
    if {[regexp {^ (\S.*)$} $line -> name]} {
      set name [plain [string trim $name]]
      dict lappend partly [level_of $name] $name
    }
  }
  if {$listed != $unannotated || [tcl::mathop::+ {*}[lmap level $levels {llength [dict get $partly $level]}]] != $partial} {
    stop "report_parasitic_annotation lists other counts than it states, see $session.annotation.txt"
  }

  set parasitic_lines {}
  set failures {}
  foreach level $levels {
    set open_count [tcl::mathop::+ 0 {*}[dict values [dict get $open_kinds $level]]]
    set missing_count [llength [dict get $missing $level]]
    set partial_count [llength [dict get $partly $level]]
    set annotated [expr {[dict get $drivers $level] - $open_count - $missing_count - $partial_count}]
    set verdict [expr {$missing_count || $partial_count ? "FAIL" : "pass"}]
    set kinds [join [lmap {kind count} [lsort -stride 2 -index 0 [dict get $open_kinds $level]] {string cat "$count $kind"}] ", "]
    lappend parasitic_lines [format "%-5s %-2s  parasitics %-9s %6d drivers  %6d annotated  %4d without parasitics  %4d partly  %4d with no load  %-4s  %s" \
      $mode_label $corner_code $level [dict get $drivers $level] $annotated $missing_count $partial_count $open_count $verdict $kinds]
    if {$verdict ne "pass"} {
      lappend failures "$level with $missing_count drivers unannotated and $partial_count partly, first [lindex [concat [dict get $missing $level] [dict get $partly $level]] 0]"
    }
  }

  # wire seen by the timer
  # The sum over every net, as the delay calculator sees it, must equal the
  # SPEF files' totals to 0.1%, the slice's counted once for each copy.
  set wire_files 0.0
  foreach {spef copies} [list $top_spef 1 $slice_spef [llength $slices]] {
    set text [text_of $spef]
    set total 0.0
    foreach {match cap} [regexp -all -inline {\n\*D_NET \S+ (\S+)} $text] {
      set total [expr {$total + $cap}]
    }
    if {[regexp {\n\*C_UNIT 1 PF} $text]} {
      set total [expr {$total * 1e-12}]
    } else {
      stop "$spef gives capacitance in a unit other than 1 PF"
    }
    set wire_files [expr {$wire_files + $copies * $total}]
  }
  set wire_ratio [expr {$wire_timed / $wire_files}]
  set verdict [expr {abs($wire_ratio - 1.0) > 0.001 ? "FAIL" : "pass"}]
  lappend parasitic_lines [format "%-5s %-2s  wire capacitance timed %8.3f pF  in the SPEF files %8.3f pF  %-4s" \
    $mode_label $corner_code [expr {$wire_timed * 1e12}] [expr {$wire_files * 1e12}] $verdict]
  if {$verdict ne "pass"} {
    lappend failures "the timer sees [format %.3f [expr {$wire_timed * 1e12}]] pF of wire, the SPEF files hold [format %.3f [expr {$wire_files * 1e12}]] pF"
  }

  set file [open $session.parasitics.txt w]
  puts $file [join $parasitic_lines \n]
  close $file
  puts [join $parasitic_lines \n]
  if {[llength $failures]} {
    stop "parasitics fail at [llength $failures] of [llength $levels] levels, the first [lindex $failures 0]; see $session.annotation.txt"
  }
  append basis ", parasitics from SPEF"
} else {
  append basis ", no parasitics"
}

if {$ideal_clocks || !$wired} {
  append basis ", not a sign-off figure"
}

# path groups
# Paths are grouped by where they start and end, at a port of the top, a
# register of the top or a register of a slice, so that each group shows its
# own worst setup and hold.
# The timer counts no clock gate as a register, but a gate's enable is an
# endpoint of its own, timed by a clock gating check. The gates join their
# level's registers, so that paths into an enable have a group.
set clock_gates [lmap cell [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $cell ref_name]]} continue
  set cell
}]
set top_register_cells {}
set slice_register_cells {}
foreach cell [concat [all_registers] $clock_gates] {
  if {[string match u_slice_* [get_full_name $cell]]} {
    lappend slice_register_cells $cell
  } else {
    lappend top_register_cells $cell
  }
}
set registers [concat $top_register_cells $slice_register_cells]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set groups [list \
  top_to_slice "top to slice registers" $top_register_cells $slice_register_cells \
  slice_to_top "slice to top registers" $slice_register_cells $top_register_cells \
  input_ports "top inputs to registers" $inputs $registers \
  output_ports "registers to top outputs" $registers $outputs \
  top_inside "inside the top" $top_register_cells $top_register_cells \
  slice_inside "inside the slices" $slice_register_cells $slice_register_cells \
  feedthrough "top inputs to top outputs" $inputs $outputs]
foreach {group label from to} $groups {
  group_path -name $group -from $from -to $to
}

# slack
proc slack_ps {kind} {
  set worst [sta::worst_slack_cmd $kind]
  if {abs($worst) > 1.0} {
    return ""
  }
  return [format %.1f [sta::time_sta_ui $worst]]
}
set setup [slack_ps max]
set hold [slack_ps min]
set setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set verdict pass
foreach value [list $setup $hold] {
  if {$value eq "" || $value < 0} {
    set verdict FAIL
  }
}
set timing_lines [list [format "%-5s %-2s  setup %8s ps  TNS %9s ps  hold %8s ps  TNS %9s ps  %-4s  %s" \
  $mode_label $corner_code [expr {$setup eq "" ? "no path" : $setup}] $setup_tns \
  [expr {$hold eq "" ? "no path" : $hold}] $hold_tns $verdict $basis]]

# slack by group
proc group_slack {group kind} {
  set worst ""
  foreach end [find_timing_paths -path_group $group -path_delay $kind -group_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set path $end
    }
  }
  if {$worst eq ""} {
    return [list "no path" ""]
  }
  return [list [format "%.1f ps" $worst] "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"]
}
set grouped {}
foreach {group label from to} $groups {
  lassign [group_slack $group max] group_setup setup_path
  lassign [group_slack $group min] group_hold hold_path
  foreach value [list $group_setup $group_hold] {
    if {$value ne "no path"} {
      lappend grouped [lindex $value 0]
    }
  }
  lappend timing_lines [format "%-5s %-2s    %-26s setup %11s  hold %11s" $mode_label $corner_code $label $group_setup $group_hold]
  lappend timing_lines [format "%-5s %-2s      setup %s" $mode_label $corner_code [expr {$setup_path eq "" ? "none" : $setup_path}]]
  lappend timing_lines [format "%-5s %-2s      hold  %s" $mode_label $corner_code [expr {$hold_path eq "" ? "none" : $hold_path}]]
}

# Every path starts at a port or a register and ends at one, so the groups
# together hold the worst path of the whole design.
foreach value [list $setup $hold] {
  if {$value ne "" && [lsearch -real $grouped $value] < 0} {
    stop "the worst slack $value ps lies in no path group"
  }
}

set file [open $session.timing.txt w]
puts $file [join $timing_lines \n]
close $file
puts [join $timing_lines \n]

# worst paths
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $session.paths.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $session.paths.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $session.paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $session.paths.txt

# scan enable
# Mode shift times scan_en like any other input. Its worst paths into the
# scan flops of the top and of the slices are listed apart, and a mode
# shift in which it reaches no scan flop fails.
if {$mode eq "shift"} {
  set scan_enable_pins [dict create top {} slices {}]
  foreach cell [all_registers] {
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    set level [expr {[string match u_slice_* [get_full_name $cell]] ? "slices" : "top"}]
    dict lappend scan_enable_pins $level [get_pins [get_full_name $cell]/SE]
  }
  set scan_enable_lines {}
  foreach level {top slices} {
    set pins [dict get $scan_enable_pins $level]
    set line [format "%-5s %-2s  scan_en to the %-6s %5d SE pins" $mode_label $corner_code $level [llength $pins]]
    foreach kind {max min} label {setup hold} {
      set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
      if {![llength $pins] || ![llength $paths]} {
        stop "scan_en has no $label path to the $level's scan flops in mode $mode"
      }
      set path [lindex $paths 0]
      set slack [sta::time_sta_ui [$path slack]]
      if {$slack < 0} {
        set verdict FAIL
      }
      append line [format "  %s %8.1f ps at %s" $label $slack [get_full_name [get_property $path endpoint]]]
    }
    lappend scan_enable_lines $line
    report_checks -from [get_ports scan_en] -to $pins -path_delay max -digits 1 >> $session.scan_en.txt
    report_checks -from [get_ports scan_en] -to $pins -path_delay min -digits 1 >> $session.scan_en.txt
  }
  set file [open $session.scan_en.summary.txt w]
  puts $file [join $scan_enable_lines \n]
  close $file
  puts [join $scan_enable_lines \n]
}

set clock_verdict pass
# No clock arrival depends on the period, so the clock figures are taken at
# the 1.125 GHz grade alone.
if {$mode eq "func" && $grade eq ""} {
  source [file join [file dirname [info script]] clock_tree.tcl]
}
puts "session time [expr {[clock seconds] - $start}] s"
exit [expr {$verdict ne "pass" || $clock_verdict ne "pass"}]
