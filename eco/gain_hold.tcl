source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DATABASE
read_db $::env(GAIN_HOLD_START)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/global_route_pre.tcl

# PARASITICS
set extraction_dir $::env(OBJECTS_DIR)/eco
file mkdir $extraction_dir
source flow/eco_procs.tcl
extract_corners $::env(GAIN_HOLD_START) before

set ::clock_tree_built 1
read_sdc constraints/transom_nuc.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $extraction_dir/before_$corner.spef
}
set_propagated_clock [all_clocks]
report_figures before

remove_fillers
take_snapshot

# QUERIES
# Registers go by their RTL name, without the escapes and the suffix that
# synthesis gives the cell.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> name]} {
        dict set registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "No register $name"
    }
    return [dict get $::registers $name]
}

proc register_name {inst} {
    regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {}
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Antenna diodes are no loads here.
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *__diode* [[[$iterm getInst] getMaster] getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

proc inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found $iterm
        }
    }
    return $found
}

proc output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {__(s?df|s?dl|e?df|sdlclkp|dlclkp)} [$master getName]]}]
}

# 1 for a buffer, -1 for an inverter, 0 for any other cell
proc polarity {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|clkbuf|dlygate\w*|clkdlybuf\w*)_\d+$} $master]} {
        return 1
    }
    if {[regexp {__(inv|clkinv)_\d+$} $master]} {
        return -1
    }
    return 0
}

# The register that drives a net through buffers alone, or NULL
proc source_register {net} {
    while {[set pin [driver $net]] ne "NULL"} {
        set inst [$pin getInst]
        if {[sequential $inst]} {
            return $inst
        }
        if {[polarity $inst] != 1} {
            return NULL
        }
        set net [[lindex [inputs $inst] 0] getNet]
    }
    return NULL
}

# Of a net and its buffered copies, the one whose driver stands nearest a cell
proc nearest_copy {net inst} {
    lassign [$inst getLocation] x y
    set best $net
    set best_distance 1e30
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo copy]
        set source [driver $copy]
        if {$source ne "NULL"} {
            lassign [[$source getInst] getLocation] source_x source_y
            set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
            if {$distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        foreach load [loads $copy] {
            if {[polarity [$load getInst]] == 1} {
                lappend todo [[output [$load getInst]] getNet]
            }
        }
    }
    return $best
}

# Register inputs that a cell reaches through logic
proc fanout_endpoints {inst} {
    set seen [dict create $inst 1]
    set found {}
    set todo [list $inst]
    while {[llength $todo]} {
        set todo [lassign $todo cell]
        foreach load [loads [[output $cell] getNet]] {
            set next [$load getInst]
            if {[sequential $next]} {
                lappend found $load
            } elseif {![dict exists $seen $next]} {
                dict set seen $next 1
                lappend todo $next
            }
        }
    }
    return $found
}

proc fanout_registers {inst} {
    return [lsort -unique [lmap load [fanout_endpoints $inst] {register_name [$load getInst]}]]
}

# Cells that feed nothing but the given input pin, directly or through
# each other
proc private_cone {pin} {
    set cone [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        set nets [list [$pin getNet]]
        dict for {inst flag} $cone {
            foreach input [inputs $inst] {
                lappend nets [$input getNet]
            }
        }
        foreach net $nets {
            set source [driver $net]
            if {$source eq "NULL"} continue
            set inst [$source getInst]
            if {[dict exists $cone $inst] || [sequential $inst]} continue
            set private 1
            foreach load [loads $net] {
                if {$load ne $pin && ![dict exists $cone [$load getInst]]} {
                    set private 0
                }
            }
            if {$private} {
                dict set cone $inst 1
                set changed 1
            }
        }
    }
    return [dict keys $cone]
}

# EDITS
# New cells stand on the site of an existing cell next to their loads and
# are legalized afterwards, with every other cell locked.
set added {}

proc add_cell {name master beside} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "Could not add $name"
    }
    $inst setLocation {*}[$beside getLocation]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "Could not add net $name"
    }
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# A new gate with its own output net, fed from the nearest copy of each input
proc add_gate {name master beside pins} {
    set inst [add_cell $name $master $beside]
    set net [add_net ${name}_net]
    dict for {pin input} $pins {
        connect $inst $pin [nearest_copy $input $inst]
    }
    connect $inst [[[output $inst] getMTerm] getName] $net
    return $net
}

