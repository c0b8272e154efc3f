set top $::env(TOP)
set corners [dict create ss_100C_1v60 $::env(SLOW_LIB) ff_n40C_1v95 $::env(FAST_LIB)]
foreach path [list $::env(STAGE_IN) $::env(SDC) {*}[dict values $corners] {*}$::env(SRAM_LIBS)] {
  if {![file isfile $path]} {
    error "handoff: no file $path for the $::env(MODE) constraints"
  }
}

# BOTH CORNERS
# With both corners loaded, the port budgets are referenced to the register nearest the mean clock arrival at either corner.
define_corners {*}[dict keys $corners]
dict for {corner lib} $corners {
  read_liberty -corner $corner $lib
  foreach sram $::env(SRAM_LIBS) {
    read_liberty -corner $corner $sram
  }
}
read_db $::env(STAGE_IN)
set_thread_count $::env(THREADS)
dict for {corner lib} $corners {
  set spef $::env(STAGE_OUT)/$top.$corner.spef
  if {![file isfile $spef]} {
    error "handoff: no parasitics $spef"
  }
  read_spef -corner $corner $spef
}

# MODE CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(STAGE_OUT)/$::env(VIEW).sdc
dict for {corner lib} $corners {
  puts [format "handoff: %s %s setup wns %.3f hold wns %.3f" $::env(VIEW) $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# PORT SLACK
# Worst slack from each interface's inputs and to its outputs, for the integration notes.
proc port_slack {ports direction delay corner} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $ports -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "-"
  }
  format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

set interfaces [dict create demodulator {sample_* descriptor_*} mac {byte_* status_*} ring {ring_in ring_out} scan {scan_in* scan_out*}]
dict for {corner lib} $corners {
  dict for {interface patterns} $interfaces {
    set line [format "handoff: %s %s %-11s" $::env(VIEW) $corner $interface]
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction==$direction" $patterns]
      if {![llength $ports]} {
        continue
      }
      append line [format "  %s setup %7s hold %7s" $direction [port_slack $ports $direction max $corner] [port_slack $ports $direction min $corner]]
    }
    puts $line
  }
}
