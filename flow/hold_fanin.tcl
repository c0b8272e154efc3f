source flow/open.tcl

# TEST HOLD CONES
# Every SRAM select pin and every port gate enable must have the scan_en port among the start points of its fan-in.
# The equivalence checks hold scan_en at 0 and cannot see the hold, so this covers the wiring in every kind of netlist.
set checked 0
set missing {}
foreach macro [get_cells -hierarchical *u_macro] {
  set name [get_full_name $macro]
  regsub {u_macro$} $name {} wrapper
  foreach port {0 1} {
    set pins [list [get_pins $name/csb$port] [get_pins ${wrapper}u_p${port}_gate.u_cell/GATE]]
    foreach pin $pins {
      if {$pin eq ""} {
        error "hold fanin: no pin csb$port or port gate enable at $name"
      }
      set starts {}
      foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
        lappend starts [get_full_name $start]
      }
      incr checked
      if {"scan_en" ni $starts} {
        lappend missing [get_full_name $pin]
      }
    }
  }
}
if {$checked != 36} {
  error "hold fanin: $checked pins found, not 36"
}
foreach pin $missing {
  puts "hold fanin: no scan_en in the fan-in of $pin"
}
if {[llength $missing]} {
  error "hold fanin: FAIL, [llength $missing] of $checked pins"
}
puts "hold fanin: PASS, scan_en in the fan-in of all $checked pins"
