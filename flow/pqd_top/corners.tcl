set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# slow and fast corners
# From the clock tree on, setup is repaired at SS and hold at FF. Each corner
# takes the slice's view of its own corner, written in a session of its own.
source $platform/liberty_suppressions.tcl
source [file dirname [info script]]/../vt_swap.tcl
define_corners slow fast
foreach {corner code view} [list slow SS $::env(SLICE_LIB) fast FF $::env(SLICE_LIB_FF)] {
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                     OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                     SEQ_${vt}_${code}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  read_liberty -corner $corner $view
}

# threshold voltage
# As in the slice, SLVT goes only to data cells of paths under the setup
# margin, at most a tenth of the top's cells, and never to a cell with less
# hold slack than the floor.
set slvt_cap 2000
set slvt_hold_floor 20
