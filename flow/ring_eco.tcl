# REGISTER RING MEND
# Release 2.3's metal-only change on release 2.1's ECO database (specification, "Register ring mend"): the body count
# loads on every start bit at the last stage, has no reset, and clears where stages 39 to 1 all hold 0, built from spare
# cells alone. No cell is added, moved, resized or removed, and the fill stays.
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met1-met4

# RING REGISTERS
# The 40 pass-through stages by number, the six body count registers and the open port register.
set stages [dict create]
set counts {}
set port_open ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_register_ring\.shift\\?\[([0-9]+)\\?\]} $name -> stage]} {
    dict set stages $stage $inst
  } elseif {[regexp {^u_register_ring\.body_count\\?\[[0-9]+\\?\]} $name]} {
    lappend counts $inst
  } elseif {[regexp {^u_register_ring\.port_open\$} $name]} {
    set port_open $inst
  }
}
if {[dict size $stages] != 40 || [llength $counts] != 6 || $port_open eq ""} {
  error "ring eco: found [dict size $stages] stages, [llength $counts] count registers and port_open '$port_open'"
}
set last_stage [[[dict get $stages 39] findITerm Q] getNet]
set open_net [[$port_open findITerm Q] getNet]

proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  regexp {__(s?df|dl)} [[$inst getMaster] getName]
}

# The net behind a chain of buffers
proc source_net {net} {
  while 1 {
    set from [driver $net]
    if {$from eq "" || ![regexp {__(clk)?buf_} [[[$from getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$from getInst] findITerm A] getNet]
  }
}

# BODY COUNT CONE
# The gates between the count registers and their D pins, found backwards from the D pins up to registers.
set cone [dict create]
set queue {}
foreach count $counts {
  lappend queue [[$count findITerm D] getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set from [driver $net]
  if {$from eq "" || [is_register [$from getInst]] || [dict exists $cone [[$from getInst] getName]]} {
    continue
  }
  set inst [$from getInst]
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

# The frame start enters the cone as the gate of the last stage, settled and port_open. Its loads in the cone take the
# gate's last stage input instead, which leaves the boundary of the patched sources: a start bit at the last stage with
# the count at 0.
set start_gates {}
foreach inst [dict values $cone] {
  set has_open 0
  set stage_input ""
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    if {[$input getNet] eq $open_net} {
      set has_open 1
    } elseif {[source_net [$input getNet]] eq $last_stage} {
      set stage_input [$input getNet]
    }
  }
  if {$has_open && $stage_input ne ""} {
    lappend start_gates [list $inst $stage_input]
  }
}
if {[llength $start_gates] != 1} {
  error "ring eco: [llength $start_gates] gates of the frame start, where one was expected"
}
lassign [lindex $start_gates 0] start_gate stage_net
set start_pins {}
foreach iterm [$start_gate getITerms] {
  if {[$iterm isOutputSignal]} {
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [dict exists $cone [[$load getInst] getName]]} {
        lappend start_pins $load
      }
    }
  }
}
if {[llength $start_pins] != 1} {
  error "ring eco: [llength $start_pins] count cone pins on the frame start, where one was expected"
}
puts "ring eco: [dict size $cone] cone gates; [[[lindex $start_pins 0] getInst] getName]/[[[lindex $start_pins 0] getMTerm] getName] moves from [$start_gate getName] to [$stage_net getName]"

# SPARES
# A free spare has no output net. Each function that the change needs can be made by several masters, with their other
# inputs left on the cluster's low tie or moved to its high tie.
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output ne "" && [$output getNet] eq "NULL" && ![string match *conb* [[$inst getMaster] getName]]} {
    lappend free $inst
  }
}
puts "ring eco: [llength $free] free spares"

set prefix sky130_fd_sc_hd__
set forms [dict create \
  nor  [list nor2_2 {A a B b} Y o21ai_2 {A1 a A2 b B1 HI} Y a21oi_2 {A1 a A2 HI B1 b} Y] \
  nand [list nand2_2 {A a B b} Y o21ai_2 {A1 a B1 b} Y a21oi_2 {A1 a A2 b} Y] \
  or   [list or2_2 {A a B b} X mux2_2 {S a A1 HI A0 b} X] \
  and  [list and2_2 {A a B b} X mux2_2 {S a A1 b} X] \
  inv  [list inv_2 {A a} Y xor2_1 {A a B HI} X] \
  buf  [list buf_4 {A a} X] \
  or_not [list mux2_2 {S b A1 a A0 HI} X] \
  and_not [list mux2_2 {S a A0 b} X]]

