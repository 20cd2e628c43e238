source flow/clock_nets.tcl
source flow/trunk_hold.tcl
read_db $::env(SIGNAL_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [clock_network {clk_pix clk_apb}] trunk_nets leaf_nets

# SIGNAL GUIDES
set restored 0
set saved [open $::env(SIGNAL_GUIDES)]
while { [gets $saved line] >= 0 } {
  lassign $line name layer via x0 y0 x1 y1 jumper connected
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] [$tech findLayer $via] $box 0]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $connected
  incr restored
}
close $saved
puts "Restored $restored signal guides"

# HELD TRUNK NETS
# A plain second pass reads the trunk wires at default width, rips them up
# and routes them again on every layer: on r23's global route it left 391 of
# 456 trunk nets out of rule.
set held [hold_trunk_nets $trunk_nets]
drop_access_points
set obstructions [draw_trunk_spacing]

# SIGNAL ROUTE
set_routing_layers -signal met1-met4
set start [clock seconds]
detailed_route -output_drc $::env(SIGNAL_OUTPUT).drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
puts "Signal route took [expr { [clock seconds] - $start }] s, [drt::detailed_route_num_drvs] violations"

# RELEASE
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
release_trunk_nets $held
write_db $::env(SIGNAL_OUTPUT).odb