# A new register takes the clock, reset and scan enable of a register of the
# same kind and goes into the scan chain ahead of it.
proc add_register {name template} {
    set master [[$template getMaster] getName]
    set inst [add_cell $name $master $template]
    foreach pin {CLK RESET_B SET_B SCE} {
        if {[$template findITerm $pin] ne "NULL"} {
            connect $inst $pin [pin_net $template $pin]
        }
    }
    connect $inst SCD [pin_net $template SCD]
    set q [add_net [register_name $inst]]
    connect $inst Q $q
    dict set ::registers [register_name $inst] $inst
    connect $template SCD $q
    # A gate copy clocks at most six registers and a free leaf at most 14.
    set leaf [pin_net $inst CLK]
    set sinks [llength [lsearch -all [lmap load [loads $leaf] {sequential [$load getInst]}] 1]]
    set gated [string match *sdlclkp* [[[[driver $leaf] getInst] getMaster] getName]]
    if {$sinks > ($gated ? 6 : 14)} {
        error "Leaf [$leaf getName] would clock $sinks registers"
    }
    puts "Added [register_name $inst] ($master) on clock [$leaf getName], with $sinks registers, ahead of [register_name $template] in its scan chain"
    return $inst
}

# Copies of the cells that only a template register's data input uses.
# Inputs from the registers named in substitutions are taken from their
# stand-ins, and the copy drives the new register's data input.
proc clone_data_cone {template register substitutions} {
    set pin [$template findITerm D]
    set cone [private_cone $pin]
    set copies [dict create]
    foreach inst $cone {
        set copy [add_cell [register_name $register]_[regsub {^.*/} [$inst getName] {}] [[$inst getMaster] getName] $inst]
        dict set copies $inst $copy
        set net [add_net [$copy getName]_net]
        connect $copy [[[output $inst] getMTerm] getName] $net
    }
    foreach inst $cone {
        set copy [dict get $copies $inst]
        foreach input [inputs $inst] {
            set net [$input getNet]
            set source [driver $net]
            if {$source ne "NULL" && [dict exists $copies [$source getInst]]} {
                set net [[output [dict get $copies [$source getInst]]] getNet]
            } else {
                set origin [source_register $net]
                if {$origin ne "NULL" && [dict exists $substitutions [register_name $origin]]} {
                    set net [nearest_copy [pin_net [register [dict get $substitutions [register_name $origin]]] Q] $copy]
                }
            }
            connect $copy [[$input getMTerm] getName] $net
        }
    }
    set top [[driver [$pin getNet]] getInst]
    connect $register D [[output [dict get $copies $top]] getNet]
    puts "Copied [llength $cone] cells of the data cone of [register_name $template] for [register_name $register]"
}

# Edits start from the global route, so that the router knows which nets
# change.
global_route -start_incremental

# GAIN HOLD REGISTER
# The commit loads gain_hold exactly as it loads gain_shift[0]: on a raw start
# of frame without HOLD, from the staged set when it passes its checks and
# to 0 when it does not. Both reset to 0, so the data cone of gain_shift[0],
# with staged_lms[1] in place of staged_lms[8], serves.
set template [register {frame_ctrl/gain_shift[0]}]
set gain_hold [add_register {frame_ctrl/gain_hold$_DFFE_PN0P_} $template]
clone_data_cone $template $gain_hold [dict create \
    {frame_ctrl/gain_shift[0]} frame_ctrl/gain_hold \
    {crossing/staged_lms[8]} {crossing/staged_lms[1]}]

# GAIN HOLD COPY
# Like the other parameters of nuc_lms, the hold has a copy on the pipeline
# clock, here beside pass_9, whose stage it gates.
set template [register update/pass_9]
set gain_hold_local [add_register {update/gain_hold_local$_DFF_P_} $template]
connect $gain_hold_local D [pin_net $gain_hold Q]
set hold [pin_net $gain_hold_local Q]

# GAIN SELECT
# update is the AND of valid_9, allow_9 and pass_9. Only the loads that lead
# to out_gain alone change over to gain_update, so that out_offset, the
# write-back and the adder path of g' keep their gates.
set stage_nine [lsort {update/allow_9 update/pass_9 update/valid_9}]
set update_gate NULL
foreach load [loads [pin_net [register update/valid_9] Q]] {
    set inst [$load getInst]
    set origins {}
    foreach input [inputs $inst] {
        set origin [source_register [$input getNet]]
        lappend origins [expr {$origin eq "NULL" ? "" : [register_name $origin]}]
    }
    if {[lsort $origins] eq $stage_nine} {
        set update_gate $inst
    }
}
if {$update_gate eq "NULL" || ![regexp {__nand3_} [[$update_gate getMaster] getName]]} {
    error "No nand3 of valid_9, allow_9 and pass_9"
}
set update_inverse [[output $update_gate] getNet]
puts "update is the inverse of [$update_inverse getName], driven by [$update_gate getName]"

