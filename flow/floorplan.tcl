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
set_io_pin_constraint -pin_names [lmap port [get_ports {sample_* descriptor_*}] { get_name $port }] -region left:*
set east_low [expr {[lindex $keepout_box 3] + 100}]
set east_high [expr {[lindex $die_area 3] - 20}]
set_io_pin_constraint -pin_names [lmap port [get_ports {byte_* status_*}] { get_name $port }] -region right:$east_low-$east_high
set_io_pin_constraint -pin_names [lmap port [get_ports {clk rst_n ring_* scan_* test_mode}] { get_name $port }] -region top:*
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 4 -min_distance_in_tracks

# REPORTS
report_design_area
source flow/report.tcl
report_stage floorplan

write_db $::env(STAGE_OUT)/floorplan.odb
write_def $::env(STAGE_OUT)/floorplan.def
