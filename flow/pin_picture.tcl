# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# PINS AND BUFFERS
# Every signal port goes to the edge that its box touches, with the cells that its net drives (input) or is driven by
# (output). The pin map gives each port exactly one such buffer, so any other count is printed.
set edges [dict create west {} east {} north {} south {}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box dx] == 0 && [$box dy] == 0} {
    error "pin picture: port $name is not placed"
  }
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    error "pin picture: port $name is off the die edge"
  }
  set direction [$bterm getIoType]
  set cells {}
  foreach iterm [$net getITerms] {
    if {$direction eq "INOUT" || ($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
      lappend cells [[$iterm getInst] getName]
    }
  }
  if {[llength $cells] != 1} {
    puts "pin picture: $name ($direction) has [llength $cells] pin buffers: $cells"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend edges $edge [list $name $direction $net $cells $x $y]
}
if {[llength [dict get $edges south]]} {
  puts "pin picture: [llength [dict get $edges south]] south pins are not drawn"
}

# PICTURES
# A picture spans the pins of one edge with a margin beyond the first and last pin and reaches depth um into the die.
# Its long side is length pixels, and the names and legend stand in a strip of outside_pixels beyond the edge.
set margin 30.0
set depth 60.0
set length 1800.0
set outside_pixels 200
file mkdir $::env(PICTURE_DIR)

# Highlight group 1 draws in yellow, group 3 in magenta and group 4 in red.
set style [dict create INPUT {1 #ffff40 input} OUTPUT {3 #ff40ff output} INOUT {4 #ff4040 inout}]

gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/Labels" visible true

  # Fill and tap cells hide the rows and the logic cells, so only the rows are drawn in their place.
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Rows/*" visible true

  foreach edge {west east north} {
    set pins [dict get $edges $edge]
    if {![llength $pins]} {
      error "pin picture: no pins on the $edge edge"
    }
    set along [expr {$edge eq "north" ? 4 : 5}]
    set pins [lsort -real -index $along $pins]
    set first [expr {[lindex $pins 0 $along] - $margin}]
    set last [expr {[lindex $pins end $along] + $margin}]
    set resolution [expr {($last - $first) / $length}]
    set outside [expr {$outside_pixels * $resolution}]
    switch $edge {
      west {set area [list [expr {-$outside}] $first $depth $last]}
      east {set area [list [expr {$die_width - $depth}] $first [expr {$die_width + $outside}] $last]}
      north {set area [list $first [expr {$die_height - $depth}] $last [expr {$die_height + $outside}]]}
    }

    # Pin nets
    # Only the focused nets are drawn, so the routing of other nets does not cover the buffers.
    gui::clear_highlights -1
    gui::clear_focus_nets
    gui::clear_labels
    set counts [dict create INPUT 0 OUTPUT 0 INOUT 0]
    set unbuffered {}
    foreach pin $pins {
      lassign $pin name direction net cells
      lassign [dict get $style $direction] group
      dict incr counts $direction
      if {[llength $cells] != 1} {
        lappend unbuffered $name
      }
      gui::focus_net $net
      gui::highlight_net [$net getName] $group
      foreach cell $cells {
        gui::highlight_inst $cell $group
      }
    }

    # Pin names
    # Names start 36 pixels out, clear of the pin markers, which keep their size in pixels at any scale. North names
    # stand in three staggered rows, because the pin pitch there is shorter than a name.
    set offset [expr {36 * $resolution}]
    set index 0
    foreach pin $pins {
      lassign $pin name direction net cells x y
      lassign [dict get $style $direction] group colour
      switch $edge {
        west {gui::add_label [expr {-$offset}] $y $name "right center" $colour 9}
        east {gui::add_label [expr {$die_width + $offset}] $y $name "left center" $colour 9}
        north {gui::add_label $x [expr {$die_height + $offset + ($index % 3) * 18 * $resolution}] $name "bottom center" $colour 9}
      }
      incr index
    }

    # Legend
    set entries [list [list #ffffff "$edge edge of [file tail $::env(PICTURE_DEF)]"]]
    foreach direction {INPUT OUTPUT INOUT} {
      if {[dict get $counts $direction]} {
        lassign [dict get $style $direction] group colour kind
        lappend entries [list $colour "[dict get $counts $direction] $kind pins, their nets and buffers"]
      }
    }
    if {[llength $unbuffered]} {
      lappend entries [list #ff4040 "not exactly one buffer: [join $unbuffered {, }]"]
    }

    # The legend stands in the outer corner beyond the last pin and may reach over the margin of the die.
    switch $edge {
      west {lassign [list [expr {2.0 - $outside}] [expr {$last - 2.0}] "top left"] x y anchor}
      east {lassign [list [expr {$die_width + $outside - 2.0}] [expr {$last - 2.0}] "top right"] x y anchor}
      north {lassign [list [expr {$last - 2.0}] [expr {$die_height + $outside - 2.0}] "top right"] x y anchor}
    }
    foreach entry $entries {
      lassign $entry colour text
      gui::add_label $x $y $text $anchor $colour 10
      set y [expr {$y - 16 * $resolution}]
    }

    set png [file join $::env(PICTURE_DIR) pins_$edge.png]
    file delete $png
    save_image -area $area -resolution $resolution $png
    if {![file exists $png] || [file size $png] == 0} {
      error "pin picture: no image written to $png"
    }
    puts "pin picture: $png, [llength $pins] pins ($counts), [format %.3f $resolution] um per pixel"
  }
} false
