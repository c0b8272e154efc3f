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
# Each sink keeps the number of unit and register clock gates above it, and each tree cell is counted by kind.
proc clock_network {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock report: no net on port $port"
  }
  set nets [get_nets [[$bterm getNet] getName]]
  set network $nets
  set depth [dict create [get_full_name $nets] 0]
  set gated [dict create [get_full_name $nets] 0]
  set kinds [dict create buffer 0 inverter 0 unit_gate 0 sram_gate 0 register_gate 0]
  set units {}
  set sinks {}
  set sink_gates {}
  set tree_cells 0
  set widest 0
  set deepest 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set level [dict get $depth [get_full_name $net]]
    set gates [dict get $gated [get_full_name $net]]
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
      if {[get_property $lib_cell is_buffer]} {
        set output $outputs
        set kind buffer
      } elseif {[get_property $lib_cell is_inverter]} {
        set output $outputs
        set kind inverter
      } elseif {[get_property $pin is_clock]} {
        set output [get_pins -quiet -of_objects $cell -filter "lib_pin_name==GCLK"]
        set name [get_full_name $cell]
        if {[string match *u_p0_gate* $name] || [string match *u_p1_gate* $name]} {
          set kind sram_gate
        } elseif {[regexp {^u_[a-z_]+_gate[./]} $name]} {
          set kind unit_gate
          # The layout copies a unit gate once for each cluster of its loads, so the units are counted apart.
          dict set units [regsub {_copy[0-9]+$} $name ""] 1
        } else {
          set kind register_gate
        }
      }
      if {[llength $output] == 1} {
        set next [get_nets -quiet -of_objects $output]
        # The antenna repair also hangs gates with an open output on long nets as loads; they drive nothing.
        if {$next eq "NULL"} {
          continue
        }
        incr tree_cells
        dict incr kinds $kind
        if {[llength $next]} {
          dict set depth [get_full_name $next] [expr {$level + 1}]
          dict set gated [get_full_name $next] [expr {$kind in {unit_gate register_gate} ? $gates + 1 : $gates}]
          lappend nets $next
          lappend network $next
        }
      } elseif {[get_property $pin is_clock]} {
        lappend sinks $pin
        lappend sink_gates $gates
        set deepest [expr {max($deepest, $level)}]
      } else {
        error "clock report: $port reaches [get_full_name $pin], which is no clock pin"
      }
    }
  }
  return [dict create sinks $sinks sink_gates $sink_gates tree_cells $tree_cells widest $widest deepest $deepest kinds $kinds units [dict size $units] nets $network]
}

# A net that still drives more loads than this has not been built into a tree.
set widest_leaf 64

file mkdir $::env(STAGE_OUT)
file delete $::env(STAGE_OUT)/clock_$corner.tsv
set report [open $::env(STAGE_OUT)/clock_$corner.rpt w]
puts $report "corner $corner, [file tail $::env(STAGE_IN)], parasitics $parasitics"
puts $report "min, mean, max and skew are late arrivals at the sinks in ns, ocv is the latest late less the earliest early arrival"
puts $report "SRAM clock pins: late arrival, and its offset from the mean of all sinks and from the mean of the register clock pins"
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

# TARGETS
# Bounds of clk in ns by corner. A figure without a bound at the corner is printed without a verdict.
set bounds [dict create \
  slow {insertion 3.5 skew 0.20 sram_offset 0.20 sink_slew 0.25} \
  fast {skew 0.10 sram_offset 0.20}]
set lines {}
set rows [list "figure\tvalue\tbound\tverdict"]

# The verdict is taken on the printed figure, so that a line never reads 0.200 against 0.200 as a failure.
proc clock_target {figure value} {
  set label [string map {_ " "} $figure]
  set value [format %.3f $value]
  if {[dict exists $::bounds $::corner $figure]} {
    set bound [format %.3f [dict get $::bounds $::corner $figure]]
    set verdict [expr {$value <= $bound ? "PASS" : "FAIL"}]
    set line "clock target $::corner clk $label $value ns (at most $bound) $verdict"
  } else {
    set bound -
    set verdict -
    set line "clock figure $::corner clk $label $value ns"
  }
  puts $line
  lappend ::lines $line
  lappend ::rows "${figure}_ns\t$value\t$bound\t$verdict"
}

proc clock_tree_line {text} {
  set line "clock tree $::corner clk: $text"
  puts $line
  lappend ::lines $line
}

