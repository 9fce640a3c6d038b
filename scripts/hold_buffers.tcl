read_db $::env(DB)
source [file join [file dirname [info script]] .. flow hold_report.tcl]
set block [ord::get_db_block]

# Hold buffers are the cells that the resizer's hold repair named hold<n>.
# Each is classed by the chain of hold buffers it sits in: by the chain's
# source if that is an input port of a known group, else by the pins the
# chain ends on.
proc hold_buffer {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc chain_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        return [list none {}]
      }
      return [list port [[lindex $bterms 0] getName]]
    }
    set inst [$driver getInst]
    if {![hold_buffer $inst]} {
      return [list pin [$inst getName]/[[$driver getMTerm] getName] [[$inst getMaster] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName] {}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[hold_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads [list pin [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
      }
    }
  }
  return $loads
}

# In the slice's own database its ports are the slice boundary.
proc class_of {inst} {
  set slice [expr {[[ord::get_db_block] getName] eq "pqd_slice"}]
  lassign [chain_source [[$inst findITerm A] getNet]] kind name master
  if {$kind eq "port"} {
    set class [port_class $name]
    if {$class ne ""} {
      return $class
    }
    if {$slice} {
      return "slice boundary"
    }
  }
  if {$kind eq "pin" && $master eq "pqd_slice"} {
    return "slice boundary"
  }
  set classes {}
  foreach load [chain_loads [[$inst findITerm Y] getNet]] {
    lassign $load kind name pin master
    if {$kind eq "port" && [string match scan_out* $name]} {
      lappend classes "scan shift"
    } elseif {$kind eq "port" && $slice} {
      lappend classes "slice boundary"
    } elseif {$kind eq "port"} {
      lappend classes "other"
    } elseif {[string match t1_* $name] && $pin eq "D"} {
      lappend classes "before T1"
    } elseif {$pin eq "SI"} {
      lappend classes "scan shift"
    } elseif {$master eq "pqd_slice"} {
      lappend classes "slice boundary"
    } else {
      lappend classes "other"
    }
  }
  foreach class {"before T1" "slice boundary" "scan shift"} {
    if {$class in $classes} {
      return $class
    }
  }
  return "other"
}

set classes {"stream inputs" "credit inputs" "before T1" "scan shift" "slice boundary" "other"}
set counts [dict create]
foreach class $classes {
  dict set counts $class 0
}
set cells 0
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {ENDCAP WELLTAP CORE_WELLTAP CORE_SPACER}} continue
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  incr cells
  if {![hold_buffer $inst]} continue
  incr total
  dict incr counts [class_of $inst]
}

set file [open $::env(OUT) w]
puts $file "hold buffers of [$block getName] in $::env(DB)"
puts $file [format "%-16s %6s" class buffers]
foreach class $classes {
  puts $file [format "%-16s %6d" $class [dict get $counts $class]]
}
puts $file [format "%-16s %6d of %d cells, %.1f%%" all $total $cells [expr {100.0 * $total / $cells}]]
close $file
