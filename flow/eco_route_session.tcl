source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]
source flow/clock_nets.tcl
source flow/trunk_hold.tcl
source flow/trunk_guides.tcl
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Each routing session runs twice. The trunk phase repairs antennas, clears
# wires and routes every trunk net left without a wire on met3 and met4
# alone. The signal phase reads its result, holds every trunk net and routes
# the rest.
if {$::env(ECO_ROUTE_PHASE) eq "trunk"} {

# ANTENNAS
# Repair reads the wires as they are, before any net is cleared. The diodes
# need room, so that any fill goes first.
if {$::env(ECO_ROUTE_ANTENNAS)} {
    remove_fillers
    repair_antennas -allow_congestion
    lift_trunk_guides [lindex [clock_network {clk_pix clk_apb}] 0]
}

# CLEARED WIRES
# Cells named after an earlier DRT-1231 lose the wires of all their nets.
set cleared 0
set names [open $::env(ECO_ROUTE_CLEAR)]
foreach name [split [string trim [read $names]] \n] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "No cell $name to clear"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
}
close $names

# CLEARED NETS
set names [open $::env(ECO_ROUTE_CLEAR_NETS)]
foreach name [split [string trim [read $names]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "No net $name to clear"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
close $names

puts "Cleared the wires of $cleared nets"

# CONGESTION MARKS
# Antenna repair routes its nets again in the global router, which allows the
# congestion of the round's global route, and marks their guides congested.
# The detailed router refuses those (DRT-0352), although it cleared the same
# congestion in the first route, so the marks are dropped.
set marks 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {![$guide isCongested]} continue
        set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
        $copy setIsJumper [$guide isJumper]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        odb::dbGuide_destroy $guide
        incr marks
    }
}
puts "Cleared the congestion mark of $marks guides"

# LOST TRUNK NETS
# A trunk net loses its wire to an antenna diode, to the clearing of a cell
# or a net, or to the round's own edits. Routed with the signal nets in r32,
# such a net reached two pins through 15 um of met2, so it is routed here as
# in the trunk-first route, with the signal range narrowed to met3 and met4
# and its guides lifted off met1 and met2. The intact trunk nets are held.
# Other nets without a wire give up their guides for this pass, and routed
# nets keep their wires.
set kept {}
set lost {}
foreach net [lindex [clock_network {clk_pix clk_apb}] 0] {
    if {[$net getWire] ne "NULL"} {
        lappend kept $net
    } else {
        lappend lost $net
    }
}
puts "Trunk nets without a wire: [llength $lost] [lmap net $lost {$net getName}]"
set violations 0
if {[llength $lost]} {
    lift_trunk_guides $lost
    set held [hold_trunk_nets $kept]
    drop_access_points
    set obstructions [draw_trunk_spacing]
    set saved {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || $net in $lost} continue
        foreach guide [$net getGuides] {
            lappend saved [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
        }
    }
    puts "Set aside [llength $saved] guides of unrouted signal nets"
    set_routing_layers -signal met3-met4
    detailed_route -output_drc $::env(ECO_ROUTE_OUTPUT).drc.rpt -or_seed 1 -droute_end_iter 30 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set_routing_layers -signal $signal_layers
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    release_trunk_nets $held
    foreach entry $saved {
        lassign $entry net layer via box jumper connected
        set guide [odb::dbGuide_create $net $layer $via $box 0]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $connected
    }
    foreach net $lost {
        if {[$net getWire] eq "NULL"} {
            error "Trunk net [$net getName] is still without a wire after the trunk phase"
        }
    }
}
set result [open $::env(ECO_ROUTE_OUTPUT).result w]
puts $result [list lost [llength $lost] violations $violations]
close $result
write_db $::env(ECO_ROUTE_OUTPUT)
exit
}

# HELD TRUNK NETS
# Every trunk net is held as a special net, as in the trunk-first route, and
# any other net with a rule loses its wire and is routed afresh on its guides.
set cleared 0
set kept {}
foreach net [lindex [clock_network {clk_pix clk_apb}] 0] {
    if {[$net getWire] eq "NULL"} {
        error "Trunk net [$net getName] has no wire in the signal phase"
    }
    lappend kept $net
}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && $net ni $kept} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
set held [hold_trunk_nets $kept]
drop_access_points
set obstructions [draw_trunk_spacing]

if {$::env(ECO_ROUTE_ALL)} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
}
puts "Cleared the wires of $cleared nets"

# DETAILED ROUTE
set_routing_layers -signal $signal_layers
set route_args [list -output_drc $::env(ECO_ROUTE_OUTPUT).drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
release_trunk_nets $held

set result [open $::env(ECO_ROUTE_OUTPUT).result w]
puts $result [list violations [drt::detailed_route_num_drvs] antenna_nets [check_antennas] routed [design_is_routed]]
close $result
write_db $::env(ECO_ROUTE_OUTPUT)