set gate [add_cell update/gain_update_gate sky130_fd_sc_hd__nor2_1 $update_gate]
connect $gate A $update_inverse
connect $gate B $hold
set gain_update [add_net update/gain_update]
connect $gate Y $gain_update

set gate [add_cell update/gain_update_inverse_gate sky130_fd_sc_hd__or2_1 $update_gate]
connect $gate A $update_inverse
connect $gate B $hold
set gain_update_inverse [add_net update/gain_update_inverse]
connect $gate X $gain_update_inverse

set moved 0
set todo [list [list $update_inverse -1]]
while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry net sign
    foreach load [loads $net] {
        set inst [$load getInst]
        if {$inst in $added} continue
        set reached [fanout_registers $inst]
        set gains [lsearch -all -inline -glob $reached {update/out_gain\[*}]
        if {![llength $gains]} continue
        if {[llength $gains] == [llength $reached]} {
            connect $inst [[$load getMTerm] getName] [expr {$sign == 1 ? $gain_update : $gain_update_inverse}]
            incr moved
        } elseif {[polarity $inst] != 0} {
            lappend todo [list [[output $inst] getNet] [expr {$sign * [polarity $inst]}]]
        } else {
            error "[$inst getName] leads to out_gain and to [lindex [lsearch -all -inline -not -glob $reached {update/out_gain\[*}] 0]"
        }
    }
}
puts "Moved $moved loads of update that lead to out_gain alone"

# ID READ
# ID[15:8] goes from 1 to 2. Bit 8 of the read data register loses the term
# of an ID read and bit 9 gains it. The term is the register's load enable
# (psel without a completing access) with paddr[11:2] at zero. The read
# decoder of the register bank already holds the load enable and two nor4 of
# address bits, so the term takes them, with the bank's own copies of
# paddr[5:4], and no new load goes onto the long port nets.
set bit_8 [register {registers/apb_prdata[8]}]
set bit_9 [register {registers/apb_prdata[9]}]

# Ports or registers behind each input of a cell, through buffers
proc input_sources {inst} {
    set found [dict create]
    foreach input [inputs $inst] {
        set net [$input getNet]
        while {[set source [driver $net]] ne "NULL" && [polarity [$source getInst]] == 1} {
            set net [[lindex [inputs [$source getInst]] 0] getNet]
        }
        if {[set source [driver $net]] ne "NULL"} {
            set name [register_name [$source getInst]]
        } elseif {[llength [$net getBTerms]]} {
            set name [string map {\\ {}} [[lindex [$net getBTerms] 0] getName]]
        } else {
            set name [$net getName]
        }
        dict set found [[$input getMTerm] getName] $name
    }
    return $found
}

