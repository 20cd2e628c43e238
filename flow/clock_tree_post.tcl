source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
set block [ord::get_db_block]

# MACRO PIN NETS
# A net from a wrapper flop to a macro pin takes no buffer, and the scan
# chain continues from the same Q pin, sometimes a millimetre away. Every
# load on such a net other than the macro pin moves behind a buffer beside
# the flop, so that repair can drive the scan hop and any logic.
set split_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set split 0
foreach net [$block getNets] {
  if { ![$net isDoNotTouch] || [$net isSpecial] } {
    continue
  }
  set driver "NULL"
  set others {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { ![[[$iterm getInst] getMaster] isBlock] } {
      lappend others $iterm
    }
  }
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || ![llength $others] } {
    continue
  }
  $net setDoNotTouch 0
  set buffer [odb::dbInst_create $block $split_master "macro_pin_split_$split"]
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set fanout [odb::dbNet_create $block "macro_pin_split_${split}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $fanout
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $fanout
  }
  $net setDoNotTouch 1
  incr split
}
puts "Moved the other loads of $split macro pin nets behind a buffer"

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc clock_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" } {
      return $iterm
    }
  }
  return "NULL"
}

# TRUNK RULE
# Trunk nets get double width and double spacing on met3 and met4, and the
# router keeps every clock net on those two layers. Leaf nets keep the
# default rule.
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
lassign [clock_network {clk_pix clk_apb}] trunk_nets leaf_nets
foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
}
foreach net $leaf_nets {
  $net setNonDefaultRule NULL
}
puts "Trunk rule on [llength $trunk_nets] nets, default rule on [llength $leaf_nets] leaf nets"

