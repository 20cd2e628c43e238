source flow/clock_nets.tcl
read_db $::env(TRUNK_INPUT)
set block [ord::get_db_block]
lassign [clock_network {clk_pix clk_apb}] trunk_nets leaf_nets
set trunk_names [dict create]
foreach net $trunk_nets {
  dict set trunk_names [$net getName] 1
}

# SIGNAL GUIDES
# Kept in a file for the signal pass and cleared here, so that only the
# trunk nets are routed.
set saved [open $::env(SIGNAL_GUIDES) w]
set cleared 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $trunk_names [$net getName]] } {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $saved [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
    incr cleared
  }
}
close $saved
puts "Saved and cleared $cleared signal guides, [llength $trunk_nets] trunk nets kept"

# TRUNK ROUTE
# With the signal range narrowed to met3 and met4 for this pass, each trunk
# pin is reached through a via stack and no trunk wire lies on li1 to met2.
set_routing_layers -signal met3-met4
set start [clock seconds]
detailed_route -output_drc $::env(TRUNK_OUTPUT).drc.rpt -or_seed 1 -droute_end_iter 30 -verbose 1
puts "Trunk route took [expr { [clock seconds] - $start }] s, [drt::detailed_route_num_drvs] violations"
write_db $::env(TRUNK_OUTPUT).odb
