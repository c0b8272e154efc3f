source flow/report.tcl

# Slack, the worst paths stage by stage, the electrical limits broken and the worst slack of each unit, for one state of the netlist.
proc report_state {name} {
  report_stage $name
  set report $::env(STAGE_OUT)/$name
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3 > $report.paths
  report_checks -path_delay min -group_path_count 1 -fields {fanout capacitance slew} -digits 3 >> $report.paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits
  set summary [format "%s: slew %d capacitance %d fanout %d over the limit, %d instances" $name \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] \
    [llength [get_cells *]]]
  set channel [open $report.rpt a]
  puts $channel $summary
  close $channel
  puts $summary

  # Units are named by the first two levels of instance names, and the output ports count as one.
  set worst [dict create]
  foreach end [find_timing_paths -path_delay max -path_group clk -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set levels [split [lindex [split $endpoint /] 0] .]
    set unit [lindex $levels 0]
    if {[llength $levels] == 1 && [llength [get_ports -quiet $endpoint]]} {
      set unit ports
    } elseif {[string match u_* [lindex $levels 1]]} {
      append unit . [lindex $levels 1]
    }
    set slack [get_property $end slack]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      dict set worst $unit [list $slack $endpoint]
    }
  }
  set channel [open $report.units w]
  foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack endpoint
    puts $channel [format "%-40s %8.3f  %s" $unit $slack $endpoint]
  }
  close $channel
}

# LIBRARIES
foreach lib $::env(IHP_LIBS) {
  read_liberty $lib
}

# DESIGN
foreach lef $::env(IHP_LEFS) {
  read_lef $lef
}
read_verilog $::env(STAGE_IN)
link_design $::env(TOP)
read_sdc $::env(SDC)
set_thread_count $::env(THREADS)

# PLACEMENT
# With ideal wires nothing is placed and no wire RC is set, so every net carries its pin capacitance alone.
set wires $::env(WIRES)
if {$wires eq "placed"} {
  source $::env(IHP_PLATFORM)/setRC.tcl

  # The outline keeps the block's 3:2 shape and 45% utilization, macros included.
  initialize_floorplan -utilization 45 -aspect_ratio [expr {2.0 / 3.0}] -core_space 20 -site CoreSite
  source $::env(IHP_PLATFORM)/make_tracks.tcl

  rtl_macro_placer -halo_width 40 -halo_height 40

  # Placement is not timing driven, because the placer's own repairs would stay in the netlist that is timed before repair.
  # The pins are placed along their edges after a first placement without them.
  global_placement -density 0.6 -skip_io
  set_io_pin_constraint -pin_names [lmap port [get_ports {sample_* descriptor_*}] { get_name $port }] -region left:*
  set_io_pin_constraint -pin_names [lmap port [get_ports {byte_* status_*}] { get_name $port }] -region right:*
  set_io_pin_constraint -pin_names [lmap port [get_ports {clk rst_n ring_* scan_* test_mode}] { get_name $port }] -region top:*
  place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 4 -min_distance_in_tracks
  global_placement -density 0.6
  estimate_parasitics -placement
}

# SYNTHESIZED NETLIST
report_state $wires

# ELECTRICAL REPAIR
repair_design
if {$wires eq "placed"} {
  estimate_parasitics -placement
}
report_state ${wires}_repaired

# TIMING REPAIR
repair_timing -setup
if {$wires eq "placed"} {
  estimate_parasitics -placement
}
report_state ${wires}_sized