# TIMING REPAIR
# Port budgets count from the built tree's mean arrival, so the constraints
# are read again before repair.
set ::clock_tree_built 1
source $::env(TRANSOM_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# STRAY SINKS
# Legalization around the macros moves a few registers 100 um or more from
# their leaf buffer, which breaks the clock slew limit at typical. Each
# such register moves to the nearest leaf of its own clock domain, and so
# does any register that the tree builder left on a trunk net. The macro
# port leaves neither give nor take registers.
proc domain_of { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" || ![clock_buffer $driver] } {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves_by_domain [dict create]
lassign [clock_network {clk_pix clk_apb}] trunk_nets leaf_nets
foreach net $leaf_nets {
  set driver [driver_of $net]
  if { $driver ne "NULL" && [clock_buffer $driver] && ![dict exists $::port_leaves [$net getName]] } {
    lassign [$driver getLocation] x y
    dict lappend leaves_by_domain [domain_of $net] [list $x $y $net]
  }
}
set far [expr { 80 * [$block getDbUnitsPerMicron] }]
set moved 0
set lifted 0
foreach net [concat $trunk_nets $leaf_nets] {
  set driver [driver_of $net]
  if { $driver eq "NULL" || ![clock_buffer $driver] || [dict exists $::port_leaves [$net getName]] } {
    continue
  }
  set on_trunk [expr { [lsearch -exact $trunk_nets $net] >= 0 }]
  lassign [$driver getLocation] driver_x driver_y
  set domain [dict get $leaves_by_domain [domain_of $net]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [clock_buffer $inst] || [clock_gate $inst]
         || [dict exists $::macro_drivers [$inst getName]] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { !$on_trunk && $distance <= $far } {
      continue
    }
    set nearest [lindex [lsort -integer -index 0 [lmap leaf $domain { list [expr { abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y) }] [lindex $leaf 2] }]] 0]
    if { $on_trunk || [lindex $nearest 0] < $distance - $far / 2 } {
      $iterm disconnect
      $iterm connect [lindex $nearest 1]
      incr [expr { $on_trunk ? "lifted" : "moved" }]
    }
  }
}
puts "Moved $lifted registers off trunk nets"
puts "Moved $moved registers to a nearer leaf"

# PORT REGISTERS
# Port budgets count from the clock's mean arrival, and a register on a port
# may stand at most 0.5 ns from it. The tree spreads about 1 ns over the die,
# and a port register on one of its early or late leaves moves to the leaf
# within 300 um whose registers are nearest the mean. Port registers are the
# registers that a timing path joins to any port but the clocks, in func with
# scan shift off, the scan ports included.
proc register_of { inst } {
  expr { ![[$inst getMaster] isBlock] && [clock_iterm $inst] ne "NULL" && ![clock_gate $inst] }
}

set_case_analysis 0 [get_ports {scan_en test_mode}]
set port_registers [dict create]
foreach port [get_ports *] {
  if { [get_full_name $port] in {clk_pix clk_apb} } {
    continue
  }
  if { [get_property $port direction] eq "input" } {
    set cells [get_fanout -from $port -flat -only_cells -endpoints_only -trace_arcs enabled]
  } elseif { [get_property $port direction] eq "output" } {
    set cells [get_fanin -to $port -flat -only_cells -startpoints_only -trace_arcs enabled]
  } else {
    continue
  }
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst ne "NULL" && [register_of $inst] } {
      dict set port_registers [$inst getName] [clock_iterm $inst]
    }
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
lassign [::clock_arrival::measure clk_pix] clock_name latencies means
set corner [lindex [dict keys $means] 0]
set mean [dict get $means $corner]
set leaf_arrival [dict create]
dict for {pin corners} $latencies {
  set iterm [sta::sta_to_db_pin $pin]
  if { [dict exists $corners $corner] } {
    dict lappend leaf_arrival [[$iterm getNet] getName] [dict get $corners $corner]
  }
}
set leaf_arrival [dict map {net times} $leaf_arrival { expr { [tcl::mathop::+ {*}$times] / [llength $times] } }]
set near [expr { 300 * [$block getDbUnitsPerMicron] }]
set balanced 0
dict for {name clock} $port_registers {
  set net [$clock getNet]
  if { $net eq "NULL" || ![dict exists $leaf_arrival [$net getName]] || [dict exists $::port_leaves [$net getName]]
       || [dict exists $::macro_drivers $name] } {
    continue
  }
  set offset [expr { [dict get $leaf_arrival [$net getName]] - $mean }]
  if { abs($offset) <= 0.3e-9 } {
    continue
  }
  lassign [[$clock getInst] getLocation] x y
  set best [list [expr { abs($offset) }] $net]
  if { ![dict exists $leaves_by_domain [domain_of $net]] } {
    continue
  }
  foreach leaf [dict get $leaves_by_domain [domain_of $net]] {
    lassign $leaf leaf_x leaf_y leaf_net
    if { abs($leaf_x - $x) + abs($leaf_y - $y) > $near || ![dict exists $leaf_arrival [$leaf_net getName]] } {
      continue
    }
    set distance [expr { abs([dict get $leaf_arrival [$leaf_net getName]] - $mean) }]
    if { $distance < [lindex $best 0] } {
      set best [list $distance $leaf_net]
    }
  }
  if { [lindex $best 1] ne $net } {
    $clock disconnect
    $clock connect [lindex $best 1]
    incr balanced
  }
}
puts "Found [dict size $port_registers] port registers, mean clk_pix arrival [format %.3f [expr { $mean * 1e9 }]] ns at $corner, moved $balanced to a leaf nearer the mean"
detailed_placement

# SLOW CLOCK NETS
# A clock pin may see 150 ps at typical, about 0.21 ns at ss, and at most the
# grade's clock transition limit, 0.40 ns, at every corner. Where the slowest
# load of a leaf net sees more than 0.17 ns at ss, or of a trunk net more than
# the grade's limit, a copy of its buffer or gate on the same input net takes
# the half of the loads beyond a cut across their longer spread. The leaf
# limit leaves a margin for the routed wire. The trunk limit is applied to the
# placement estimate, which stood 4 to 9% above the extracted slew of the
# slowest trunk nets once routed on met3 and met4 at double width, and that is
# its margin.
# Each copy is a new load on the net above. A copy placed at the centre of
# the loads that it takes stretched that net to it, and in r16 six such
# copies a millimetre west of their parent's driver left that net at 0.87 ns
# once routed. A copy of a trunk buffer therefore stands beside its
# original, where the net above already reaches, and its own net carries the
# wire to its loads on the trunk layers. A copy of a leaf buffer still stands
# at the centre of its loads, since the global router routes leaf nets on the
# signal layers: beside their originals in r17, single far registers hung on
# up to 1 mm of met1 and met2 and saw 0.94 ns. The rounds go on until no net
# is over, as one round can still leave a half over its limit.
# A copy of the buffer beside a clock port would stretch the port's net to
# the copy, so the port buffers keep their loads.
proc port_fed { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] } {
      return 1
    }
  }
  return 0
}

