read_db $::env(OUT_DIR)/2_1_floorplan.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/bumps.tcl
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails exist only in the spine and the north strip; the M7 straps drop onto them and cross the
# slices, M8 and M9 spread the bumps' current over the whole die. The first grid had an M7 pair
# every 8 um, and its drop peaked in the rails of the north strip between the straps' via stacks,
# so the pairs now stand every 4 um.
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
# pdngen measures a strap offset from the core edge to the strap centre
set m9_offset [expr {$m9_vss_centre - $core_left}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width \
  -spacing [expr {$m9_vdd_centre - $m9_vss_centre - $m9_strap_width}] \
  -pitch $m9_strap_pitch -offset $m9_offset

# pdngen spaces V6 cuts at the technology LEF's 0.034 um, and the kit's rules want 0.045:
# a cut pitch of 0.08 um holds them apart in the rail stacks and on the slices' pins alike.
# V8 cuts closer than 0.114 um apart break the kit's GDS rules.
# A rail's stack to an M7 strap spanned the strap's whole width, so its M3
# and M5 pads lay across 14 vertical tracks at every rail, and signal wires
# met them in 48 shorts and spacing faults. Two columns of cuts narrow the
# pads to three tracks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.08 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# the top's M7 straps land on each slice's M6 straps
define_pdn_grid -macro -cells pqd_slice -name slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.08

pdngen

# each pad must sit over M9 straps of its own net
foreach bump $bumps {
  lassign $bump net x y
  set half [expr {$bump_pad / 2}]
  set covered 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {abs($centre - $x) < $half} {
        incr covered
      }
    }
  }
  if {$covered < 2} {
    error "bump $net at ($x, $y) covers $covered M9 straps of its net"
  }
}

check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals
write_db $::env(OUT_DIR)/2_2_pdn.odb
