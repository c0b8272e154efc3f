source flow/open.tcl
source $::env(STAGE_OUT)/geometry.tcl

# DIE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site unithd
source $::env(PLATFORM)/make_tracks.tcl

# MACROS
foreach place $macro_places {
  lassign $place role name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no instance $name for $role"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-6s %-40s %s at %.3f %.3f" $role $name $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# KEEP-OUT
lassign [lmap value $keepout_box { expr {round($value * $dbu)} }] keep_x1 keep_y1 keep_x2 keep_y2
odb::dbBlockage_create $block $keep_x1 $keep_y1 $keep_x2 $keep_y2
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $keep_x1 $keep_y1 $keep_x2 $keep_y2
  }
}
# Rows that reach into the keep-out end at its west edge, so no tap or cell is placed there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keep_y2 || [$box xMax] <= $keep_x1} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($keep_x1 - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# CHANNEL BLOCKAGES
# Channels under 100 um take no logic, so global routing has room at the mouths between macros.
foreach box $soft_blockages {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box { expr {round($value * $dbu)} }]]
  $blockage setSoft
}

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2

# PINS
# Every pin goes where the pin map puts it, and a port that the map leaves out stops the floorplan.
source $::env(STAGE_OUT)/pins.tcl
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: the pin map does not place [$bterm getName]"
  }
}

# PIN BUFFERS
# Each input pin drives exactly one buffer and each output pin is driven by one. The buffer stands in the row beside its
# pin, is fixed before placement, and is held with the pin's net, so no later repair resizes, moves or bypasses it.
proc pin_buffer_master {bterm net} {
  if {[$bterm getName] in {clk ring_clk}} {
    return sky130_fd_sc_hd__clkbuf_8
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    return sky130_fd_sc_hd__buf_4
  }
  set loads [llength [$net getITerms]]
  if {$loads >= 1 && $loads <= 2} {
    return sky130_fd_sc_hd__buf_2
  }
  return sky130_fd_sc_hd__buf_4
}

# Occupied spans of each row, from the taps and macros already placed.
set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [[$row getBBox] yMin] }]]
set site_width [[[lindex [lindex $rows 0] 0] getSite] getWidth]
set taken [dict create]
proc take {box} {
  foreach entry $::rows {
    lassign $entry row y
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend ::taken [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE"} {
    take [$inst getBBox]
  }
}

# The free site nearest the pin, by distance from the pin's centre to the cell's centre, over rows within 20 um.
proc place_beside {inst pin_x pin_y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set best {}
  foreach entry $::rows {
    lassign $entry row y
    set row_box [$row getBBox]
    set centre_y [expr {$y + $height / 2}]
    if {abs($centre_y - $pin_y) > 20 * $::dbu} {
      continue
    }
    set origin [lindex [$row getOrigin] 0]
    set wanted [expr {min(max($pin_x - $width / 2, [$row_box xMin]), [$row_box xMax] - $width)}]
    set first [expr {round(($wanted - $origin) / double($::site_width))}]
    for {set step 0} {$step <= 80} {incr step} {
      foreach site [list [expr {$first + $step}] [expr {$first - $step}]] {
        set x [expr {$origin + $site * $::site_width}]
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
          continue
        }
        set free 1
        if {[dict exists $::taken [$row getName]]} {
          foreach span [dict get $::taken [$row getName]] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
        }
        if {!$free} {
          continue
        }
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($centre_y - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $row $x $y]
        }
      }
    }
  }
  if {![llength $best]} {
    error "floorplan: no free site within 20 um of the pin for [$inst getName]"
  }
  lassign $best distance row x y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  take [$inst getBBox]
  return [expr {$distance / double($::dbu)}]
}

set farthest 0.0
set counts [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set master_name [pin_buffer_master $bterm $net]
  set stem [regsub -all {[^A-Za-z0-9]+} [string trimright $name "\]"] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "pin_$stem"]
  set core_net [odb::dbNet_create $block "pin_${stem}_core"]
  $core_net setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $core_net
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $core_net
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $core_net
  }
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest [expr {max($farthest, [place_beside $buffer $pin_x $pin_y])}]
  dict incr counts $master_name
}
puts [format "pin buffers: %s, farthest %.2f um from its pin" $counts $farthest]

# REPORTS
report_design_area
source flow/report.tcl
report_stage floorplan

write_db $::env(STAGE_OUT)/floorplan.odb
write_def $::env(STAGE_OUT)/floorplan.def
