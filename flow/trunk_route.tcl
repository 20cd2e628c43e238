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

# MACRO PIN ACCESS
# This pass sees no leaf net, so it may lay a trunk wire along a macro's face
# in front of a pin, and the spacing later drawn around the held trunk then
# shuts the pin off. In r30 the trunk ran 0.72 um below the clk1 pin of
# ref_even, its spacing left 0.42 um, and the signal route's via to that pin
# kept two spacing violations. For this pass every signal pin on a macro face
# gets an obstruction on met3 and met4 reaching 1.5 um out of the macro.
set tech [ord::get_db_tech]
set reach 1500
set side 600
set keepouts {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin yMin] == [$outline yMin] } {
      set box [list [expr { [$pin xMin] - $side }] [expr { [$pin yMin] - $reach }] [expr { [$pin xMax] + $side }] [$pin yMin]]
    } elseif { [$pin yMax] == [$outline yMax] } {
      set box [list [expr { [$pin xMin] - $side }] [$pin yMax] [expr { [$pin xMax] + $side }] [expr { [$pin yMax] + $reach }]]
    } elseif { [$pin xMin] == [$outline xMin] } {
      set box [list [expr { [$pin xMin] - $reach }] [expr { [$pin yMin] - $side }] [$pin xMin] [expr { [$pin yMax] + $side }]]
    } elseif { [$pin xMax] == [$outline xMax] } {
      set box [list [$pin xMax] [expr { [$pin yMin] - $side }] [expr { [$pin xMax] + $reach }] [expr { [$pin yMax] + $side }]]
    } else {
      error "Pin [$inst getName]/[[$iterm getMTerm] getName] lies on no face of its macro"
    }
    foreach layer {met3 met4} {
      lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
    }
  }
}
puts "Drew [llength $keepouts] obstructions in front of macro pins"

# TRUNK ROUTE
# With the signal range narrowed to met3 and met4 for this pass, each trunk
# pin is reached through a via stack and no trunk wire lies on li1 to met2.
set_routing_layers -signal met3-met4
set start [clock seconds]
detailed_route -output_drc $::env(TRUNK_OUTPUT).drc.rpt -or_seed 1 -droute_end_iter 30 -verbose 1
puts "Trunk route took [expr { [clock seconds] - $start }] s, [drt::detailed_route_num_drvs] violations"
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
write_db $::env(TRUNK_OUTPUT).odb
