read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLUSTERS
# Each cluster is marked at the mean place of its cells, and a cluster with a spare in use by an ECO in another colour.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[a-z0-9]+_p[01])_[0-9]+_} [$inst getName] -> cluster] && ![regexp {^(spare_g[0-9]+_[0-9]+)_[0-9]+_} [$inst getName] -> cluster]} {
    continue
  }
  set in_use 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne "${cluster}_tie"} {
      set in_use 1
    }
  }
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $in_use]
}
if {![dict size $clusters]} {
  error "spare picture: no spare cell in $::env(PICTURE_DEF)"
}
set eco_nets {}
foreach net [$block getNets] {
  if {[regexp {^eco_(.*_p[01]_select(_n)?|ring_.*)$} [$net getName]]} {
    lappend eco_nets [$net getName]
  }
}
puts "spare picture: [dict size $clusters] clusters, [llength $eco_nets] ECO nets"

# PICTURE
file delete $::env(PICTURE_PNG)
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set margin 1100.0
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Misc/Labels" visible true

  foreach net $eco_nets {
    gui::highlight_net $net 2
  }

  set used_count 0
  foreach cluster [dict keys $clusters] {
    set sum_x 0.0
    set sum_y 0.0
    set used 0
    foreach cell [dict get $clusters $cluster] {
      lassign $cell x y in_use
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set used [expr {$used || $in_use}]
    }
    set count [llength [dict get $clusters $cluster]]
    set colour [expr {$used ? "#ff4040" : ([string match *_p? $cluster] ? "#ff9f1a" : "#40ff40")}]
    incr used_count $used
    gui::add_label [expr {$sum_x / $count}] [expr {$sum_y / $count}] "●" center $colour 14
  }

  # Macro names, shortened to the names of the floorplan
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set label [$inst getName]
    if {[regexp {g_memory\\?\[([0-9]+)\\?\]} $label -> index]} {
      set label FS$index
    } elseif {[regexp {u_([a-z0-9]+)(_memory)?\.u_macro$} $label -> unit]} {
      set label [string toupper $unit]
    }
    set box [$inst getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $label center #ffd700 16
  }

  # Legend
  set x [expr {$die_width + 60.0}]
  set y [expr {$die_height - 60.0}]
  set entries [list \
    [list "" #ffffff "spare clusters of [file tail $::env(PICTURE_DEF)]"] \
    [list "●" #ff9f1a "port cluster, unused"] \
    [list "●" #40ff40 "grid cluster, unused"] \
    [list "●" #ff4040 "cluster with spares in use ($used_count)"] \
    [list "—" #00c8c8 "ECO nets ([llength $eco_nets])"]]
  foreach entry $entries {
    lassign $entry glyph colour text
    gui::add_label $x $y $glyph center $colour 14
    gui::add_label [expr {$x + 40.0}] $y $text "left center" $colour 14
    set y [expr {$y - 90.0}]
  }

  set width 1800
  if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
  }
  save_image -area [list 0 0 [expr {$die_width + $margin}] $die_height] -width $width $::env(PICTURE_PNG)
} false

if {![file exists $::env(PICTURE_PNG)] || [file size $::env(PICTURE_PNG)] == 0} {
  error "spare picture: no image written to $::env(PICTURE_PNG)"
}
