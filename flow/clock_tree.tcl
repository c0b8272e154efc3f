source flow/open.tcl
source flow/report.tcl
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK GATES AT THEIR SINKS
# Register bank and SRAM port gates go to the centroid of the clock pins that they drive, so that each subtree is short.
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $pins])}] [expr {round($sum_y / [llength $pins])}]]
}

# A point inside a macro or the keep-out moves to the nearest edge outside it, 12 um clear.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [$blockage getBBox]
  }
}
proc place_centred {inst x y} {
  set clearance [expr {12 * $::dbu}]
  foreach box $::obstacles {
    set x1 [expr {[$box xMin] - $clearance}]
    set y1 [expr {[$box yMin] - $clearance}]
    set x2 [expr {[$box xMax] + $clearance}]
    set y2 [expr {[$box yMax] + $clearance}]
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set unit_gates {}
set other_gates {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^u_[a-z]+_gate\.} [$inst getName]]} {
    lappend unit_gates $inst
  } else {
    lappend other_gates $inst
  }
}
foreach gate $other_gates {
  place_centred $gate {*}[pin_centroid [load_pins [[$gate findITerm GCLK] getNet]]]
}

# UNIT GATE COPIES
# A unit gate drives a whole unit, so one cell would sit over a deep tree of its own. Each unit gate is copied once for
# every cluster of about 30 of its loads, and each copy goes to its cluster's centroid with the same enable and test
# enable. Clusters come from a few rounds of k-means on the load positions, seeded in order of x.
set cluster_loads 30
proc clusters {points count} {
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 0 1]
  }
  for {set round 0} {$round < 30} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set nearest 0
      set shortest Inf
      set k 0
      foreach centre $centres {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$distance < $shortest} {
          set shortest $distance
          set nearest $k
        }
        incr k
      }
      lset groups $nearest [concat [lindex $groups $nearest] [list $point]]
    }
    set centres {}
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set size [expr {max(1, [llength $group])}]
      lappend centres [list [expr {round($sum_x / $size)}] [expr {round($sum_y / $size)}]]
    }
  }
  return [list $centres $groups]
}

# The gate keeps the first group that has loads, and a copy named after its group's index takes each other one. Every
# copy has the gate's enable and test enable, and sits at its group's centre.
proc copy_gate {gate centres groups} {
  set net [[$gate findITerm GCLK] getNet]
  set made 0
  set kept 0
  set k 0
  foreach centre $centres group $groups {
    if {[llength $group]} {
      set copy $gate
      if {$kept} {
        set copy [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_copy$k"]
        foreach pin {CLK GATE SCE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $::block "[$net getName]_copy$k"]
        [$copy findITerm GCLK] connect $copy_net
        foreach point $group {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr made
      }
      set kept 1
      place_centred $copy {*}$centre
    }
    incr k
  }
  return $made
}

proc load_points {gate} {
  set points {}
  foreach iterm [load_pins [[$gate findITerm GCLK] getNet]] {
    lappend points [list {*}[pin_centroid [list $iterm]] $iterm]
  }
  return $points
}

set copies 0
foreach gate $unit_gates {
  set points [load_points $gate]
  set count [expr {max(1, round([llength $points] / double($cluster_loads)))}]
  lassign [clusters $points $count] centres groups
  incr copies [copy_gate $gate $centres $groups]
}

# REGISTER GATE COPIES
# A register gate whose flops lie more than 150 um apart, often on two sides of a macro, is copied once for each
# compact group of them, so that no gate net has to reach around a macro.
proc span_of {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($::dbu)}]
}
set gate_span 150
set bank_copies 0
foreach gate $other_gates {
  if {[string match {*u_p[01]_gate*} [$gate getName]]} {
    continue
  }
  set points [load_points $gate]
  if {[llength $points] < 2 || [span_of $points] <= $gate_span} {
    continue
  }
  set count 2
  while 1 {
    lassign [clusters $points $count] centres groups
    set widest 0
    foreach group $groups {
      if {[llength $group] > 1} {
        set widest [expr {max($widest, [span_of $group])}]
      }
    }
    if {$widest <= $gate_span || $count >= [llength $points]} {
      break
    }
    incr count
  }
  incr bank_copies [copy_gate $gate $centres $groups]
}

global_connect
puts "clock gates: [llength $other_gates] register and SRAM gates at their sinks with $bank_copies copies, [llength $unit_gates] unit gates with $copies copies"
detailed_placement

# CLOCK TREES
# clk and ring_clk share no sink, so each gets its own tree. The skew bound is half the 200 ps allowed between SRAM clock pins and registers, since routing widens it.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 0.1 -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set_propagated_clock [all_clocks]

# The timing repairs that follow may not size or move the tree's buffers and gates, which would undo its balance. They
# are found from the clk pin through buffers and gates, so that buffers on data paths stay free.
set held 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
      set output [$inst findITerm GCLK]
    } elseif {[string match sky130_fd_sc_hd__clkbuf_* $master]} {
      set output [$inst findITerm X]
    } else {
      continue
    }
    set_dont_touch [get_cells [$inst getName]]
    incr held
    if {[$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
}
puts "clock tree: $held cells held"

# TRUNK RULE
# Every clock net above the leaf level is routed at double width and spacing, on met3 and met4 (global routing).
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && ([$master getType] eq "BLOCK" || [string match *df* [$master getName]])} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk: $trunk_nets nets above the leaf level"

# Port budgets count from the clock's mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_stage tree
report_macro_clocks cts_clocks

# TIMING REPAIR
# Both corners are loaded, so one repair covers setup at the slow corner and hold at the fast one.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_macro_clocks cts_clocks
write_db $::env(STAGE_OUT)/cts.odb
write_def $::env(STAGE_OUT)/cts.def
