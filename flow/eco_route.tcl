# Routed ECO: the repair may add, resize and remove cells. Cells that kept
# their master stay where they are. The router's incremental mode left broken
# nets on a detailed-routed database, and a global route over the detailed
# wires left nets without a tree for the resizer, so every signal net loses
# its wires and the design is routed again in full.
proc eco_begin {} {
  global eco_masters
  array unset eco_masters
  foreach inst [[ord::get_db_block] getInsts] {
    set eco_masters([$inst getName]) [[$inst getMaster] getName]
  }
}

# The extracted wires are read from the SPEF. The resizer judges slew and
# capacitance on its own wire estimates, and those of a global route read up
# to a third lower than extraction on long fan-out nets, which the last
# slice run left over the limit. So slew and capacitance are repaired first
# on the extracted wires, then on a new global route, each with a margin.
# The full reroute raised the extracted slew of a select net in the slice's
# permutation network by a fifth, hence the margin of a quarter on the
# extracted wires.
# The test enable nets are held by case analysis, which repair_design would
# leave alone, so the case is lifted while they are repaired. Timing is then
# repaired on the extracted wires again. Hold is repaired with the test
# inputs free, so that the checks of mode shift are repaired with those of
# mode func, such as rst_n through the synchronizer's bypass. The full
# reroute takes the clock nets up too, and moved hold in the slice by up to
# 9 ps, which the margin covers.
# A level can free cells in hold_cells for a first hold repair alone. The
# resizer takes one of them for every insertion, and in the top, which frees
# the kit's delay cells, it left two stream inputs unrepaired whose
# registers sit far from their input buffers. The repair with buffers that
# follows takes what is left, and it is the only hold repair of a level that
# frees no cells, such as the slice.
proc eco_repair {spef {hold_cells {}}} {
  set test_inputs [get_ports {scan_en scan_mode}]

  # slew and capacitance on extracted wires
  unset_case_analysis $test_inputs
  repair_design -slew_margin 25 -cap_margin 10
  set_case_analysis 0 $test_inputs

  # global route without the old wires
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 100

  # slew and capacitance on the global route
  estimate_parasitics -global_routing
  unset_case_analysis $test_inputs
  repair_design -slew_margin 30 -cap_margin 20
  set_case_analysis 0 $test_inputs

  # setup, then hold in both modes
  global slvt_cap slvt_hold_floor
  read_spef $spef
  repair_timing -setup -setup_margin 2 -repair_tns 100
  swap_to_slvt 5_3_eco 2 $slvt_hold_floor $slvt_cap
  set margin $::env(HOLD_MARGIN_PS)
  unset_case_analysis $test_inputs
  if {[llength $hold_cells]} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $hold_cells
  }
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 $test_inputs
}

# New and resized cells are legalized alone, and the whole design is routed.
# Further arguments go to the detailed router.
proc eco_route {drc_report args} {
  global eco_masters
  set block [ord::get_db_block]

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
  puts "eco: [llength $locked] cells held"

  global_route -congestion_iterations 100
  detailed_route -output_drc $drc_report -verbose 1 {*}$args
}

# extraction with the platform's rules, read back, and the figures
proc extract_and_report {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
