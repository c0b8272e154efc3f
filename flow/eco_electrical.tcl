source flow/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ELECTRICAL REPAIR
# The flow repairs slew on estimated parasitics, and the extracted routes read a few long nets slower. The routed layout
# is timed here with the slow corner's parasitics from the same extraction as sign-off's, and the driver of each net whose
# load still sees too slow a slew is upsized by an edit that the ECO round applies.
read_spef -corner slow $::env(SLOW_SPEF)

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The next drive strength of the same function, or none where the library has no larger one.
proc larger_master {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib_cell [get_lib_cells */${stem}*] {
    set name [get_property $lib_cell name]
    if {[regexp "^[string map {. \\.} $stem](\[0-9\]+)\$" $name -> other] && $other > $size} {
      if {$best eq "" || $other < $best_size} {
        set best $name
        set best_size $other
      }
    }
  }
  return $best
}

set violators [slew_violators]
puts "eco: [llength $violators] pins over their slew limit"
set edits [open $::env(ECO_EDITS) w]
set upsized {}
foreach pin_name $violators {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set name [get_property $inst full_name]
    if {$name in $upsized} {
      continue
    }
    set master [get_property $inst ref_name]
    # Pin buffers keep the size that the pin map's rule gives them, so a miss there stays for the sign-off to report.
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      puts "eco: $name ($master) is held and keeps its size"
      continue
    }
    set larger [larger_master $master]
    if {$larger eq ""} {
      puts "eco: $name ($master) has no larger size"
      continue
    }
    puts $edits "replace_cell [list $name] $larger"
    lappend upsized $name
    puts "eco: $name $master -> $larger for $pin_name"
  }
}

# HOLD REPAIR
# Hold is repaired before routing with a margin on estimated wires, and the extracted routes leave a few endpoints closer.
# Each endpoint under the margin at the fast corner gets a delay cell in front of it, where its setup slack at the slow
# corner can pay for the cell.
read_spef -corner fast $::env(FAST_SPEF)
set hold_margin 0.13
set setup_reserve 1.0
set delay_cell sky130_fd_sc_hd__dlygate4sd1_1
set delayed 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set hold [get_property $path slack]
  if {[get_cells -quiet -of_objects $pin] eq ""} {
    puts [format "eco: hold %.3f ns at the port %s is left to sign-off" $hold [get_full_name $pin]]
    continue
  }
  set name [get_full_name $pin]
  set setup_paths [find_timing_paths -to $pin -path_delay max -corner slow]
  set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : "Inf"}]
  if {$setup < $setup_reserve} {
    puts [format "eco: hold %.3f ns at %s is left, with %.3f ns of setup" $hold $name $setup]
    continue
  }
  puts $edits "insert_buffer -buffer_cell $delay_cell -load_pins [list [list $name]] -buffer_name eco_hold_$delayed -net_name eco_hold_net_$delayed"
  puts [format "eco: delay cell before %s, hold %.3f ns, setup %.3f ns" $name $hold $setup]
  incr delayed
}
puts "eco: $delayed delay cells for hold"

# FLOP SIZES
# The repairs before routing left about 2,000 scan flops at the 2 and 4 sizes, and on the routed layout nearly all of
# them have slack to spare after their output. Each one whose output paths keep at least 1.5 ns of setup at the slow
# corner, into at most 0.04 pF, takes the 1 size of its function, which needs about 40% less power on every clock edge.
set power_reserve 1.5
set power_load 0.04
set downsized 0
foreach inst [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdf*tp_2 || ref_name =~ sky130_fd_sc_hd__sdf*tp_4"] {
  set name [get_full_name $inst]
  if {$name in $upsized || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
    continue
  }
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set paths [find_timing_paths -from $output -path_delay max -corner slow]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < $power_reserve} {
    continue
  }
  if {[[lindex [get_nets -of_objects $output] 0] capacitance [sta::cmd_corner] max] > $power_load * 1e-12} {
    continue
  }
  puts $edits "replace_cell [list $name] [regsub {_[24]$} [get_property $inst ref_name] _1]"
  incr downsized
}
puts "eco: $downsized flops take the 1 size"
close $edits