# Clock nets over their limit, each as {net driver loads worst trunk}
proc slow_clock_nets {} {
  estimate_parasitics -placement
  lassign [clock_network {clk_pix clk_apb}] trunk_nets leaf_nets
  set slow_nets {}
  foreach net [concat $trunk_nets $leaf_nets] {
    set driver [driver_of $net]
    if { $driver eq "NULL" || !([clock_buffer $driver] || [clock_gate $driver]) || [port_fed $driver] } {
      continue
    }
    set limit [expr { [lsearch -exact $trunk_nets $net] >= 0 ? $::env(GRADE_CLOCK_TRANSITION) : 0.17 }]
    set loads {}
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || ![$iterm isInputSignal] } {
        continue
      }
      lappend loads $iterm
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
    if { $worst > $limit && [llength $loads] > 1 } {
      lappend slow_nets [list $net $driver $loads $worst [expr { $limit > 0.2 }]]
    }
  }
  return $slow_nets
}

set clones 0
for { set round 0 } { $round < 12 } { incr round } {
  set slow_nets [slow_clock_nets]
  if { ![llength $slow_nets] } {
    break
  }
  if { $round == 11 } {
    foreach entry $slow_nets {
      puts "Clock net [[lindex $entry 0] getName] still over its limit after the last round"
    }
    break
  }
  foreach entry $slow_nets {
    lassign $entry net driver loads worst trunk
    set sinks [lmap iterm $loads { concat [centre_of [list $iterm]] [list $iterm] }]
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set along [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
    set sinks [lsort -integer -index $along $sinks]
    set half [expr { [llength $sinks] / 2 }]
    set low [lmap sink [lrange $sinks 0 [expr { $half - 1 }]] { lindex $sink 2 }]
    set high [lmap sink [lrange $sinks $half end] { lindex $sink 2 }]
    lassign [$driver getLocation] driver_x driver_y
    lassign [centre_of $low] low_x low_y
    lassign [centre_of $high] high_x high_y
    set moving [expr { abs($low_x - $driver_x) + abs($low_y - $driver_y) > abs($high_x - $driver_x) + abs($high_y - $driver_y) ? $low : $high }]
    if { $trunk } {
      lassign [list $driver_x $driver_y] x y
    } else {
      lassign [centre_of $moving] x y
    }
    # A gate's copy keeps the gate's name with a copy number, as the tree's own copies do.
    set name "clock_clone_$clones"
    if { [clock_gate $driver] } {
      set name "[regsub {_copy_[0-9]+$} [$driver getName] {}]_copy_[expr { 1000 + $clones }]"
    }
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block "clock_clone_${clones}_net"]
    $clone_net setSigType CLOCK
    $clone_net setNonDefaultRule [$net getNonDefaultRule]
    foreach iterm [$driver getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [expr { [$iterm isOutputSignal] ? $clone_net : [$iterm getNet] }]
      }
    }
    foreach iterm $moving {
      $iterm disconnect
      $iterm connect $clone_net
    }
    if { [dict exists $::port_leaves [$net getName]] } {
      dict set ::port_leaves [$clone_net getName] 1
    }
    incr clones
  }
  global_connect
  detailed_placement
  puts "Round $round: [llength $slow_nets] slow clock nets split"
}
puts "Added $clones clock buffers on slow clock nets"

# FINAL REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
set slow_nets [slow_clock_nets]
foreach entry $slow_nets {
  puts [format "Clock net %s at %.3f ns after the final repair" [[lindex $entry 0] getName] [lindex $entry 3]]
}
puts "[llength $slow_nets] clock nets over their limit after the final repair"
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
report_tns