# The nearest free spare that makes a function, with a pin's worth of wire added for each input moved to the high tie.
# With peek set, the spare stays free and the distance is returned with it.
proc take_spare {function x y {peek 0}} {
  set best ""
  set near 1e15
  foreach inst $::free {
    set master [string map [list $::prefix {}] [[$inst getMaster] getName]]
    foreach {form pins output} [dict get $::forms $function] {
      if {$form ne $master} {
        continue
      }
      lassign [$inst getLocation] cell_x cell_y
      set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
      if {[string first HI $pins] >= 0} {
        set distance [expr {$distance + 20 * $::dbu}]
      }
      if {$distance < $near} {
        set near $distance
        set best [list $inst $pins $output]
      }
    }
  }
  if {$best eq ""} {
    error "ring eco: no free spare for $function"
  }
  if {$peek} {
    return [list {*}$best $near]
  }
  free [lindex $best 0]
  set index [lsearch -exact $::free [lindex $best 0]]
  set ::free [lreplace $::free $index $index]
  return $best
}

# The free spare with the least wire to two signals, each within its reach, or the nearest in a given cluster. Two "any" signals (1 where a stage holds 1)
# make a "zero" signal by a NOR or an "any" signal by an OR, two "zero" signals make an "any" signal by a NAND or a "zero"
# signal by an AND, and an "any" and a "zero" signal, in that order, make an "any" signal by a mux2 that passes the
# first where the second is 1 and gives 1 elsewhere, or a "zero" signal by a mux2 that passes the second where the
# first is 0 and gives 0 elsewhere. Each input moved to the high tie adds a pin's worth of wire. Returns the spare, its
# function, the output's polarity and the length.
set gate_kinds [dict create any,any {nor zero or any} zero,zero {nand any and zero} any,zero {or_not any and_not zero}]
proc cheapest_spare {polarities xa ya reach_a xb yb reach_b {cluster ""}} {
  set best ""
  set least 1e15
  foreach inst $::free {
    if {$cluster ne "" && [dict get $::cluster_of $inst] ne $cluster} {
      continue
    }
    set master [dict get $::masters $inst]
    lassign [dict get $::places $inst] x y
    set to_a [expr {abs($x - $xa) + abs($y - $ya)}]
    set to_b [expr {abs($x - $xb) + abs($y - $yb)}]
    if {$cluster eq "" && ($to_a > $reach_a || $to_b > $reach_b)} {
      continue
    }
    foreach {function output_polarity} [dict get $::gate_kinds $polarities] {
      foreach {form pins output} [dict get $::forms $function] {
        if {$form ne $master} {
          continue
        }
        set length [expr {$to_a + $to_b}]
        if {[string first HI $pins] >= 0} {
          set length [expr {$length + 20 * $::dbu}]
        }
        if {$length < $least} {
          set least $length
          set best [list [list $inst $pins $output] $function $output_polarity]
        }
      }
    }
  }
  if {$best eq ""} {
    return [list "" "" "" $least]
  }
  return [list {*}$best $least]
}
set masters [dict create]
set places [dict create]
set cluster_of [dict create]
foreach inst $free {
  dict set masters $inst [string map [list $prefix {}] [[$inst getMaster] getName]]
  dict set places $inst [$inst getLocation]
  regexp {^(spare_.*)_[0-9]+_[a-z0-9]+_[0-9]+$} [$inst getName] -> cluster
  dict set cluster_of $inst $cluster
}

# Held cells and nets (the spares, their ties, the tree) are freed for their edit alone, and touching a net frees it too.
set held_again {}
proc free {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held_again $object
  }
}
set touched [dict create]
proc touch {net} {
  free $net
  dict set ::touched [$net getName] $net
}

# The high tie of a spare's cluster, made once from the cluster's tie cell
set ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_.*)_[0-9]+_conb_1$} [$inst getName] -> cluster]} {
    dict set ties $cluster $inst
  }
}
proc high_tie {inst} {
  regexp {^(spare_.*)_[0-9]+_[a-z0-9]+_[0-9]+$} [$inst getName] -> cluster
  set net [$::block findNet ${cluster}_high]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block ${cluster}_high]
    free [dict get $::ties $cluster]
    [[dict get $::ties $cluster] findITerm HI] connect $net
  }
  touch $net
  return $net
}

