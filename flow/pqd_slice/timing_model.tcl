source [file join [file dirname [info script]] .. platform.tcl]

set view [dict get {slow ss typical tt fast ff} $::env(CORNERS)]
set stage $::env(VIEW_STAGE)

read_db $::env(IN_DIR)/$stage.odb
prepare_design
set ::clock_tree_built [string match {[456]_*} $stage]
read_constraints $::env(VIEWS_SDC)

# parasitics
# A routed slice is extracted with the platform's rules. Earlier stages are
# estimated from placement.
if {[string match 6_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(OUT_DIR)/pqd_slice_$view.spef
  read_spef $::env(OUT_DIR)/pqd_slice_$view.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name pqd_slice_$view -cell_name pqd_slice $::env(OUT_DIR)/pqd_slice_$view.lib

# insertion
# The top matches its own registers to the slice's pin arrival plus this
# mean arrival at the slice's registers and bank clock pins, clock gates
# aside.
source [file join [file dirname [info script]] .. clock_arrival.tcl]
set pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [[[$pin instance] cell] name]]} {
    lappend pins $pin
  }
}
set file [open $::env(OUT_DIR)/pqd_slice_$view.insertion.txt w]
puts $file [format %.1f [mean_arrival $pins]]
close $file
