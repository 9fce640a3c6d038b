set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)

# corners
# The slow corner sets up, the fast one holds. A session that writes a timing
# view loads one corner alone, so that the view carries only its own delays.
# The bank has a typical view only, which stands in at both corners.
proc corner_libs {corner} {
  global lib_dir
  set code [dict get {slow SS typical TT fast FF} $corner]
  set libs {}
  foreach flavour {LVT RVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${flavour}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
  }
  lappend libs $::env(BANK_LIB)
  return $libs
}

source $platform_dir/liberty_suppressions.tcl
source [file join [file dirname [info script]] vt_swap.tcl]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
if {[llength $corners] == 1} {
  foreach lib [corner_libs $corners] {
    read_liberty $lib
  }
} else {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# cell choice and parasitics estimate
# The RVT fast view of the XOR and XNOR gates has other arcs than the slow
# one, so those cells would be timed with mixed views. SLVT is left to the
# swap pass, which caps its count. The platform's clock wire estimate is
# 51 ohm/um, and the tree runs on M5 at 19.
proc prepare_design {} {
  global platform_dir
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* *_ASAP7_75t_SL}
  set_dont_use {XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R}
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# constraints
# A name in the SDC that matches nothing is an error here, not a warning.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set output [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*(?:not found|matched no|no objects|matches nothing).*$} $output]
  if {[llength $unmatched]} {
    utl::error FLW 1 "$file names objects that do not exist:\n[join $unmatched \n]"
  }
}

# supplies
proc check_supply_pins {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    utl::error FLW 2 "[llength $unconnected] supply pins are unconnected, among them [lrange $unconnected 0 9]"
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  check_supply_pins
}
