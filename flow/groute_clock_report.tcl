# Clock arrivals of clk on the global routes, one corner a session, for judging a tree before detailed routing.
set corner $::env(CORNER)
switch -- $corner {
  slow { read_liberty $::env(SLOW_LIB) }
  fast { read_liberty $::env(FAST_LIB) }
  default { error "groute clock report: unknown corner $corner" }
}
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM)/setRC.tcl
set_thread_count $::env(THREADS)
estimate_parasitics -global_routing

set registers [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock==1"]
set late {}
set early {}
set srams {}
foreach pin $registers {
  set cell [get_cells -of_objects $pin]
  set arrival [get_property $pin arrival_max_rise]
  set early_arrival [get_property $pin arrival_min_rise]
  foreach value [list $arrival $early_arrival] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "groute clock report: no arrival at [get_full_name $pin]"
    }
  }
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    lappend srams [get_full_name $pin] $arrival
  } else {
    lappend late $arrival
    lappend early $early_arrival
  }
}
foreach pin [get_pins {*u_macro/clk0 *u_macro/clk1}] {
  if {[get_name [get_property $pin clocks]] ne "clk"} { continue }
  if {![dict exists $srams [get_full_name $pin]]} {
    dict set srams [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
}
if {[llength $late] < 8000 || [dict size $srams] != 18} {
  error "groute clock report: [llength $late] register pins and [dict size $srams] SRAM pins on clk"
}
set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set all_late [concat $late [dict values $srams]]
set latest [tcl::mathfunc::max {*}$all_late]
set earliest [tcl::mathfunc::min {*}$all_late]
set offset 0.0
dict for {name arrival} $srams {
  set offset [expr {max($offset, abs($arrival - $mean))}]
  puts [format "sram %-60s %.3f %+.3f" $name $arrival [expr {$arrival - $mean}]]
}
# LATEST SINK
set idx [lsearch -exact -real $late [tcl::mathfunc::max {*}$late]]
puts "latest register [get_full_name [lindex $registers $idx]]"
puts [format "groute clock report %s: registers %d, srams %d, latest %.3f earliest %.3f skew %.3f, register mean %.3f min %.3f max %.3f, early min %.3f, sram offset %.3f" \
  $corner [llength $late] [dict size $srams] $latest $earliest [expr {$latest - $earliest}] $mean \
  [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] $offset]
set histogram {}
foreach value $all_late {
  dict incr histogram [format %.1f [expr {floor($value * 10) / 10.0}]]
}
puts "histogram [lsort -stride 2 -real $histogram]"
if {$corner eq "slow"} {
  puts [format "groute clock report slow timing: setup wns %.3f tns %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
} else {
  puts [format "groute clock report fast timing: hold wns %.3f tns %.3f" [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
report_power
