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
