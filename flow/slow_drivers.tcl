# slow drivers
# The ECO stage's full reroute can lift a long net's slew past the limit
# after its last repair. On the extracted wires, each net with a pin within
# the margin of the limit has its RVT driver take the LVT twin, which has the
# same footprint and drives harder, so no wire moves. The hold floor applies
# as above.
proc swap_slow_drivers {limit_ps margin_pct hold_floor} {
  set_max_transition [expr {$limit_ps * (1.0 - $margin_pct / 100.0)}] [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]

  set drivers [dict create]
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [$driver instance] 1
    }
  }

  set swapped 0
  foreach instance [dict keys $drivers] {
    set inst [sta::sta_to_db_inst $instance]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_R$} $master -> base] || ![hold_clear $instance $hold_floor]} {
      puts "slow driver kept: [$inst getName] ($master)"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    incr swapped
  }
  puts "slow drivers: [dict size $drivers] nets within $margin_pct% of $limit_ps ps, $swapped drivers to LVT"
}
