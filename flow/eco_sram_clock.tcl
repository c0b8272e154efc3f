# SRAM CLOCK PINS
# A rule of the electrical ECO round for a layout whose detailed routing leaves an SRAM clock pin early against the mean
# of the clk registers. The release layout does not need it and no target runs it. At commit f02a862 (release 2.2) the
# same lines run in flow/eco_electrical.tcl after its slew repair; sourced there, this copy uses that script's timing
# session and its open edit file ($edits). Each SRAM clock pin more than 0.15 ns early at the slow corner gets a clock
# buffer in front of it, which delays that pin alone by about 0.15 ns.
set sram_early 0.15
set sram_buffer sky130_fd_sc_hd__clkbuf_2
set register_sum 0.0
set registers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_fd_sc_hd__*df*"] -filter "name == CLK"] {
  set clocks [get_property $pin clocks]
  if {$clocks eq "" || "clk" ni [get_property $clocks name]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set register_sum [expr {$register_sum + $arrival}]
    incr registers
  }
}
if {!$registers} {
  error "eco: no clk register clock pin has an arrival"
}
set register_mean [expr {$register_sum / $registers}]
set delayed_srams 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"] {
  set offset [expr {[get_property $pin arrival_max_rise] - $register_mean}]
  if {$offset < -$sram_early} {
    puts $edits "insert_buffer -buffer_cell $sram_buffer -load_pins [list [list [get_full_name $pin]]] -buffer_name eco_sram_clock_$delayed_srams -net_name eco_sram_clock_net_$delayed_srams"
    puts [format "eco: clock buffer before %s, %+.3f ns from the register mean of %.3f ns" [get_full_name $pin] $offset $register_mean]
    incr delayed_srams
  }
}
puts "eco: $delayed_srams SRAM clock pins delayed, register mean [format %.3f $register_mean] ns over $registers pins"
