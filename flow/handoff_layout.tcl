if {![file isfile $::env(STAGE_IN)]} {
  error "handoff: no routed database $::env(STAGE_IN)"
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top $::env(TOP)

# KEEP-OUT
set die [$block getDieArea]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
if {[llength $keepouts] != 1} {
  error "handoff: expected one hard placement blockage for the keep-out, found [llength $keepouts]"
}
set keepout [lindex $keepouts 0]
if {[$keepout xMax] != [$die xMax] || [$keepout yMin] != [$die yMin]} {
  error "handoff: the keep-out does not sit at the south-east corner of the die"
}
lassign [lmap value [list [$die xMax] [$die yMax] [$keepout xMin] [$keepout yMax]] { expr {double($value) / $dbu} }] \
  die_x die_y keepout_x keepout_y

# ABSTRACT
# Every layer that the block uses is closed over the whole outline, then the obstruction is cut back to an L so that the top can place and wire the fuse bank in the keep-out.
set full_lef $::env(STAGE_OUT)/work/$top.occupied.lef
write_abstract_lef -bloat_occupied_layers $full_lef
set channel [open $full_lef]
set lines [split [read $channel] "\n"]
close $channel

set in_obs 0
set obs_layers 0
set cut 0
set output {}
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [lindex $words 0] eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    incr obs_layers
  }
  if {$in_obs && [lindex $words 0] eq "RECT" && [llength $words] == 6} {
    lassign [lrange $words 1 4] x1 y1 x2 y2
    if {$x1 == 0 && $y1 == 0 && abs($x2 - $die_x) < 1e-3 && abs($y2 - $die_y) < 1e-3} {
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      lappend output "${indent}RECT  0 $keepout_y $die_x $die_y ;"
      lappend output "${indent}RECT  0 0 $keepout_x $keepout_y ;"
      incr cut
      continue
    }
  }
  lappend output $line
}
if {$obs_layers == 0 || $cut != $obs_layers} {
  error "handoff: $cut of $obs_layers obstruction layers cover the whole outline, so the keep-out could not be opened"
}
set channel [open $::env(STAGE_OUT)/$top.lef w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "handoff: abstract $die_x x $die_y um, obstructions on $obs_layers layers, keep-out from ($keepout_x, 0) open"

# PINS BY EDGE
set edges [dict create north 0 south 0 east 0 west 0]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    dict incr edges west
  } elseif {[$box xMax] == [$die xMax]} {
    dict incr edges east
  } elseif {[$box yMax] == [$die yMax]} {
    dict incr edges north
  } elseif {[$box yMin] == [$die yMin]} {
    dict incr edges south
  } else {
    error "handoff: pin [$bterm getName] is not on the die edge"
  }
  if {[$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax]} {
    error "handoff: pin [$bterm getName] lies in the keep-out"
  }
}
puts "handoff: signal pins by edge, [join [lmap {edge count} $edges { list $edge $count }] {, }]"

# NETLISTS
# Fill and tap cells carry no logic, so only the netlist with supplies keeps them, for LVS.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(STAGE_OUT)/$top.v
write_verilog -include_pwr_gnd $::env(STAGE_OUT)/$top.pg.v
