source flow/open.tcl

# BUILD PERIOD
# The layout is built at the 90 MHz grade's period, and the constraints alone would give 12.5 ns.
set period [get_property [get_clocks clk] period]
if {abs($period - 11.111) > 0.0005} {
  error "checks: clk is timed at $period ns in the flow, not at the 90 MHz grade's 11.111 ns"
}

# CONSTRAINTS
# The resets are bounded by set_max_delay alone, so neither they nor the synchronizer inputs that only they reach count.
set report $::env(STAGE_OUT)/checks.rpt
check_setup -verbose > $report
set channel [open $report]
set problems {}
set section ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    continue
  }
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {[string match {*input ports missing set_input_delay*} $section] && $item in {rst_n ring_rst_n}} {
    continue
  }
  if {[string match {*unconstrained endpoints*} $section]} {
    set pin [get_pins -quiet $item]
    if {$pin ne "" && [llength [find_timing_paths -from [get_ports {rst_n ring_rst_n}] -to $pin]]} {
      continue
    }
  }
  lappend problems "$section $item"
}
close $channel
if {[llength $problems]} {
  error "checks: [llength $problems] problems, first [join [lrange $problems 0 9] {; }]"
}

# MACROS AND SUPPLIES
check_placement -verbose
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MX}} {
    error "checks: [$inst getName] is placed [$inst getOrient]"
  }
}
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "checks: [llength $loose] supply pins unconnected, first [join [lrange $loose 0 9] {, }]"
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "checks: constraints, placement and supplies pass"
