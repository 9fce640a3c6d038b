# Routed ECO: the edits between eco_begin and eco_route may add, resize and
# remove cells. Cells that kept their master stay where they are. The
# router's incremental mode left broken nets on a detailed-routed database,
# and a global route over the detailed wires left nets without a tree for
# the resizer, so eco_begin takes every signal net's wires off and routes
# the design globally, and eco_route routes it again in full.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

proc eco_begin {} {
  global eco_nets eco_masters
  set block [ord::get_db_block]
  array unset eco_nets
  array unset eco_masters
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set eco_nets([$net getName]) [net_signature $net]
    }
  }
  foreach inst [$block getInsts] {
    set eco_masters([$inst getName]) [[$inst getMaster] getName]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 100
}

proc eco_route {drc_report} {
  global eco_nets eco_masters
  set block [ord::get_db_block]

  # legalize new and resized cells alone
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists eco_masters($name)] && $eco_masters($name) eq [[$inst getMaster] getName] \
          && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![info exists eco_nets([$net getName])] || $eco_nets([$net getName]) ne [net_signature $net])} {
      incr changed
    }
  }
  puts "eco: [llength $locked] cells held, $changed nets changed"

  global_route -congestion_iterations 100
  detailed_route -output_drc $drc_report -verbose 1
}
