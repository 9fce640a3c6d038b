read_db $::env(DB)
source [file join [file dirname [info script]] .. flow pqd_top corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# The core reset and TREADY's clear must come from one sample of rst_n, so in
# mode func rst_n may reach exactly one flop, the synchronizer's first stage,
# and that stage exactly two, the second stage and tready_q, which synthesis
# names after s_axis_tready.
proc endpoint_registers {from} {
  set names {}
  foreach path [find_timing_paths -from $from -unconstrained -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    lappend names [string range $pin 0 [expr {[string last / $pin] - 1}]]
  }
  return [lsort -unique $names]
}

proc expect {what found wanted} {
  global failures
  set extra {}
  foreach name $found {
    set matched 0
    foreach pattern $wanted {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      lappend extra $name
    }
  }
  set missing {}
  foreach pattern $wanted {
    if {[llength [lsearch -all -glob $found $pattern]] != 1} {
      lappend missing $pattern
    }
  }
  if {[llength $extra] == 0 && [llength $missing] == 0} {
    puts "pass  $what [join $found {, }]"
    return
  }
  puts "FAIL  $what [join $found {, }]"
  if {[llength $extra]} {
    puts "      not allowed: [join $extra {, }]"
  }
  if {[llength $missing]} {
    puts "      not exactly once: [join $missing {, }]"
  }
  incr failures
}

set failures 0

# registers that sample rst_n
set first_stage [get_cells -quiet {u_reset_sync/first_stage*}]
if {[llength $first_stage] != 1} {
  puts "FAIL  the netlist has [llength $first_stage] cells named u_reset_sync/first_stage*, not one"
  puts "RESET SAMPLE FAIL $::env(DB)"
  exit 1
}
expect "rst_n reaches" [endpoint_registers [get_ports rst_n]] {u_reset_sync/first_stage*}

# registers behind the first stage
set clock_pin [get_pins -of_objects $first_stage -filter "direction == input && is_clock"]
expect "u_reset_sync/first_stage reaches" [endpoint_registers $clock_pin] {u_reset_sync/second_stage* s_axis_tready*}

if {$failures} {
  puts "RESET SAMPLE FAIL $::env(DB): $failures of 2 checks failed"
  exit 1
}
puts "RESET SAMPLE PASS $::env(DB): rst_n is sampled once, and the sample feeds only the second stage and tready_q"
