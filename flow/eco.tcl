source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DATABASE
# A database that already carries the round is refused, so that the round
# never lands on its own result.
read_db $::env(RESULTS_DIR)/5_route_pre_eco.odb
set block [ord::get_db_block]
if {[odb::dbBoolProperty_find $block eco_round] ne "NULL"} {
    error "5_route_pre_eco.odb already carries an ECO round"
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/global_route_pre.tcl

# PARASITICS
set extraction_dir $::env(OBJECTS_DIR)/eco
file mkdir $extraction_dir
source flow/eco_procs.tcl

extract_corners $::env(RESULTS_DIR)/5_route_pre_eco.odb before

# CONSTRAINTS
# Read as sign-off reads them, between two readings of the parasitics, since
# the port delays count from the registers' mean clock arrival. The mode is
# left unset, so that shift and test paths are repaired with the functional ones.
set ::clock_tree_built 1
read_sdc constraints/transom_nuc.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $extraction_dir/before_$corner.spef
}
set_propagated_clock [all_clocks]

report_figures before

# READ DATA NETS OVER THEIR PIN LIMIT
# The global router sends a read data net round its macro when the met4
# columns above the pin are full of trunk wire, and in r32 fac1's dout1[0]
# ran 370 um round fac1 and loaded its pin with 70 fF against 27.6 fF.
# Repair leaves such a net alone, so it is routed again after the round's
# global route, on guides of one box around its pins.
set long_read_nets {}
sta::redirect_string_begin
report_check_types -max_capacitance -violators -max_count 1000000 -no_line_splits -scenes slow
foreach line [split [sta::redirect_string_end] \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend long_read_nets [[$iterm getNet] getName]
    }
}
puts "Read data nets over their pin's capacitance limit: [llength $long_read_nets] $long_read_nets"

# SNAPSHOT
remove_fillers
take_snapshot

# MACRO PIN NETS
# The wrappers drive every macro pin straight from a flop beside it, and read
# data goes straight into its capture flop, so repair leaves these nets alone.
set macro_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend macro_nets $net
        }
    }
}
puts "Held [llength $macro_nets] macro pin nets"

# Larger sizes of a master
proc stronger_masters {master} {
    if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} {
        return {}
    }
    set found {}
    foreach cell [get_lib_cells */${stem}*] {
        set name [get_name $cell]
        if {[regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> other] && $other > $size
            && ![get_property $cell dont_use]} {
            lappend found [list $other $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 -unique $found] {lindex $entry 1}]
}

# Drivers at their largest size
# The trackers' nor4_4 outputs stood at 0.76 ns on the extracted wires before
# and after the round of r12, while repair's own estimate put them under the
# limit. A net whose slowest load sees more than 0.6 ns on the extracted
# wires, and whose driver has no larger size, therefore takes a buffer for
# all its loads. The nets are picked before the global route's estimate
# replaces the extracted wires, and buffered after repair_design, since the
# buffer's legalization needs the placer that repair sets up.
set top_size_nets {}
set largest [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
    set master [[$driver getMaster] getName]
    if {![dict exists $largest $master]} {
        dict set largest $master [expr {[llength [stronger_masters [$driver getMaster]]] == 0}]
    }
    set driver_pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]
    set constant [expr {[llength $driver_pin] == 1 && [sta::pin_sim_logic_value $driver_pin] in {0 1}}]
    if {![dict get $largest $master] && !$constant} continue
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    if {![llength $loads]} continue
    set worst [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
    if {$worst <= 0.6} continue
    # A net that case analysis holds constant still counts for sign-off's
    # slew, as the trackers' nor4_4 outputs do, so only tie cells are left out.
    # Such a net takes the buffer at any size of its driver: the raw tracker's
    # nor4_2 of r13 was sized up to nor4_4 and stood at 0.76 ns again.
    if {[sta::is_clock $driver_pin] || [string match *conb* $master]} continue
    lappend top_size_nets [list [$net getName] $worst]
}

# REPAIR
# Repair estimates each net that it changes from its global route, while the
# others keep their extracted parasitics. With the extraction alone, new nets
# had no wire at all, and a long-wire repeater came out as a clkbuf_1 that
# missed setup by 4.7 ns once routed.
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
    read_spef -corner $corner $extraction_dir/before_$corner.spef
}

# The margin covers the diodes that antenna repair may add to the new nets.
repair_design -slew_margin 30 -cap_margin 20 -verbose

