source [file join [file dirname [info script]] .. platform.tcl]
source $::env(SETTINGS)

read_db $::env(IN_DIR)/2_1_floorplan.odb
connect_supplies

# core grid
# M1 and M2 follow the rows, M5 straps run north and M6 straps east. The M6
# straps are the slice's power pins, where the top's M7 straps land.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# banks
# The banks' supply pins are M4 bars, joined by the M5 straps that cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# supply check
# Standard cells are not placed yet, so only the grid and the banks are judged.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUT_DIR)/2_2_pdn.odb
