lassign $argv input output

set source [open $input r]
set text [read $source]
close $source

set kept {}
set skip_depth 0
foreach line [split $text \n] {
  if {$skip_depth > 0} {
    incr skip_depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  if {[regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
    set skip_depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
    continue
  }
  lappend kept $line
}

set target [open $output w]
puts -nonewline $target [join $kept \n]
close $target