proc bank_cell {kind sources} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match registers/* [$inst getName]] || ![string match *__${kind}_* [[$inst getMaster] getName]]} continue
        if {[lsort [dict values [input_sources $inst]]] eq [lsort $sources]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] cells $kind of $sources in the register bank"
    }
    return [lindex $found 0]
}

set low_zero [bank_cell nor4 {apb_paddr[10] apb_paddr[11] apb_paddr[2] apb_paddr[3]}]
set middle_zero [bank_cell nor4 {apb_paddr[6] apb_paddr[7] apb_paddr[8] apb_paddr[9]}]
set enable [bank_cell a21boi {apb_penable registers/apb_pready apb_psel}]
if {[dict get [input_sources $enable] B1_N] ne "apb_psel"} {
    error "[$enable getName] is not the load enable"
}
set nand_45 [bank_cell nand2 {apb_paddr[4] apb_paddr[5]}]
set address [dict create]
foreach input [inputs $nand_45] {
    dict set address [dict get [input_sources $nand_45] [[$input getMTerm] getName]] [$input getNet]
}
puts "ID term from [$low_zero getName], [$middle_zero getName], [$enable getName] and the inputs of [$nand_45 getName]"

set id_address [add_gate registers/id_address sky130_fd_sc_hd__and4bb_1 $bit_8 [dict create \
    A_N [dict get $address {apb_paddr[4]}] B_N [dict get $address {apb_paddr[5]}] \
    C [[output $low_zero] getNet] D [[output $middle_zero] getNet]]]
set id_read [add_gate registers/id_read sky130_fd_sc_hd__and2_1 $bit_8 [dict create \
    A $id_address B [[output $enable] getNet]]]

set data_8 [add_gate registers/id_data_8 sky130_fd_sc_hd__and2b_1 $bit_8 [dict create \
    A_N $id_read B [pin_net $bit_8 D]]]
connect $bit_8 D $data_8
set data_9 [add_gate registers/id_data_9 sky130_fd_sc_hd__or2_1 $bit_9 [dict create \
    A [pin_net $bit_9 D] B $id_read]]
connect $bit_9 D $data_9
puts "Added [llength $added] cells"

# REPAIR
# Only the nets that the edits touched may change, and only new cells may
# take another size. Every other net is held, and so is every old cell that
# drives a touched net. Old loads stay free, since a buffer in front of them
# moves their pins.
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set touched [$iterm getNet] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
        dict set touched $net 1
    }
}
puts "The edits touched [dict size $touched] nets"
foreach net [dict keys $touched] {
    puts "  touched [$net getName] ([llength [$net getITerms]] pins)"
}

set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched $net] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set held_cells {}
foreach net [dict keys $touched] {
    set source [driver $net]
    if {$source eq "NULL"} continue
    set inst [$source getInst]
    if {$inst ni $added && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}

# The edits leave the extracted parasitics of the touched nets stale. Repair
# stopped on an inconsistent parasitics state (EST-0104) with estimates from
# the global route after the edits, so it works on placement estimates,
# which read slower than the extracted wires. The routed result is extracted
# again after the routing sessions.
estimate_parasitics -placement
report_figures edited
repair_design -slew_margin 30 -cap_margin 20 -verbose
set hold_margin 0.08
repair_timing -hold -hold_margin $hold_margin -verbose

foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::placed_before $name] && [lindex [dict get $::placed_before $name] 0] ne [[$inst getMaster] getName]} {
        error "Repair resized $name, a cell of release 1.4"
    }
}

# TOUCHED PATHS
# Every register input behind a new cell, and every one on a touched net
set endpoints [dict create]
foreach net [dict keys $touched] {
    foreach load [loads $net] {
        if {[sequential [$load getInst]]} {
            dict set endpoints [[$load getInst] getName]/[[$load getMTerm] getName] 1
        }
    }
}
foreach inst $added {
    foreach load [fanout_endpoints $inst] {
        dict set endpoints [[$load getInst] getName]/[[$load getMTerm] getName] 1
    }
}
set endpoints [lmap name [dict keys $endpoints] {
    if {[string match */CLK $name] || [string match */GATE $name]} continue
    get_pins $name
}]
puts "[llength $endpoints] register inputs behind new cells and touched nets"
report_checks -path_delay max -to $endpoints -group_path_count 1000 -endpoint_path_count 1 -format end
report_checks -path_delay min -to $endpoints -group_path_count 1000 -endpoint_path_count 1 -format end
report_figures repair

# LEGALIZATION AND GLOBAL ROUTE
legalize_changed

clear_touched_nets

# CLEAR SITES
# A new cell on a site under li1 or met1 wires of a net that keeps its wire
# can only be reached by moving those wires, and in r26 the router rerouted
# 45 untouched nets beside the new pins. Each such cell moves to the nearest
# run of free sites whose footprint, widened by 0.2 um, meets no li1 or met1
# shape, with a free site on either side. The touched nets have no wires by
# now, so every wire left is one that the routing sessions hold.
source flow/trunk_hold.tcl
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $::placed_before [$inst getName]]} {
        lappend new_cells $inst
    }
}
set margin [ord::microns_to_dbu 0.2]
set search [ord::microns_to_dbu 40]

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set windows [lmap inst $new_cells {
    lassign [box_of $inst] x0 y0 x1 y1
    list [expr {$x0 - $search}] [expr {$y0 - $search}] [expr {$x1 + $search}] [expr {$y1 + $search}]
}]

proc in_windows {box} {
    foreach window $::windows {
        if {[overlaps $box $window]} {
            return 1
        }
    }
    return 0
}

set wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni {li1 met1}} continue
                set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                if {[in_windows $rect]} {
                    lappend wires $rect
                }
            }
        } else {
            lassign $shape kind layer x0 y0 x1 y1
            if {[$layer getName] ni {li1 met1}} continue
            set rect [list $x0 $y0 $x1 $y1]
            if {[in_windows $rect]} {
                lappend wires $rect
            }
        }
    }
}
set cells {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} continue
    set box [box_of $inst]
    if {[in_windows $box]} {
        lappend cells $box
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[in_windows $rect]} {
        lappend cells $rect
    }
}
puts "[llength $wires] li1 and met1 shapes and [llength $cells] cells near the new cells"