# Buffers for drivers at their largest size
set buffered 0
foreach entry $top_size_nets {
    lassign $entry name worst
    set net [get_nets -quiet $name]
    if {![llength $net]} continue
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $driver] != 1 || ![llength $loads]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set stronger [stronger_masters [$inst getMaster]]
    if {[llength $stronger] && [sta::pin_sim_logic_value $driver] ni {0 1}} continue
    # A weak driver of a constant net stays slow behind the buffer too: the
    # raw tracker's a2111oi_0 of r21 drove its buffer at 0.84 ns. It takes
    # its largest size first.
    if {[llength $stronger]} {
        replace_cell [$inst getName] [lindex $stronger end]
    }
    # A buffer at the driver alone drove 837 um of wire to a load 600 um
    # away in r22 and stood at 0.82 ns. Far loads therefore take a chain,
    # one buffer at the driver and one every 300 um towards their centre.
    lassign [lmap dbu [$inst getLocation] {ord::dbu_to_microns $dbu}] driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    foreach pin $loads {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set load_x [expr {$load_x + $pin_x / [llength $loads]}]
        set load_y [expr {$load_y + $pin_y / [llength $loads]}]
    }
    set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set stages [expr {max(1, int(ceil($distance / 300.0)))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_4 \
            -location [list [expr {$driver_x + $fraction * ($load_x - $driver_x)}] \
                [expr {$driver_y + $fraction * ($load_y - $driver_y)}]] \
            -buffer_name eco_slew -net_name eco_slew_net
        set loads [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==input"]
    }
    puts [format "Buffered the %d loads of %s (%.3f ns, %.0f um away) behind %s with %d buffers" \
        [llength $loads] $name $worst $distance [[$inst getMaster] getName] $stages]
    incr buffered
}
puts "Buffered $buffered nets whose driver has no larger size"

# Repair skips a held macro pin net and a net that a tie cell holds constant,
# but sign-off still judges their slew, so the driver is sized up by hand
# until the net passes. The address and mask pins of r09 saw 0.43 ns. This
# covers every net still over the limit, after the buffers above and again
# after timing repair, since a driver taken to a larger size loads the nets
# into it: in r31 the raw tracker's a2111oi_4 left the two nor4_1 that drive
# it at 0.99 and 0.93 ns.
# Nets over the slew limit
proc slew_violating_nets {} {
    set nets [dict create]
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -max_count 1000000 -no_line_splits -scenes $corner
        foreach line [split [sta::redirect_string_end] \n] {
            if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {[llength $pin]} {
                dict set nets [get_full_name [get_nets -of_objects $pin]] 1
            } else {
                dict set nets [get_full_name [get_nets $name]] 1
            }
        }
    }
    return [dict keys $nets]
}

# Nets left over the limit
proc size_up_slew_drivers {} {
    set sized 0
    foreach name [slew_violating_nets] {
        set net [get_nets $name]
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1 || [sta::is_clock $driver]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[[$inst getMaster] isBlock]} continue
        foreach master [stronger_masters [$inst getMaster]] {
            replace_cell [$inst getName] $master
            incr sized
            if {[violators -max_slew -net $name] == 0} break
        }
    }
    puts "Sized up $sized drivers of nets over the slew limit"
}
size_up_slew_drivers

# Setup and hold
# The routing sessions route the trunk nets again after repair, which moved
# ff hold by up to 0.056 ns in r12 (+0.031 ns repaired, -0.025 ns routed).
# Hold is therefore repaired to 0.08 ns here, against 0.03 ns in the flow.
repair_timing -setup -setup_margin 0.1 -verbose
set hold_margin 0.08
repair_timing -hold -hold_margin $hold_margin -verbose

foreach net $macro_nets {
    $net setDoNotTouch 0
}

# HOLD ENDPOINTS LEFT
insert_hold_cells $hold_margin $hold_margin eco_hold
size_up_slew_drivers

report_figures repair

# LEGALIZATION
legalize_changed
clear_touched_nets

# CLOCK PORT NETS
# The port nets keep their rule and their trunk-first wire. The routing
# sessions hold them as special nets, so the router never reads back a rule
# wire that starts at a port pin, which dropped the pin's segment and left
# clk_pix and clk_apb open in r08.
global_route -end_incremental -allow_congestion -congestion_iterations 15 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Box guides for the read data nets, one gcell beyond their pins
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech [ord::get_db_tech]
foreach name $long_read_nets {
    set net [$block findNet $name]
    set pins [$net getTermBBox]
    set left [lindex $grid_x [expr {max(0, [lsearch -integer -sorted -bisect $grid_x [$pins xMin]] - 1)}]]
    set bottom [lindex $grid_y [expr {max(0, [lsearch -integer -sorted -bisect $grid_y [$pins yMin]] - 1)}]]
    set right [lindex $grid_x [expr {min([llength $grid_x] - 1, [lsearch -integer -sorted -bisect $grid_x [$pins xMax]] + 2)}]]
    set top [lindex $grid_y [expr {min([llength $grid_y] - 1, [lsearch -integer -sorted -bisect $grid_y [$pins yMax]] + 2)}]]
    set box [odb::Rect]
    $box init $left $bottom $right $top
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    foreach {layer via} {li1 met1 met1 met1 met1 met2 met2 met2 met2 met3 met3 met3 met3 met4 met4 met4} {
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
        $guide setIsConnectedToTerm 1
    }
    puts [format "Guides of %s: one box %.1f x %.1f um" $name [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]]
}

# Routing runs in sessions of its own (flow/eco_route.tcl).
write_db $::env(RESULTS_DIR)/5_eco_placed.odb
