read_db $::env(OUT_DIR)/4_cts.odb
source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]
set reports $::env(OUT_DIR)/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

# channels on M7 only
# Nets between the spine and the strip cross the slice row in the channels,
# which hold no rows for repeaters. Over 222 um of M3 or M5 the last run's
# crossings reached 440 to 780 ps of slew, where M7 has a third of M3's
# resistance and a row of slices obstructs M1 to M6 anyway. The channels and
# the die's edges beside the row are blocked below M7.
set slice_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pqd_slice"} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set die [$block getDieArea]
set row_bottom [lindex $slice_boxes 0 1]
set row_top [lindex $slice_boxes 0 3]
set edges [list [$die xMin]]
foreach box $slice_boxes {
  lappend edges [lindex $box 0] [lindex $box 2]
}
lappend edges [$die xMax]
foreach {left right} $edges {
  if {$right <= $left} continue
  foreach layer {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $left $row_bottom $right $row_top
  }
}

# wide M7 for the crossings
# A crossing on minimum-width M7 still read 544 ps at its far end, 65 fF of
# wire behind a BUFx6f, and the resizer's repeaters for it land inside a
# slice, where nothing can be placed. Each crossing takes M7 five times the
# minimum width, one of the kit's listed widths, at a fifth of the
# resistance. The nets are held, which the database keeps, so that no
# repair splits them or moves their drivers.
create_ndr -name crossing -width {M7 0.16}
set crossings 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set south 0
  set north 0
  foreach iterm [$net getITerms] {
    set y [lindex [[$iterm getInst] getLocation] 1]
    set south [expr {$south || $y < $row_bottom}]
    set north [expr {$north || $y > $row_top}]
  }
  foreach bterm [$net getBTerms] {
    set y [[$bterm getBBox] yMin]
    set south [expr {$south || $y < $row_bottom}]
    set north [expr {$north || $y > $row_top}]
  }
  if {$south && $north} {
    assign_ndr -ndr crossing -net [$net getName]
    $net setDoNotTouch 1
    incr crossings
  }
}
puts "crossings: $crossings nets between the spine and the strip on wide M7"

# global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -verbose -congestion_report_file $reports/5_1_grt.congestion.rpt

# repair on routed estimates
# The trunk buffers are held, so repair leaves the slices' clock alone.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
swap_to_slvt 5_1_grt 5 $slvt_hold_floor $slvt_cap
# No hold repair here. The global route's estimate reads the strip's clock
# branches up to 110 ps late at FF, while the last run's extracted wires
# read them 20 to 40 ps earlier than placement estimates do at SS, and hold
# repair here added 5,378 buffers against that phantom skew. Hold is
# repaired on placement estimates after the tree and on extracted wires
# after routing.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt.incremental.rpt
check_placement -verbose
global_connect

# The kit's technology LEF carries no antenna rules, so this finds nothing to
# judge; it stays to catch a changed kit.
check_antennas -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(OUT_DIR)/5_1_grt.odb
