# The SDC counts the port budgets from the register that at_mean_arrival
# takes, the one nearest the mean clock arrival at every corner loaded.
# Sign-off times each corner in a session of its own and so takes, at FF,
# the register nearest the FF mean. With both corners loaded the SDC takes
# one register for both, which can arrive later at FF and make input hold
# read better than in sign-off. The minimum delays of the clk inputs, all 0
# in the SDC, are set again from the register nearest the mean at FF.
proc hold_inputs_from_fast_reference {} {
  lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
  set fast_mean [dict get $clock_means fast]
  set ranked {}
  dict for {pin corners} $clock_pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising clk fast]} {
      lappend ranked [list [expr {abs([dict get $rising clk fast] - $fast_mean)}] [get_full_name $pin] $pin]
    }
  }
  set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  puts "fast corner reference: [get_full_name $reference]"
  set inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast s_axis_tuser* tile_credit* scan_in* scan_en rst_n}]
  set_input_delay -min 0 -clock clk -reference_pin $reference $inputs
}
