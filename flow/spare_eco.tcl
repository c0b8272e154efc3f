source flow/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met1-met4

# SCAN ENABLE NETS
# The scan_en pin buffer and the buffers and inverters behind it, with the polarity of each net. A new load joins the
# nearest net of true polarity whose driver has a drive strength of 4 or more: the first ECO joined a net of a buf_1
# 380 um away from the FS0 port 0 cluster, whose transition then broke the 1.5 ns limit.
set scan_nets {}
set queue [list [list [$block findNet scan_en] 1]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net polarity
  set queue [lrange $queue 1 end]
  if {$polarity && ![$net isDoNotTouch]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {_([0-9]+)$} [[[$iterm getInst] getMaster] getName] -> drive] && $drive >= 4} {
        lappend scan_nets $net
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {__(clk)?buf_} $master]} {
      set next $polarity
    } elseif {[regexp {__(clk)?inv_} $master]} {
      set next [expr {!$polarity}]
    } else {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $next]
      }
    }
  }
}
puts "spare eco: [llength $scan_nets] scan_en nets of true polarity"

proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set scan_pins {}
foreach net $scan_nets {
  foreach iterm [$net getITerms] {
    lappend scan_pins [list {*}[centre $iterm] $net]
  }
}

proc nearest_scan_net {x y} {
  set best ""
  set near 1e15
  foreach pin $::scan_pins {
    lassign $pin pin_x pin_y net
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < $near} {
      set near $distance
      set best $net
    }
  }
  set ::scan_reach $near
  return $best
}

# The free spare of a master, one whose inputs are all still on its cluster's tie net, with the least distance to the
# given place, and with scan set, to the place and to the nearest scan_en net together.
proc take_spare {master x y {scan 0}} {
  set best ""
  set near 1e15
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master || [dict exists $::used [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$scan && $distance < $near} {
      nearest_scan_net $cell_x $cell_y
      set distance [expr {$distance + $::scan_reach}]
    }
    if {$distance < $near} {
      set near $distance
      set best $inst
    }
  }
  if {$best eq ""} {
    error "spare eco: no free $master"
  }
  dict set ::used [$best getName] 1
  return $best
}

# EDITS
# In front of each SRAM port, an or2 of the old csb net and scan_en drives csb, and a nor2 of the same two drives the
# port gate's enable, which is the held select because the old csb is the inverted select. The or2 is the spare with
# the least wire to the csb pin and to a scan_en net, and the nor2 the free one nearest to it.
set used [dict create]
set touched [dict create]
set held_again {}
proc free {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held_again $object
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
set edits 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  regsub {\.u_macro$} [$macro getName] {} wrapper
  foreach port {0 1} {
    set csb [$macro findITerm csb$port]
    set gate_inst [$block findInst $wrapper.u_p${port}_gate.u_cell]
    if {$gate_inst eq "NULL"} {
      error "spare eco: no port gate $wrapper.u_p${port}_gate.u_cell"
    }
    set gate [$gate_inst findITerm GATE]
    set select_n [$csb getNet]
    set select [$gate getNet]
    lassign [centre $csb] x y
    set hold [take_spare sky130_fd_sc_hd__or2_2 $x $y 1]
    lassign [$hold getLocation] spare_x spare_y
    set gate_hold [take_spare sky130_fd_sc_hd__nor2_2 $spare_x $spare_y]
    set scan_net [nearest_scan_net $spare_x $spare_y]
    foreach object [list $macro $gate_inst $hold $gate_hold $select_n $select $scan_net] {
      free $object
    }
    foreach spare [list $hold $gate_hold] {
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          free [$iterm getNet]
          dict set touched [[$iterm getNet] getName] [$iterm getNet]
          $iterm disconnect
        }
      }
    }
    set label [string map {. _ [ _ ] _ \\ {}} $wrapper]
    set held_n [odb::dbNet_create $block eco_${label}_p${port}_select_n]
    set held [odb::dbNet_create $block eco_${label}_p${port}_select]
    $csb disconnect
    $csb connect $held_n
    [$hold findITerm X] connect $held_n
    [$hold findITerm A] connect $select_n
    [$hold findITerm B] connect $scan_net
    $gate disconnect
    $gate connect $held
    [$gate_hold findITerm Y] connect $held
    [$gate_hold findITerm A] connect $select_n
    [$gate_hold findITerm B] connect $scan_net
    foreach net [list $select_n $select $held_n $held $scan_net] {
      dict set touched [$net getName] $net
    }
    set reach [expr {$::scan_reach / double($dbu)}]
    puts [format "spare eco: %s port %s: %s on csb%s, %s on %s/GATE, scan_en from %s, %.1f um away" [$macro getName] $port \
      [$hold getName] $port [$gate_hold getName] [$gate_inst getName] [$scan_net getName] $reach]
    incr edits
  }
}

# Held cells and nets (the tree, the pin buffers, the spares) were freed for their edit alone.
foreach object $held_again {
  $object setDoNotTouch 1
}

# REROUTE
# Only the nets whose pins changed lose their wires. The fill stays, and no cell moves.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spare eco: $edits ports, [dict size $used] spares, [dict size $touched] nets rerouted"
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT)/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# CHECKS
set antennas [check_antennas -report_file $::env(STAGE_OUT)/antenna.rpt]
puts "spare eco: $antennas antenna violations"
if {$antennas > 0} {
  error "spare eco: antenna violations, see $::env(STAGE_OUT)/antenna.rpt"
}
if {[file size $::env(STAGE_OUT)/route_drc.rpt] > 0} {
  error "spare eco: routing violations, see $::env(STAGE_OUT)/route_drc.rpt"
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed || [dict size $cells_before] != [llength [$block getInsts]]} {
  error "spare eco: $changed cells changed"
}
check_placement -verbose

write_db $::env(STAGE_OUT)/eco.odb
write_def $::env(STAGE_OUT)/eco.def
