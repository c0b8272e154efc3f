# DESIGN
# The slow library only tells buffers, inverters and clock pins apart here, since nothing is timed.
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREE
# Buffers, inverters and clock gates are walked through from the port as in the clock report. Each tree cell is
# marked at the centre of its outline, and its level counts the tree cells from the port down to it.
set trunk_level 4
if {[info exists ::env(TRUNK_LEVEL)]} {
  set trunk_level $::env(TRUNK_LEVEL)
}
set bterm [$block findBTerm clk]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "clock picture: no net on port clk"
}
set queue [list [list [get_nets [[$bterm getNet] getName]] 0 port]]
set trunk {}
set marks {}
set counts [dict create buffer 0 inverter 0 unit_gate 0 sram_gate 0 register_gate 0]
while {[llength $queue]} {
  lassign [lindex $queue 0] net level driver
  set queue [lrange $queue 1 end]
  if {$driver in {port buffer inverter} && $level <= $trunk_level} {
    lappend trunk [get_full_name $net]
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer]} {
      set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
      set kind buffer
    } elseif {[get_property $lib_cell is_inverter]} {
      set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
      set kind inverter
    } elseif {[get_property $pin is_clock]} {
      set output [get_pins -quiet -of_objects $cell -filter "lib_pin_name==GCLK"]
      set name [get_full_name $cell]
      if {[string match *u_p0_gate* $name] || [string match *u_p1_gate* $name]} {
        set kind sram_gate
      } elseif {[regexp {^u_[a-z_]+_gate[./]} $name]} {
        set kind unit_gate
      } else {
        set kind register_gate
      }
    } else {
      continue
    }
    if {[llength $output] != 1} {
      continue
    }
    # The antenna repair hangs gates with an open output on long clock nets, which drive nothing.
    set next [get_nets -quiet -of_objects $output]
    if {$next eq "NULL" || ![llength $next]} {
      continue
    }
    set box [[sta::sta_to_db_inst $cell] getBBox]
    lappend marks [list $kind [expr {$level + 1}] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict incr counts $kind
    lappend queue [list $next [expr {$level + 1}] $kind]
  }
}
if {![llength $marks]} {
  error "clock picture: clk drives no buffer, inverter or clock gate"
}
puts "clock picture: [llength $marks] tree cells ($counts), [llength $trunk] trunk nets down to level $trunk_level"

# PICTURE
# Marks are labels of a fixed size in points, so they stay readable at any resolution. The legend stands in a margin east of the die.
file delete $::env(PICTURE_PNG)
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set margin 1100.0
set routed [expr {[[$block findNet [lindex $trunk 0]] getWire] ne "NULL"}]
set style [dict create \
  trunk_buffer {"◆" #ffffff 9} \
  leaf_buffer {"+" #8c8c8c 7} \
  unit_gate {"●" #ff8c00 16} \
  sram_gate {"■" #ff40ff 14} \
  register_gate {"▲" #40ff40 10}]

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Trunk nets show their routed wires, or flight lines from driver to loads on a placed layout. Highlight group 2 draws in cyan.
  foreach net $trunk {
    gui::highlight_net $net 2
  }

  foreach mark $marks {
    lassign $mark kind level x y
    if {$kind in {buffer inverter}} {
      set kind [expr {$level <= $trunk_level ? "trunk_buffer" : "leaf_buffer"}]
    }
    lassign [dict get $style $kind] glyph colour size
    gui::add_label $x $y $glyph center $colour $size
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

  set port [$bterm getBBox]
  gui::add_label [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}] [expr {[$port yMin] / double($dbu)}] "▼ clk" "top center" #ff4040 16

  # Legend
  set x [expr {$die_width + 60.0}]
  set y [expr {$die_height - 60.0}]
  set wires [expr {$routed ? "routed wires" : "flight lines, not routed"}]
  set entries [list \
    [list "" #ffffff "clk tree of [file tail $::env(PICTURE_DEF)]"] \
    [list "▼" #ff4040 "clk port"] \
    [list {*}[lrange [dict get $style trunk_buffer] 0 1] "buffer or inverter, levels 1 to $trunk_level"] \
    [list {*}[lrange [dict get $style leaf_buffer] 0 1] "buffer or inverter, deeper levels"] \
    [list {*}[lrange [dict get $style unit_gate] 0 1] "unit clock gate ([dict get $counts unit_gate])"] \
    [list {*}[lrange [dict get $style sram_gate] 0 1] "SRAM port clock gate ([dict get $counts sram_gate])"] \
    [list {*}[lrange [dict get $style register_gate] 0 1] "register clock gate ([dict get $counts register_gate])"] \
    [list "—" #00c8c8 "trunk nets, $wires"] \
    [list "" #c0c0c0 "hatched: macros and blockages"] \
    [list "" #c0c0c0 "[dict get $counts buffer] buffers, [dict get $counts inverter] inverters"]]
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
  error "clock picture: no image written to $::env(PICTURE_PNG)"
}
