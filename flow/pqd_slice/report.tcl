source [file join [file dirname [info script]] .. platform.tcl]
source $::env(SETTINGS)

set stage $::env(STAGE)
set reports $::env(OUT_DIR)/reports
file mkdir $reports

read_db $::env(IN_DIR)/$stage.odb
prepare_design
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

# timing in mode func
# The SDC is read as sign-off reads it, test pins held, with OCV, the bank
# derate and the setup uncertainty. Clocks are ideal before the tree.
report_worst_slack -max -digits 1 > $reports/$stage.setup.txt
report_tns -max -digits 1 >> $reports/$stage.setup.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $reports/$stage.setup.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/$stage.paths.txt
report_worst_slack -min -digits 1 > $reports/$stage.hold.txt
report_tns -min -digits 1 >> $reports/$stage.hold.txt

# area and cells
# Taps and end caps are left out of the cell counts, and count with the
# banks in the utilization, cells, taps and macros over the core.
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set other_area 0.0
set flavours {L 0 R 0 SL 0}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    set other_area [expr {$other_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  dict incr flavours [lindex [split [$master getName] _] end]
  if {[$master isSequential]} {
    incr registers
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set file [open $reports/$stage.summary.txt w]
puts $file [format "cells          %d" $cells]
puts $file [format "sequential     %d" $registers]
puts $file [format "cell area      %.0f um2" $cell_area]
puts $file [format "utilization    %.1f%%" [expr {100 * ($cell_area + $other_area) / $core_area}]]
dict for {flavour count} $flavours {
  puts $file [format "%-14s %d (%.1f%%)" "${flavour}VT cells" $count [expr {100.0 * $count / $cells}]]
}
close $file

# picture
# Cells are coloured by module, with the supply grid hidden.
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Module view} true} $reports/$stage.png
