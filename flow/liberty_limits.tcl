# each cell's smallest max_capacitance in a Liberty file, in its units
proc ubd_cap_limits { liberty } {
  set limits [dict create]
  set file [open $liberty]
  set text [read $file]
  close $file
  foreach cell [regexp -all -inline -indices {\n\s*cell\s*\(} $text] {
    lappend starts [lindex $cell 0]
  }
  lappend starts [string length $text]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set body [string range $text [lindex $starts $i] [lindex $starts [expr {$i + 1}]]]
    if { [regexp {cell\s*\(\s*"?([^")\s]+)"?\s*\)} $body -> name] } {
      set values {}
      foreach {match value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $body] {
        lappend values $value
      }
      if { [llength $values] > 0 } {
        dict set limits $name [tcl::mathfunc::min {*}$values]
      }
    }
  }
  return $limits
}
