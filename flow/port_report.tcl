set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef -corner slow $::env(SPEF)
} else {
  estimate_parasitics -global_routing
}

# PORT PATHS BY INTERFACE
# Worst setup slack at the slow corner and hold slack at the fast one, of paths from each interface's inputs and to its outputs.
proc worst {ports direction delay corner} {
  if {![llength $ports]} {
    return "-"
  }
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set report [open $::env(REPORT) w]
puts $report "interface\tdirection\tports\tsetup_ns\thold_ns"
foreach {interface patterns} {sample {sample_*} descriptor {descriptor_*} byte {byte_*} status {status_*} ring {ring_in ring_out} scan {scan_in* scan_out*}} {
  foreach direction {in out} {
    set ports [get_ports -quiet $patterns -filter [expr {$direction eq "in" ? "direction == input" : "direction == output"}]]
    set line [list $interface $direction [llength $ports] [worst $ports $direction max slow] [worst $ports $direction min fast]]
    puts $report [join $line "\t"]
    puts "port paths: [join $line { }]"
  }
}
close $report
