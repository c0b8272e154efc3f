# Slack by path group, and the worst paths with their logic depth, for the RTL owners.
proc group_slack {group delay} {
  set ends [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "-"
  }
  format %.3f [get_property [lindex $ends 0] slack]
}

proc report_stage {name} {
  set channel [open $::env(STAGE_OUT)/$name.rpt w]
  set summary "$name: setup wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]], hold wns [format %.3f [sta::worst_slack -min]]"
  puts $channel $summary
  foreach group {clk ring_clk asynchronous} {
    set label [expr {$group eq "asynchronous" ? "**async_default**" : $group}]
    puts $channel [format "group %-10s setup %8s hold %8s" $group [group_slack $label max] [group_slack $label min]]
  }
  puts $channel [format "%-8s %-6s %-60s %s" slack levels startpoint endpoint]
  foreach end [find_timing_paths -path_delay max -path_group clk -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set levels 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property [get_property $pin instance] is_sequential]} {
        incr levels
      }
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $channel [format "%-8.3f %-6d %-60s %s" [get_property $end slack] $levels $start $finish]
  }
  close $channel
  puts $summary
}

# Clock arrival at each SRAM clock pin against the mean of the registers of its clock, which must lie within 200 ps.
proc report_macro_clocks {name} {
  set channel [open $::env(STAGE_OUT)/$name.rpt w]
  set worst 0.0
  foreach clock {clk ring_clk} {
    set register_pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock==1"] {
      lappend register_pins [get_property $pin arrival_max_rise]
    }
    if {![llength $register_pins]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$register_pins] / [llength $register_pins]}]
    puts $channel [format "%s: %d register clock pins, arrival mean %.3f min %.3f max %.3f" $clock [llength $register_pins] \
      $mean [tcl::mathfunc::min {*}$register_pins] [tcl::mathfunc::max {*}$register_pins]]
    foreach pin [get_pins {*u_macro/clk0 *u_macro/clk1}] {
      if {[get_name [get_property $pin clocks]] ne $clock} {
        continue
      }
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      set worst [expr {max($worst, abs($offset))}]
      puts $channel [format "  %-60s %+.3f" [get_full_name $pin] $offset]
    }
  }
  puts $channel [format "worst SRAM clock offset %.3f ns" $worst]
  close $channel
  puts [format "%s: worst SRAM clock offset %.3f ns" $name $worst]
}