# Wires a spare's inputs to the given nets, in the order of its form's roles a and b, and its output to a net.
proc wire_spare {spare inputs output_net} {
  lassign $spare inst pins output
  [$inst findITerm $output] connect $output_net
  foreach {pin role} $pins {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    if {$role eq "HI"} {
      $iterm connect [high_tie $inst]
    } else {
      $iterm connect [lindex $inputs [expr {$role eq "a" ? 0 : 1}]]
    }
  }
  incr ::gates
}

# Makes a function of the given signals with the given spare, or else the free spare nearest to their mean place, and
# returns its new output net and place.
set gates 0
proc make_gate {function inputs name {spare ""}} {
  if {$spare eq ""} {
    set x 0
    set y 0
    foreach input $inputs {
      lassign $input net px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $inputs]}]
    set y [expr {$y / [llength $inputs]}]
    set spare [take_spare $function $x $y]
  } else {
    free [lindex $spare 0]
    set index [lsearch -exact $::free [lindex $spare 0]]
    set ::free [lreplace $::free $index $index]
  }
  set net [odb::dbNet_create $::block $name]
  set nets [lmap input $inputs {lindex $input 0}]
  wire_spare $spare $nets $net
  foreach touched_net [list {*}$nets $net] {
    touch $touched_net
  }
  set inst [lindex $spare 0]
  lassign [$inst getLocation] cell_x cell_y
  puts [format "ring eco: %s %s = %s of %s" [$inst getName] $name $function [join [lmap input $nets {$input getName}] ", "]]
  return [list $net $cell_x $cell_y]
}

# EDITS
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# The count loads on every start bit at the last stage.
set pin [lindex $start_pins 0]
free [$pin getInst]
touch [$pin getNet]
$pin disconnect
$pin connect $stage_net
touch $stage_net

# The count has no reset: each reset pin moves to the high tie of the nearest cluster.
foreach count $counts {
  set reset [$count findITerm RESET_B]
  lassign [centre $reset] x y
  set near 1e15
  foreach tie [dict values $ties] {
    lassign [$tie getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$distance < $near} {
      set near $distance
      set nearest $tie
    }
  }
  free $count
  touch [$reset getNet]
  $reset disconnect
  $reset connect [high_tie $nearest]
}

# The final gates go in first, next to the count registers: each D pin takes the AND of the old next count and the OR
# of stages 39 to 1, so the count clears where those stages are all 0. Where no AND spare stands near, a NAND and an
# inverter make it.
set pending {}
foreach count $counts {
  set d [$count findITerm D]
  lassign [centre $d] x y
  regexp {body_count\\?\[([0-9]+)\\?\]} [$count getName] -> bit
  set single [take_spare and $x $y 1]
  set pair_nand [take_spare nand $x $y 1]
  set pair_inv [take_spare inv $x $y 1]
  if {[lindex $single 3] <= [lindex $pair_nand 3] + [lindex $pair_inv 3]} {
    lappend pending [list $count [$d getNet] $bit [take_spare and $x $y]]
  } else {
    lappend pending [list $count [$d getNet] $bit [take_spare nand $x $y] [take_spare inv $x $y]]
  }
}

# OR TREE
# Stages 39 to 1 are joined in two steps, so that the gates stand by the stages and few long wires join them. First each
# stage goes to a cluster within its reach, nearest pairs first, and each cluster takes one stage fewer than it has free
# two-input gates; its gates join them as far as their polarities allow. Then the signals left are joined, each pair by
# the spare with the least wire to it, and a pair with no gate in reach is brought closer by a spare buffer or inverter.
# The clusters round the ring's 32 stages east of EQ stand 56 to 410 um from them, so a stage's new branch reaches at
# most 460 um, and so does a spare's output, which drives one input; sign-off's electrical check holds both to their
# drivers' slew and load limits.
set stage_reach [expr {460 * $dbu}]
set gate_reach [expr {460 * $dbu}]
set level 0

