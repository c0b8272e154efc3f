# LIBRARIES
# One corner a session, so that every arrival below is that corner's alone.
set corner $::env(CORNER)
switch -- $corner {
  slow { read_liberty $::env(SLOW_LIB) }
  fast { read_liberty $::env(FAST_LIB) }
  default { error "clock report: unknown corner '$corner'" }
}
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# A routed layout comes with the parasitics of sign-off's extraction for the corner; a placed one can only be estimated.
source $::env(PLATFORM)/setRC.tcl
set parasitics "estimated from placement"
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  estimate_parasitics -placement
}

# CLOCK NETWORK
# Buffers, inverters and clock gates are walked through from the port, and every other load with an output is a sink, which must be a clock pin.
proc clock_network {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock report: no net on port $port"
  }
  set nets [get_nets [[$bterm getNet] getName]]
  set depth [dict create [get_full_name $nets] 0]
  set sinks {}
  set tree_cells 0
  set widest 0
  set deepest 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set level [dict get $depth [get_full_name $net]]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set widest [expr {max($widest, [llength $loads])}]
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      # Antenna diodes on the clock nets are loads without an output, and no sinks.
      set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
      if {![llength $outputs]} {
        continue
      }
      set output ""
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set output $outputs
      } elseif {[get_property $pin is_clock]} {
        set output [get_pins -quiet -of_objects $cell -filter "lib_pin_name==GCLK"]
      }
      if {[llength $output] == 1} {
        set next [get_nets -quiet -of_objects $output]
        # The antenna repair also hangs gates with an open output on long nets as loads; they drive nothing.
        if {$next eq "NULL"} {
          continue
        }
        incr tree_cells
        if {[llength $next]} {
          dict set depth [get_full_name $next] [expr {$level + 1}]
          lappend nets $next
        }
      } elseif {[get_property $pin is_clock]} {
        lappend sinks $pin
        set deepest [expr {max($deepest, $level)}]
      } else {
        error "clock report: $port reaches [get_full_name $pin], which is no clock pin"
      }
    }
  }
  return [list $sinks $tree_cells $widest $deepest]
}

# A net that still drives more loads than this has not been built into a tree.
set widest_leaf 64

file mkdir $::env(STAGE_OUT)
set report [open $::env(STAGE_OUT)/clock_$corner.rpt w]
puts $report "corner $corner, [file tail $::env(STAGE_IN)], parasitics $parasitics"
puts $report "min, mean, max and skew are late arrivals at the sinks in ns, ocv is the latest late less the earliest early arrival"
puts $report [format "%-9s %6s %5s %5s %6s %7s %7s %7s %7s %7s %7s" clock sinks srams cells levels fanout min mean max skew ocv]

set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr sram_count
  }
}
if {$sram_count == 0} {
  error "clock report: no SRAM in [file tail $::env(STAGE_IN)]"
}

foreach clock {clk ring_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "clock report: the constraints define no clock $clock"
  }
  lassign [clock_network $clock] sinks tree_cells widest deepest
  if {![llength $sinks]} {
    error "clock report: $clock has no sinks"
  }
  if {$tree_cells == 0 || $widest > $widest_leaf} {
    error "clock report: $clock has no clock tree ($tree_cells tree cells, a net with $widest loads)"
  }

  # Arrivals of the rising edge, late and early
  set arrivals {}
  set early_arrivals {}
  set srams {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    foreach value [list $arrival $early_arrival] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "clock report: no arrival at [get_full_name $pin] ($value)"
      }
    }
    if {[lsearch -exact [lmap found [get_property $pin clocks] { get_name $found }] $clock] < 0} {
      error "clock report: $clock does not reach [get_full_name $pin] in timing"
    }
    lappend arrivals $arrival
    lappend early_arrivals $early_arrival
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      lappend srams [get_full_name $pin] $arrival
    }
  }
  set early [tcl::mathfunc::min {*}$arrivals]
  set derated [tcl::mathfunc::min {*}$early_arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  if {$clock eq "clk" && [dict size $srams] != 2 * $sram_count} {
    error "clock report: clk reaches [dict size $srams] of [expr {2 * $sram_count}] SRAM clock pins"
  }
  puts $report [format "%-9s %6d %5d %5d %6d %7d %7.3f %7.3f %7.3f %7.3f %7.3f" $clock [llength $sinks] [dict size $srams] $tree_cells $deepest $widest \
    $early $mean $late [expr {$late - $early}] [expr {$late - $derated}]]
  puts [format "clock report %s %s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" $corner $clock [llength $sinks] $early $late [expr {$late - $early}]]

  # SRAM clock pins against the mean of all sinks
  dict for {name arrival} $srams {
    puts $report [format "  %-56s %7.3f %+7.3f" $name $arrival [expr {$arrival - $mean}]]
  }
}

# UTILIZATION
# Cells, taps and macros over the core less the keep-out. Fill and decap cells only take up what is left, so they are counted apart.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$dx > 0 && $dy > 0} {
    set keepout_area [expr {$keepout_area + double($dx) * $dy}]
  }
}
if {$keepout_area == 0.0} {
  error "clock report: no keep-out blockage inside the core"
}

set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- "[$master getType] [$master getName]" {
    "BLOCK *" { set kind macros }
    "CORE_WELLTAP *" { set kind taps }
    "CORE_SPACER *" - "* *__fill_*" - "* *__decap_*" - "* *decapkapwr*" { set kind fill }
    default { set kind cells }
  }
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight]}]
}
set scale [expr {double($dbu) * $dbu}]
set free [expr {($core_area - $keepout_area) / $scale}]
set used [expr {([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $scale}]
puts $report [format "utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over %.0f um2 of core less %.0f um2 of keep-out; fill and decap %.0f um2)" \
  [expr {100.0 * $used / $free}] [expr {[dict get $area cells] / $scale}] [expr {[dict get $area taps] / $scale}] \
  [expr {[dict get $area macros] / $scale}] [expr {$core_area / $scale}] [expr {$keepout_area / $scale}] [expr {[dict get $area fill] / $scale}]]
puts [format "clock report %s: utilization %.1f%%" $corner [expr {100.0 * $used / $free}]]
close $report