foreach clock {clk ring_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "clock report: the constraints define no clock $clock"
  }
  set network [clock_network $clock]
  set sinks [dict get $network sinks]
  set tree_cells [dict get $network tree_cells]
  set widest [dict get $network widest]
  set deepest [dict get $network deepest]
  if {![llength $sinks]} {
    error "clock report: $clock has no sinks"
  }
  if {$tree_cells == 0 || $widest > $widest_leaf} {
    error "clock report: $clock has no clock tree ($tree_cells tree cells, a net with $widest loads)"
  }

  # Arrivals of the rising edge, late and early, and the slews
  set arrivals {}
  set early_arrivals {}
  set srams {}
  set register_arrivals {}
  set gated_registers 0
  set sink_slew 0.0
  set slew_pin ""
  foreach pin $sinks gates [dict get $network sink_gates] {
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
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} {
      error "clock report: no slew at [get_full_name $pin] ($slew)"
    }
    if {$slew > $sink_slew} {
      set sink_slew $slew
      set slew_pin [get_full_name $pin]
    }
    lappend arrivals $arrival
    lappend early_arrivals $early_arrival
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      lappend srams [get_full_name $pin] $arrival
    } else {
      lappend register_arrivals $arrival
      if {$gates > 0} {
        incr gated_registers
      }
    }
  }
  set early [tcl::mathfunc::min {*}$arrivals]
  set derated [tcl::mathfunc::min {*}$early_arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {![llength $register_arrivals]} {
    error "clock report: $clock reaches no register clock pin"
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

  if {$clock eq "clk" && [dict size $srams] != 2 * $sram_count} {
    error "clock report: clk reaches [dict size $srams] of [expr {2 * $sram_count}] SRAM clock pins"
  }
  puts $report [format "%-9s %6d %5d %5d %6d %7d %7.3f %7.3f %7.3f %7.3f %7.3f" $clock [llength $sinks] [dict size $srams] $tree_cells $deepest $widest \
    $early $mean $late [expr {$late - $early}] [expr {$late - $derated}]]
  puts [format "clock report %s %s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" $corner $clock [llength $sinks] $early $late [expr {$late - $early}]]

  # SRAM clock pins against the mean of all sinks and of the registers
  set sram_offset 0.0
  set sram_rows {}
  dict for {name arrival} $srams {
    set offset [expr {$arrival - $register_mean}]
    set sram_offset [expr {max($sram_offset, abs($offset))}]
    puts $report [format "  %-56s %7.3f %+7.3f %+7.3f" $name $arrival [expr {$arrival - $mean}] $offset]
    set bound [format %.3f [dict get $bounds $corner sram_offset]]
    lappend sram_rows [format "sram_offset_ns:%s\t%+.3f\t%s\t%s" $name $offset $bound [expr {abs([format %.3f $offset]) <= $bound ? "PASS" : "FAIL"}]]
  }
  if {$clock ne "clk"} {
    continue
  }

  # Targets of clk
  clock_target insertion $late
  clock_target skew [expr {$late - $early}]
  clock_target sram_offset $sram_offset
  clock_target sink_slew $sink_slew
  lappend rows {*}$sram_rows
  set latest_pin [get_full_name [lindex $sinks [lsearch -exact -real $arrivals $late]]]
  set earliest_pin [get_full_name [lindex $sinks [lsearch -exact -real $arrivals $early]]]
  clock_tree_line "latest sink $latest_pin, earliest $earliest_pin, largest slew at $slew_pin"

  # Tree figures of clk
  set kinds [dict get $network kinds]
  clock_tree_line [format "%d levels, %d buffers, %d inverters" $deepest [dict get $kinds buffer] [dict get $kinds inverter]]
  clock_tree_line [format "clock gates %d unit for %d units, %d SRAM port, %d register" \
    [dict get $kinds unit_gate] [dict get $network units] [dict get $kinds sram_gate] [dict get $kinds register_gate]]
  foreach {figure value} [list levels $deepest buffers [dict get $kinds buffer] inverters [dict get $kinds inverter] \
    unit_gates [dict get $kinds unit_gate] gated_units [dict get $network units] sram_port_gates [dict get $kinds sram_gate] \
    register_gates [dict get $kinds register_gate]] {
    lappend rows "$figure\t$value\t-\t-"
  }

  # Wire length of every net from the port to the sinks. A placed layout has no wires, so its nets get their half perimeter instead.
  set routed 0
  set wire_length 0
  set half_perimeter 0
  foreach net [dict get $network nets] {
    set db_net [sta::sta_to_db_net $net]
    set wire [$db_net getWire]
    if {$wire ne "NULL"} {
      incr routed
      incr wire_length [$wire getLength]
    }
    set box [$db_net getTermBBox]
    incr half_perimeter [expr {[$box dx] + [$box dy]}]
  }
  set net_count [llength [dict get $network nets]]
  if {$routed == $net_count} {
    clock_tree_line [format "wire length %.0f um routed over %d nets" [expr {double($wire_length) / $dbu}] $net_count]
    lappend rows [format "wire_length_um\t%.0f\t-\t-" [expr {double($wire_length) / $dbu}]]
  } elseif {$routed == 0} {
    clock_tree_line [format "wire length not routed, %.0f um estimated as half perimeters of %d nets" [expr {double($half_perimeter) / $dbu}] $net_count]
    lappend rows [format "wire_length_estimate_um\t%.0f\t-\t-" [expr {double($half_perimeter) / $dbu}]]
  } else {
    error "clock report: only $routed of $net_count clk nets are routed"
  }

  # Register clock pins behind a unit or register clock gate
  set registers [llength $register_arrivals]
  set gated_share [expr {100.0 * $gated_registers / $registers}]
  clock_tree_line [format "%d of %d register clock pins (%.1f%%) behind a clock gate" $gated_registers $registers $gated_share]
  lappend rows "registers\t$registers\t-\t-" "gated_registers\t$gated_registers\t-\t-" [format "gated_register_percent\t%.1f\t-\t-" $gated_share]

  # Load of the port net, for the integration notes
  set port_net [lindex [dict get $network nets] 0]
  set scene [sta::cmd_scene]
  set load {}
  foreach part {capacitance pin_capacitance wire_capacitance} {
    set value [$port_net $part $scene max]
    if {![string is double -strict $value] || $value < 0.0} {
      error "clock report: no $part on [get_full_name $port_net] ($value)"
    }
    lappend load [expr {$value * 1e12}]
  }
  if {[lindex $load 0] <= 0.0} {
    error "clock report: no load on [get_full_name $port_net]"
  }
  clock_tree_line [format "port net load %.4f pF (pins %.4f, wire %.4f)" {*}$load]
  foreach figure {port_load_pf port_pin_load_pf port_wire_load_pf} value $load {
    lappend rows [format "%s\t%.4f\t-\t-" $figure $value]
  }
}

foreach line $lines {
  puts $report $line
}
set table [open $::env(STAGE_OUT)/clock_$corner.tsv w]
puts $table [join $rows \n]
close $table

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
