# REPAIR ON GLOBAL ROUTES
# The flow's own repair step routes its changes again without
# -allow_congestion and stops on the last few overflowing edges at the mouth
# of the read channel. The same repairs run here, with those edges allowed
# to stand for the detailed router.
source [file join [file dirname [info script]] clock_nets.tcl]

# CLOCK CELLS
# The global router keeps a clock net on met3 and met4 only when it routes
# the whole design. A net that detailed placement disturbs during repair is
# routed again incrementally on the signal layers, so the tree's buffers and
# gates are locked in place until repair is over.
set clock_cells {}
lassign [clock_network {clk_pix clk_apb}] trunk_nets leaf_nets
foreach net [concat $trunk_nets $leaf_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus FIRM
      lappend clock_cells $inst
    }
  }
}
puts "Locked [llength $clock_cells] clock tree cells"

# The detailed router's detours and antenna diodes come after this repair, and
# in the first full run they left long nets of small drivers up to three times
# over the slew limit. Repair therefore aims 40% under the slew limit and 20%
# under the capacitance limit here.
set ::env(SLEW_MARGIN) 40
set ::env(CAP_MARGIN) 20
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 15 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 15 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
global_connect

# ANTENNAS
# Repair is over, so the nets between wrapper flops and macro pins are
# released: their antenna diodes go on those nets, which still take no
# buffer. A margin of 30% over the rule leaves room for the detailed
# router's detours.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    incr released
  }
}
puts "Released $released macro pin nets for antenna repair"

# Routing a trunk net again with its rule after the diodes went in, the
# global router stopped with a heap underflow (GRT-0183) in the release run.
# The trunk nets therefore lose the rule for antenna repair and take it back
# for detailed routing, which alone applies its widths.
set ruled {}
foreach net $trunk_nets {
  if { [$net getNonDefaultRule] ne "NULL" } {
    lappend ruled [list [$net getName] [$net getNonDefaultRule]]
    $net setNonDefaultRule NULL
  }
}
# The few gcells at the macro pins that the first route leaves overflowing
# stopped antenna repair with GRT-0232 in r18, so it allows them too.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion

# DETOURED TRUNK NETS
# They are routed again last, while the rule is still off, since with the
# rule on they take the same detours again. Their guides then run straight
# through gcells that the signals fill, and the detailed router, which
# applies the rule, clears those edges (trial on r18's tree: 51 nets, no
# trunk net over 1 mm beyond its pins' box, from 9).
source [file join [file dirname [info script]] trunk_guides.tcl]
reroute_detoured_trunks $trunk_nets
lassign [clock_network {clk_pix clk_apb}] trunk_nets leaf_nets
foreach entry $ruled {
  lassign $entry name rule
  [[ord::get_db_block] findNet $name] setNonDefaultRule $rule
}
puts "Trunk rule off [llength $ruled] nets during antenna repair"
lift_trunk_guides $trunk_nets
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
