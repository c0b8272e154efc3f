# Setup paths of the synthesized netlist at the slow corner, with ideal clocks and no wires: the logic alone, for
# comparing RTL changes before a layout. UNITS is a list of instance prefixes; each gets its worst paths and a summary.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
source $::env(SDC)

set summary [open $::env(STAGE_OUT)/synth_timing.tsv w]
puts $summary "unit\tworst_slack_ns\tendpoints_under_3ns"
foreach unit $::env(UNITS) {
  set pins [get_pins -quiet -hierarchical "${unit}*/D"]
  if {[llength $pins] == 0} {
    error "no register inputs under $unit"
  }
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 100000 -endpoint_path_count 1 -slack_max 3.0]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 3.0}]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts $summary [format "%s\t%.3f\t%d" $unit $worst [llength $paths]]
  report_checks -path_delay max -to $pins -group_path_count 3 -endpoint_path_count 1 -fields {fanout} -digits 3 \
    >> $::env(STAGE_OUT)/synth_paths.rpt
}
close $summary
