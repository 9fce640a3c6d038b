# Each row takes fillers of its neighbours' threshold voltage, so fillers of
# all three flavours are offered.
proc fill_rows {} {
  set fillers {}
  foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  check_placement -verbose
}
