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
