# input classes
# The hold reports class what starts at a port by the port's group, under
# these names, before any other rule.
proc port_class {name} {
  switch -glob -- $name {
    s_axis_* { return "stream inputs" }
    tile_credit* { return "credit inputs" }
    scan_in* { return "scan shift" }
  }
  return ""
}

# endpoints below a slack at FF
# Hold repair sees the checks of both modes at once, so the test inputs are
# free while the paths are read. Each entry is a start point, an end point
# and the slack.
proc hold_endpoints {slack_max} {
  set test_inputs [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_inputs
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $slack_max -group_path_count 1000000 -endpoint_path_count 1] {
    lappend endpoints [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
  set_case_analysis 0 $test_inputs
  return $endpoints
}