# Joins a list of signals into one with the spares that cheapest_spare finds, anywhere, or as far as the gates of one
# cluster allow, and returns the signals left. A mixed pair is kept with its "any" signal first.
proc join_signals {signals cluster} {
  while {[llength $signals] > 1} {
    set pairs {}
    for {set i 0} {$i < [llength $signals]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $signals]} {incr j} {
        lassign [lindex $signals $i] - xi yi pi
        lassign [lindex $signals $j] - xj yj pj
        set distance [expr {abs($xi - $xj) + abs($yi - $yj)}]
        if {$pi eq "zero" && $pj eq "any"} {
          lappend pairs [list $distance $j $i]
        } else {
          lappend pairs [list $distance $i $j]
        }
      }
    }
    set best ""
    set least 1e15
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance i j
      if {$cluster eq "" && $distance >= $least} {
        break
      }
      lassign [lindex $signals $i] - xi yi polarity_i reach_i
      lassign [lindex $signals $j] - xj yj polarity_j reach_j
      lassign [cheapest_spare $polarity_i,$polarity_j $xi $yi $reach_i $xj $yj $reach_j $cluster] spare function output_polarity length
      if {$spare ne "" && $length < $least} {
        set least $length
        set best [list $i $j $spare $function $output_polarity]
      }
    }
    if {$best eq "" && $cluster ne ""} {
      # No gate of the cluster fits the polarities left: a signal of the commoner polarity is inverted.
      set zeros [llength [lsearch -all -index 3 $signals zero]]
      set flip [expr {2 * $zeros > [llength $signals] ? "zero" : "any"}]
      set index [lsearch -index 3 $signals $flip]
      set input [lindex $signals $index]
      lassign $input - x y
      set inverter ""
      foreach inst $::free {
        if {[dict get $::cluster_of $inst] eq $cluster && [dict get $::masters $inst] in {inv_2 xor2_1}} {
          foreach {form pins output} [dict get $::forms inv] {
            if {$form eq [dict get $::masters $inst]} {
              set inverter [list $inst $pins $output]
            }
          }
          break
        }
      }
      if {$inverter ne ""} {
        set polarity [expr {$flip eq "any" ? "zero" : "any"}]
        set output [list {*}[make_gate inv [list $input] eco_ring_${polarity}_[incr ::level] $inverter] $polarity $::gate_reach]
        set signals [lreplace $signals $index $index $output]
        continue
      }
    }
    if {$best eq "" && $cluster ne ""} {
      # The signals left go on to the join of the clusters.
      return $signals
    }
    if {$best eq ""} {
      # No pair has a gate in reach: the signal of the nearest pair whose buffer or inverter in its reach comes closest
      # to the other signal is repeated there.
      set near 1e15
      set repeat ""
      foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance i j
        foreach {from to} [list $i $j $j $i] {
          lassign [lindex $signals $from] - xf yf - reach
          lassign [lindex $signals $to] - xt yt
          foreach inst $::free {
            set master [dict get $::masters $inst]
            if {$master ni {buf_4 inv_2 xor2_1}} {
              continue
            }
            lassign [dict get $::places $inst] x y
            set gap [expr {abs($x - $xt) + abs($y - $yt)}]
            if {abs($x - $xf) + abs($y - $yf) <= $reach && $gap < $distance - 50 * $::dbu && $gap < $near} {
              set near $gap
              set function [expr {$master eq "buf_4" ? "buf" : "inv"}]
              foreach {form pins output} [dict get $::forms $function] {
                if {$form eq $master} {
                  set repeat [list $from [list $inst $pins $output] $function]
                }
              }
            }
          }
        }
      }
      if {$repeat ne ""} {
        lassign $repeat index spare function
        set input [lindex $signals $index]
        set polarity [lindex $input 3]
        if {$function eq "inv"} {
          set polarity [expr {$polarity eq "any" ? "zero" : "any"}]
        }
        set output [list {*}[make_gate $function [list $input] eco_ring_${polarity}_[incr ::level] $spare] $polarity $::gate_reach]
        set signals [lreplace $signals $index $index $output]
        continue
      }
    }
    if {$best eq ""} {
      error "ring eco: no spare in reach to join [llength $signals] signals"
    }
    lassign $best i j spare function output_polarity
    set a [lindex $signals $i]
    set b [lindex $signals $j]
    set output [list {*}[make_gate $function [list $a $b] eco_ring_${output_polarity}_[incr ::level] $spare] $output_polarity $::gate_reach]
    set signals [lreplace $signals [expr {max($i, $j)}] [expr {max($i, $j)}]]
    set signals [lreplace $signals [expr {min($i, $j)}] [expr {min($i, $j)}] $output]
  }
  return $signals
}

