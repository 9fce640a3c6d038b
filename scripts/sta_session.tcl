proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    stop "$what: no file at '$path'"
  }
}

proc text_of {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# corner libraries
# flow/platform.tcl lists them in corner_libs, beside OpenROAD commands that
# sta lacks, so only that procedure is taken from it.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
if {![regexp {\nproc corner_libs .*?\n\}\n} [text_of flow/platform.tcl] corner_libs_proc]} {
  stop "flow/platform.tcl defines no corner_libs"
}
eval $corner_libs_proc
suppress_msg 1212

# parasitics
# Each read must place every entry of its file, and the tool's messages are
# returned for the caller's log.
proc read_parasitics {args} {
  sta::redirect_string_begin
  set error [catch {read_spef {*}$args} message]
  set output [sta::redirect_string_end]
  if {$error} {
    stop "[lindex $args end]: $message"
  }
  set strays [regexp -all -inline -line {^.*(?:not found|not connected).*$} $output]
  if {[llength $strays]} {
    stop "[llength $strays] entries of [lindex $args end] name nothing in the netlists, first: [lindex $strays 0]"
  }
  return $output
}

# loads or drivers on a pin's net
proc connected {pin kind prefix} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_$kind] && [string match $prefix* [get_full_name $other]]} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

# first cells of a slice's clock
proc slice_entries {slice} {
  set found [connected [get_pins $slice/clk] load $slice/]
  if {![llength $found]} {
    stop "$slice/clk reaches no cell inside the slice"
  }
  return $found
}

# top constraints on the flat netlist
# The top's SDC counts its port delays from the mean clock arrival of the
# top's own registers, which sign-off measures with the slices as macros. The
# slices' clock entries are cut while it is read, so at_mean_arrival averages
# the top's registers alone and takes its reference register among them.
proc slice_clock_entries {slices} {
  return [concat {*}[lmap slice $slices {slice_entries $slice}]]
}

proc read_constraints {sdc {cut_entries {}}} {
  if {[llength $cut_entries]} {
    set_disable_timing $cut_entries
  }
  sta::redirect_string_begin
  set sdc_error [catch {read_sdc $sdc} sdc_message]
  set sdc_output [sta::redirect_string_end]
  if {[llength $cut_entries]} {
    unset_disable_timing $cut_entries
  }
  if {$sdc_error} {
    stop "$sdc: $sdc_message"
  }
  set unmatched [regexp -all -inline -line {^.*(?:not found|matched no|no objects|matches nothing).*$} $sdc_output]
  if {[llength $unmatched]} {
    stop "$sdc names objects that the netlist lacks: [lindex $unmatched 0]"
  }
  return $sdc_output
}

# bank derates
# The bank derates stand in the slice's constraints, where the banks are, so
# a flat session takes them from there. A grade's constraints source the
# base file, so the files that they source are read too.
proc sdc_lines {path} {
  set lines {}
  foreach line [split [text_of $path] \n] {
    if {[regexp {^source (\S+)$} $line -> sourced]} {
      need_file $sourced "constraints sourced by $path"
      lappend lines {*}[sdc_lines $sourced]
    } else {
      lappend lines $line
    }
  }
  return $lines
}

proc apply_bank_derates {slice_sdc} {
  set derates 0
  foreach line [sdc_lines $slice_sdc] {
    if {[regexp {^set_timing_derate .*fakeram_256x64} $line]} {
      uplevel #0 $line
      incr derates
    }
  }
  if {!$derates} {
    stop "$slice_sdc and the files it sources set no bank derate"
  }
}
