source flow/open.tcl

# SCAN FLOPS
# Every flop takes its scan twin under the same name, with the enable on scan_en. Scan data stay open until the chains are stitched after placement.
# scan_en reaches the flops and gates from the output of its pin buffer.
set scan_enable [[[$block findInst pin_scan_en] findITerm X] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
  if {$scan_master eq "NULL"} {
    error "scan swap: sky130_fd_sc_hd__$base has no scan twin"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of the register banks' gates low. They take scan_en, as the unit gates do, so that shift
# clocks every flop. The SRAM port gates keep theirs low, since an SRAM port is clocked only when selected in every mode.
set retied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_4" || [string match {*u_p[01]_gate*} [$inst getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr retied
}
puts "scan swap: $retied clock gates take scan_en as their test enable"
global_connect

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^sky130_fd_sc_hd__df}]]
puts "scan swap: $swapped flops swapped, $left plain flops left"
if {$left} {
  error "scan swap: $left plain flops left"
}

write_db $::env(STAGE_OUT)/scan.odb
write_def $::env(STAGE_OUT)/scan.def