# Free two-input gates and the mean place of each cluster
set two_input {nor2_2 nand2_2 or2_2 and2_2 mux2_2 a21oi_2 o21ai_2}
set capacity [dict create]
set cluster_sum [dict create]
foreach inst $free {
  set cluster [dict get $cluster_of $inst]
  lassign [dict get $places $inst] x y
  if {![dict exists $cluster_sum $cluster]} {
    dict set cluster_sum $cluster {0 0 0}
  }
  lassign [dict get $cluster_sum $cluster] sx sy n
  dict set cluster_sum $cluster [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
  if {[dict get $masters $inst] in $two_input} {
    dict incr capacity $cluster
  }
}
# One gate of each cluster is kept back for the polarities.
dict for {cluster count} $capacity {
  dict set capacity $cluster [expr {$count - 1}]
}
set candidates {}
for {set stage 1} {$stage <= 39} {incr stage} {
  set q [[dict get $stages $stage] findITerm Q]
  lassign [centre $q] x y
  dict set stage_signal $stage [list [$q getNet] $x $y any $stage_reach]
  dict for {cluster sum} $cluster_sum {
    lassign $sum sx sy n
    set distance [expr {abs($sx / $n - $x) + abs($sy / $n - $y)}]
    if {$distance <= $stage_reach && [dict exists $capacity $cluster]} {
      lappend candidates [list $distance $stage $cluster]
    }
  }
}
set assigned [dict create]
set members [dict create]
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate distance stage cluster
  if {[dict exists $assigned $stage] || ([dict exists $members $cluster] && [llength [dict get $members $cluster]] >= [dict get $capacity $cluster])} {
    continue
  }
  dict set assigned $stage $cluster
  dict lappend members $cluster $stage
}
for {set stage 1} {$stage <= 39} {incr stage} {
  if {![dict exists $assigned $stage]} {
    error "ring eco: stage $stage has no cluster with a free gate within reach"
  }
}
set signals {}
foreach cluster [lsort [dict keys $members]] {
  set inputs [lmap stage [dict get $members $cluster] {dict get $stage_signal $stage}]
  puts "ring eco: $cluster joins stages [join [dict get $members $cluster] {, }]"
  lappend signals {*}[join_signals $inputs $cluster]
}
set signals [join_signals $signals ""]
set root [lindex $signals 0]
if {[lindex $root 3] ne "any"} {
  set root [list {*}[make_gate inv [list $root] eco_ring_any] any]
}
set any_net [lindex $root 0]

# FINAL GATES
foreach final $pending {
  lassign $final count old bit spare inverter
  set d [$count findITerm D]
  $d disconnect
  set net [odb::dbNet_create $block eco_ring_count_d_$bit]
  $d connect $net
  if {$inverter eq ""} {
    wire_spare $spare [list $old $any_net] $net
    puts "ring eco: [[lindex $spare 0] getName] eco_ring_count_d_$bit = and of [$old getName], [$any_net getName]"
  } else {
    set middle [odb::dbNet_create $block eco_ring_count_n_$bit]
    wire_spare $spare [list $old $any_net] $middle
    wire_spare $inverter [list $middle] $net
    touch $middle
    puts "ring eco: [[lindex $spare 0] getName] and [[lindex $inverter 0] getName] eco_ring_count_d_$bit = and of [$old getName], [$any_net getName]"
  }
  foreach touched_net [list $old $net $any_net] {
    touch $touched_net
  }
}

foreach object $held_again {
  $object setDoNotTouch 1
}

# REROUTE
# Only the nets whose pins changed lose their wires. The fill stays, and no cell moves.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ring eco: $gates spares, [dict size $touched] nets rerouted"
global_connect
# The clock nets keep their wires: the router takes them as fixed, so that the tree stays as it was balanced.
set fixed_clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
    $net setWireType FIXED
    lappend fixed_clocks $net
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT)/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

foreach net $fixed_clocks {
  $net setWireType ROUTED
}

# CHECKS
set antennas [check_antennas -report_file $::env(STAGE_OUT)/antenna.rpt]
puts "ring eco: $antennas antenna violations"
if {$antennas > 0} {
  error "ring eco: antenna violations, see $::env(STAGE_OUT)/antenna.rpt"
}
if {[file size $::env(STAGE_OUT)/route_drc.rpt] > 0} {
  error "ring eco: routing violations, see $::env(STAGE_OUT)/route_drc.rpt"
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "ring eco: cell $name ([[$inst getMaster] getName]) is new or changed"
    incr changed
  }
}
if {$changed || [dict size $cells_before] != [llength [$block getInsts]]} {
  error "ring eco: $changed cells changed"
}
check_placement -verbose

write_db $::env(STAGE_OUT)/eco.odb
write_def $::env(STAGE_OUT)/eco.def
