set top $::env(TOP)
set corner $::env(CORNER)
set spef $::env(STAGE_OUT)/$top.$corner.spef
foreach path [list $::env(STAGE_IN) $::env(CORNER_LIB) $::env(MODEL_SDC) $spef {*}$::env(SRAM_LIBS)] {
  if {![file isfile $path]} {
    error "handoff: no file $path for the $corner timing view"
  }
}

# ONE CORNER
# Only this corner is loaded, because with two the fast view takes the slow corner's clock-to-output.
read_liberty $::env(CORNER_LIB)
foreach sram $::env(SRAM_LIBS) {
  read_liberty $sram
}
read_db $::env(STAGE_IN)
set_thread_count $::env(THREADS)
read_spef $spef

# CONSTRAINTS
# A driving cell on the clock port would be counted into every arc of the view, so the view's SDC has none.
set channel [open $::env(MODEL_SDC)]
set drivers [regexp -all -line {^\s*set_driving_cell} [read $channel]]
close $channel
if {$drivers} {
  error "handoff: $::env(MODEL_SDC) still has $drivers set_driving_cell lines"
}
read_sdc $::env(MODEL_SDC)
puts [format "handoff: %s setup wns %.3f hold wns %.3f" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# TIMING VIEW
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(STAGE_OUT)/$top.$corner.lib

# CLOCK ARRIVALS
# Late arrivals without the derates, at the registers and at the SRAM clock pins, for the integration notes.
unset_timing_derate
foreach clock {clk ring_clk} {
  set arrivals [lmap pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock==1"] { get_property $pin arrival_max_rise }]
  if {![llength $arrivals]} {
    error "handoff: $clock reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set line [format "handoff: %s %s %d registers, insertion %.3f to %.3f ns, mean %.3f" $corner $clock [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  set offsets {}
  foreach pin [get_pins -quiet {*u_macro/clk0 *u_macro/clk1}] {
    if {[get_name [get_property $pin clocks]] eq $clock} {
      lappend offsets [expr {[get_property $pin arrival_max_rise] - $mean}]
    }
  }
  if {[llength $offsets]} {
    append line [format ", %d SRAM clock pins %+.3f to %+.3f from the mean" [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  puts $line
}
