set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# slow corner only: every stage up to placement repairs setup at SS
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                   SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $::env(SLICE_LIB)