proc clear {box} {
    lassign $box x0 y0 x1 y1
    set wide [list [expr {$x0 - $::margin}] [expr {$y0 - $::margin}] [expr {$x1 + $::margin}] [expr {$y1 + $::margin}]]
    foreach wire $::wires {
        if {[overlaps $wide $wire]} {
            return 0
        }
    }
    return 1
}

# The nearest clear origin in one row, or an empty list
proc nearest_in_row {row width target} {
    set site [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set bottom [$row_box yMin]
    set top [$row_box yMax]
    set wide_bottom [expr {$bottom - $::margin}]
    set wide_top [expr {$top + $::margin}]
    # Origins that a cell or a wire rules out
    set forbidden {}
    foreach box $::cells {
        lassign $box x0 y0 x1 y1
        if {$y0 < $top && $bottom < $y1} {
            lappend forbidden [list [expr {$x0 - $width - $site}] [expr {$x1 + $site}]]
        }
    }
    foreach box $::wires {
        lassign $box x0 y0 x1 y1
        if {$y0 < $wide_top && $wide_bottom < $y1} {
            lappend forbidden [list [expr {$x0 - $::margin - $width}] [expr {$x1 + $::margin}]]
        }
    }
    set first [$row_box xMin]
    set last [expr {[$row_box xMax] - $width}]
    # Free stretches of origins between the forbidden open intervals
    set stretches {}
    set free_from $first
    foreach span [lsort -integer -index 0 $forbidden] {
        lassign $span low high
        lappend stretches [list $free_from [expr {min($low, $last)}]]
        set free_from [expr {max($free_from, $high)}]
    }
    lappend stretches [list $free_from $last]
    set best {}
    set best_distance 1e30
    foreach stretch $stretches {
        lassign $stretch low high
        set left [expr {$first - (($first - $low) / $site) * $site}]
        set right [expr {$first + (($high - $first) / $site) * $site}]
        if {$left > $right} continue
        foreach x [list [expr {$first + (($target - $first) / $site) * $site}] \
                       [expr {$first - (($first - $target) / $site) * $site}]] {
            set x [expr {min(max($x, $left), $right)}]
            if {abs($x - $target) < $best_distance} {
                set best $x
                set best_distance [expr {abs($x - $target)}]
            }
        }
    }
    if {$best eq ""} {
        return {}
    }
    return [list $best $bottom [$row getOrient]]
}

set moves 0
set kept {}
set moving {}
foreach inst $new_cells {
    if {[clear [box_of $inst]]} {
        lappend kept $inst
        lappend cells [box_of $inst]
    } else {
        lappend moving $inst
    }
}
foreach inst $moving {
    lassign [$inst getLocation] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_distance 1e30
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_distance [expr {abs([$row_box yMin] - $target_y)}]
        if {$row_distance > $search || $row_distance >= $best_distance} continue
        set found [nearest_in_row $row $width $target_x]
        if {![llength $found]} continue
        set distance [expr {abs([lindex $found 0] - $target_x) + $row_distance}]
        if {$distance < $best_distance} {
            set best $found
            set best_distance $distance
        }
    }
    if {![llength $best]} {
        error "No clear site within [ord::dbu_to_microns $search] um of [$inst getName]"
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    if {![clear [box_of $inst]]} {
        error "[$inst getName] is not clear at $x $y"
    }
    lappend cells [box_of $inst]
    incr moves
    puts [format "Moved %s %.2f um to a clear site" [$inst getName] [ord::dbu_to_microns $best_distance]]
}
puts "[llength $kept] new cells stood clear, $moves moved to clear sites"
check_placement -verbose

# The routing sessions hold every net but the touched ones, and learn the new
# cells from this list.
set list [open $::env(RESULTS_DIR)/5_eco_new_cells.txt w]
puts $list [join [lmap inst $new_cells {$inst getName}] \n]
close $list

# A gate copy reaches its registers within 100 um and a free leaf within 150 um.
foreach inst [list $gain_hold $gain_hold_local] {
    set leaf [[driver [pin_net $inst CLK]] getInst]
    set reach [expr {[string match *sdlclkp* [[$leaf getMaster] getName]] ? 100 : 150}]
    lassign [$inst getLocation] x y
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
    if {$distance > $reach} {
        error "[register_name $inst] stands $distance um from its leaf [$leaf getName]"
    }
    puts [format "%s stands %.1f um from its leaf %s" [register_name $inst] $distance [$leaf getName]]
}
global_route -end_incremental -allow_congestion -congestion_iterations 15 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_gain_hold.rpt

# Routing runs in sessions of its own (eco/gain_hold_route.tcl).
write_db $::env(RESULTS_DIR)/5_eco_placed.odb
