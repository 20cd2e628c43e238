source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]

# ANTENNAS
# A net that takes a diode loses its wire, so that it is routed whole with
# the diode and not held below.
set cleared 0
set diodes {}
if {$::env(ECO_ROUTE_ANTENNAS)} {
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_antennas -allow_congestion
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        lappend diodes [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    source flow/clock_nets.tcl
    source flow/trunk_guides.tcl
    lift_trunk_guides [lindex [clock_network {clk_pix clk_apb}] 0]
}

# CLEARED WIRES
# Cells named after an earlier DRT-1231 lose the wires of all their nets.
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

# NETS IN THE WAY
# Nets that an earlier session of this ECO found in conflict with the new
# wires lose their wires and are routed again. The trunk nets keep theirs.
source flow/clock_nets.tcl
set trunk_names [lmap net [lindex [clock_network {clk_pix clk_apb}] 0] {$net getName}]
set names [open $::env(ECO_ROUTE_CLEAR_NETS)]
foreach name [split [string trim [read $names]] \n] {
    if {$name eq "" || $name in $trunk_names} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
        puts "Routed again: $name"
    }
}
close $names
puts "Cleared the wires of $cleared nets"

# HELD NETS
# The router rips up and reroutes neighbours of the nets it routes, which
# rerouted 45 untouched nets in r26. Every net that keeps its wire is
# therefore held as a special net, as the trunk nets are in release 1.4's
# round, and the trunk rule's spacing is drawn around the trunk shapes alone.
# The ECO places its new cells clear of li1 and met1 wires, but the diodes of
# an antenna round and the cells of a hold pass are legalized without that
# rule. A net with li1 or met1 within 0.2 um of a pin of any new cell is
# therefore routed again rather than held, since a held wire there blocks
# the pin's access.
source flow/trunk_hold.tcl
set margin 200
set new_boxes {}
set list [open $::env(RESULTS_DIR)/5_eco_new_cells.txt]
set new_names [concat [split [string trim [read $list]] \n] $diodes]
close $list
foreach inst [$block getInsts] {
    if {[string match eco_routed_hold* [$inst getName]]} {
        lappend new_names [$inst getName]
    }
}
foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        lappend new_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

proc crosses_new_pin {wire} {
    set shapes [wire_shapes $wire]
    foreach patch [wire_patches $wire] {
        lappend shapes [list wire {*}$patch]
    }
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x0 y0
            if {[[$via getBottomLayer] getName] ni {li1 met1}} continue
            set x1 $x0
            set y1 $y0
        } else {
            lassign $shape kind layer x0 y0 x1 y1
            if {[$layer getName] ni {li1 met1}} continue
        }
        foreach box $::new_boxes {
            lassign $box left bottom right top
            if {$x0 <= $right && $x1 >= $left && $y0 <= $top && $y1 >= $bottom} {
                return 1
            }
        }
    }
    return 0
}

# PATCHES OF HELD NETS
# A wire's min-area patches (RECT in DEF) are no path shapes, so holding a
# net as a special net dropped them. In r27 and r28 the router then laid a
# new met3 pad 0.135 um from a held patch of net13841, which only the check
# after routing found. The patches are held as special boxes too. Their
# offsets are read from the wire's raw opcodes (14 for a rect, 11 for each
# further operand), since the decoder's getRect takes output arguments that
# Tcl cannot pass, and their point and layer from the decoder.
proc wire_patches {wire} {
    set offsets {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
        }
    }
    set patches {}
    if {![llength $offsets]} {
        return $patches
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {0 0}
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode == 4 || $opcode == 5} {
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode == 8} {
            lassign $point x y
            lassign [lindex $offsets [llength $patches]] dx0 dy0 dx1 dy1
            lappend patches [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        }
    }
    if {[llength $patches] != [llength $offsets]} {
        error "wire of [[$wire getNet] getName]: [llength $offsets] rect opcodes, [llength $patches] rects decoded"
    }
    return $patches
}

proc hold_patches {held} {
    set block [ord::get_db_block]
    set count 0
    dict for {name kept} $held {
        set net [$block findNet $name]
        set swire [lindex [$net getSWires] 0]
        foreach patch [wire_patches [lindex $kept 0]] {
            lassign $patch layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
            lappend ::held_shapes $patch
            incr count
        }
    }
    puts "Held $count patches"
}

set trunk {}
foreach net [lindex [clock_network {clk_pix clk_apb}] 0] {
    if {[$net getWire] ne "NULL"} {
        lappend trunk $net
    }
}
set held_trunk [hold_trunk_nets $trunk]
hold_patches $held_trunk
set obstructions [draw_trunk_spacing]
set others {}
set crossing 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[crosses_new_pin [$net getWire]]} {
        odb::dbWire_destroy [$net getWire]
        incr crossing
        puts "Routed again: [$net getName] crosses a new pin"
    } else {
        lappend others $net
    }
}
puts "$crossing nets cross a new pin and are routed again"
set routed_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed_nets $net
    }
}
set held_others [hold_trunk_nets $others]
hold_patches $held_others
drop_access_points

# CONGESTION MARKS
# As in release 1.4's round, guides that antenna repair marked congested are
# copied without the mark, which the detailed router refuses (DRT-0352).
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

# DETAILED ROUTE
set route_args [list -output_drc $::env(ECO_ROUTE_OUTPUT).drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
release_trunk_nets $held_others
release_trunk_nets $held_trunk

# The nets routed here are checked again in a session of their own
# (eco/gain_hold_route_check.tcl).
set list [open $::env(ECO_ROUTE_OUTPUT).routed w]
puts $list [join [lmap net $routed_nets {$net getName}] \n]
close $list

set result [open $::env(ECO_ROUTE_OUTPUT).result w]
puts $result [list violations [drt::detailed_route_num_drvs] antenna_nets [check_antennas] routed [design_is_routed]]
close $result
write_db $::env(ECO_ROUTE_OUTPUT)
