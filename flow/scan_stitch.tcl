source flow/open.tcl

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin reaches back through buffers, inverters and clock gates.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {A CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

set domains [dict create clk {} ring_clk {}]
set first_stages {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL" || ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
  # Synchronizer wrappers name their first flop stage1; synthesis may add a suffix after a dollar sign.
  if {[regexp {(^|\.)stage1(\$.*)?$} [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}

# CHAIN ORDER
# Core flops fill chains 0 to 6, each a vertical strip of equal count walked up and down in turn; chain 7 takes the ring flops.
proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc snake {insts strips} {
  set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
  set per [expr {int(ceil([llength $sorted] / double($strips)))}]
  set chains {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $sorted [expr {$strip * $per}] [expr {($strip + 1) * $per - 1}]]
    set part [lsort -integer -index 2 $part]
    set cells [lmap item $part { lindex $item 0 }]
    if {$strip % 2} {
      set cells [lreverse $cells]
    }
    lappend chains $cells
  }
  return $chains
}

set chains [snake [dict get $domains clk] 7]
lappend chains {*}[snake [dict get $domains ring_clk] 1]

# A chain never ends on the first stage of a synchronizer, whose output would reach scan_out unsynchronized.
set ordered {}
foreach chain $chains {
  set index [expr {[llength $chain] - 1}]
  while {$index > 0 && [[lindex $chain $index] getName] in $first_stages} {
    incr index -1
  }
  if {$index < [llength $chain] - 1} {
    set last [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $last
  }
  lappend ordered $chain
}

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]_q"]
    $iterm connect $net
  }
  return $net
}

set description [open $::env(STAGE_OUT)/chains.tsv w]
puts $description "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < 8} {incr chain} {
  set cells [lindex $ordered $chain]
  set clock [expr {$chain == 7 ? "ring_clk" : "clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  # The chain starts at the output of the scan input's pin buffer.
  set pin_net [$scan_in getNet]
  set net "NULL"
  foreach iterm [$pin_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set net [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$net eq "NULL" || [llength [$pin_net getITerms]] != 1} {
    error "scan stitch: scan_in\[$chain\] does not drive exactly one pin buffer"
  }
  set position 0
  foreach inst $cells {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
    puts $description "$chain\t$position\t[$inst getName]\t$clock"
    incr position
  }

  # The RTL ties scan_out low. The pin buffer leaves the tie and takes the last flop of the chain. It is held against
  # every later change, so its hold is lifted for this one connection.
  set buffer [[[$scan_out getNet] getFirstOutput] getInst]
  if {![string match pin_scan_out_* [$buffer getName]]} {
    error "scan stitch: scan_out\[$chain\] is driven by [$buffer getName], not its pin buffer"
  }
  set load [$buffer findITerm A]
  set tied [$load getNet]
  $buffer setDoNotTouch 0
  $load disconnect
  $load connect $net
  $buffer setDoNotTouch 1
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  puts "scan stitch: chain $chain on $clock, [llength $cells] flops, ends on [[lindex $cells end] getName]"
}
close $description

# CHECKS
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL" && [$scd getNet] eq "NULL"} {
    error "scan stitch: [$inst getName] has no scan input"
  }
}

write_db $::env(STAGE_OUT)/stitch.odb
write_def $::env(STAGE_OUT)/stitch.def
