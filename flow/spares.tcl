source flow/open.tcl
source flow/report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met1-met4

# MIX
# Every cluster holds the same cells (specification, "Spare cells"). The tie cell comes last, so that its
# padding is kept while the others settle.
set prefix sky130_fd_sc_hd__
set mix {sdfrtp_1 mux2_2 a21oi_2 o21ai_2 xor2_1 and2_2 buf_4 or2_2 or2_2 nand2_2 nand2_2 nor2_2 nor2_2 inv_2 inv_2 diode_2 diode_2 conb_1}
set db [ord::get_db]
foreach name [lsort -unique $mix] {
  if {[$db findMaster $prefix$name] eq "NULL"} {
    error "spares: no master $prefix$name"
  }
}
set pitch_um 300.0
set min_registers 20
set port_offset_um 8.0
set core [$block getCoreArea]

# PORT CLUSTERS
# One cluster outside each SRAM port's control pins, on the side of the macro that the pins face.
proc macro_label {name} {
  if {[regexp {g_memory\\?\[([0-9])\\?\]} $name -> index]} {
    return fs$index
  }
  foreach {pattern label} {u_eq_memory eq u_rsbuf rsbuf u_surv surv u_diff0 diff0 u_diff1 diff1} {
    if {[string match *$pattern.u_macro $name]} {
      return $label
    }
  }
  error "spares: no label for macro $name"
}

set clusters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach port {0 1} {
    set pin [[$inst findITerm csb$port] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x $pin_x
    set y $pin_y
    set offset [expr {round($port_offset_um * $dbu)}]
    if {[$pin xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] - $offset}]
    } elseif {[$pin xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] + $offset}]
    } elseif {[$pin yMax] >= [$box yMax]} {
      set y [expr {[$box yMax] + $offset}]
    } else {
      set y [expr {[$box yMin] - $offset}]
    }
    lappend clusters [list spare_[macro_label [$inst getName]]_p$port port $x $y [list $pin_x $pin_y]]
  }
}

# GRID CLUSTERS
# One cluster at the register centroid of each bin of the grid that holds enough registers to need one.
set pitch [expr {round($pitch_um * $dbu)}]
set registers [dict create]
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {($x - [$core xMin]) / $pitch}]
  set row [expr {($y - [$core yMin]) / $pitch}]
  dict lappend registers "$column $row" [list $x $y]
}
foreach bin [lsort -dictionary [dict keys $registers]] {
  set places [dict get $registers $bin]
  if {[llength $places] < $min_registers} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  lassign $bin column row
  set x [expr {$sum_x / [llength $places]}]
  set y [expr {$sum_y / [llength $places]}]
  lappend clusters [list spare_g${column}_$row grid $x $y {}]
}
puts "spares: [llength $clusters] clusters of [llength $mix] cells"

# PLACEMENT
# Every placed cell is locked, so that the cells of each cluster take the free sites nearest its anchor and the
# routed layout keeps its placement.
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set spares {}
foreach cluster $clusters {
  lassign $cluster name kind x y
  set index 0
  foreach cell $mix {
    set master [$db findMaster $prefix$cell]
    set inst [odb::dbInst_create $block $master ${name}_[incr index]_$cell]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
}
set_placement_padding -masters ${prefix}conb_1 -left 1 -right 1
detailed_placement -max_displacement 200
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $spares {
  $inst setPlacementStatus FIRM
}

# TIES
# Every input of a cluster, the flop's clock and reset included, goes to its tie cell's low output, so no input floats
# and the flop is held in reset.
set tie_nets {}
foreach cluster $clusters {
  set name [lindex $cluster 0]
  set tie [$block findInst ${name}_[llength $mix]_conb_1]
  set net [odb::dbNet_create $block ${name}_tie]
  [$tie findITerm LO] connect $net
  foreach inst $spares {
    if {![string match ${name}_* [$inst getName]] || $inst eq $tie} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
  lappend tie_nets $net
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT)/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# CHECKS
check_placement -verbose
set antennas [check_antennas -report_file $::env(STAGE_OUT)/antenna.rpt]
puts "spares: $antennas antenna violations"
if {$antennas > 0} {
  error "spares: antenna violations, see $::env(STAGE_OUT)/antenna.rpt"
}
if {[file size $::env(STAGE_OUT)/route_drc.rpt] > 0} {
  error "spares: routing violations, see $::env(STAGE_OUT)/route_drc.rpt"
}

# INVENTORY
# Each spare cell with its place, and the reach of the clusters: the farthest register from its nearest cluster, and
# each port cluster's nearest cell from its control pins.
set channel [open $::env(STAGE_OUT)/spares.tsv w]
puts $channel "cluster\tkind\tinstance\tmaster\tx_um\ty_um"
set centres {}
set area 0.0
foreach cluster $clusters {
  lassign $cluster name kind
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $spares {
    if {![string match ${name}_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name $kind [$inst getName] [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  lappend centres [list $name $kind [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
close $channel

set far 0.0
set far_register ""
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {[[$inst getMaster] getType] eq "BLOCK" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set near 1e12
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 2]) + abs($y - [lindex $centre 3])}]
    if {$distance < $near} {
      set near $distance
    }
  }
  if {$near > $far} {
    set far $near
    set far_register [$inst getName]
  }
}
set channel [open $::env(STAGE_OUT)/reach.rpt w]
puts $channel [format "spares: %d clusters, %d cells, %.1f um2" [llength $clusters] [llength $spares] $area]
puts $channel [format "farthest register from a cluster centre: %.1f um (%s)" [expr {$far / $dbu}] $far_register]
foreach cluster $clusters {
  lassign $cluster name kind x y pin
  if {$kind ne "port"} {
    continue
  }
  set near 1e12
  foreach inst $spares {
    if {![string match ${name}_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - [lindex $pin 0]) + abs($cell_y - [lindex $pin 1])}]
    if {$distance < $near} {
      set near $distance
    }
  }
  puts $channel [format "%-16s nearest cell %.1f um from the csb pin" $name [expr {$near / $dbu}]]
}
close $channel
puts [exec cat $::env(STAGE_OUT)/reach.rpt]

estimate_parasitics -placement
report_stage spares
write_db $::env(STAGE_OUT)/spares.odb
write_def $::env(STAGE_OUT)/spares.def
