# ONE CORNER A SESSION
# With both corners loaded, a model written for the fast corner took the
# slow corner's delays, so each session knows its own corner alone.
set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set memory_libraries [glob -nocomplain $::env(GRADE_DIR)/sky130_sram_*.lib]
if {[llength $memory_libraries] != 2} {
    error "expected two SRAM libraries in $::env(GRADE_DIR), found [llength $memory_libraries]"
}
foreach file $memory_libraries {
    read_liberty $file
}
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The model takes neither the driving cells, which would be counted into
# every arc, nor the port budgets, so both are left out of a copy of the
# SDC. The ports are timed at zero delay below instead.
set source [open $::env(HANDOFF_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
puts "handoff: $dropped driving cell and port delay commands left out of the model's constraints"
set copy $::env(HANDOFF_WORK)/model_constraints_$corner.sdc
set channel [open $copy w]
puts $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(GRADE_TCL) $::env(GRADE_DIR)/grade.tcl
read_sdc $copy
set_propagated_clock [all_clocks]

# PORT PATHS AND MACROS
# The model's header says that no port arc passes through an SRAM, which
# holds while every port is registered.
set macro_inputs {}
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend macro_clocks $pin
        } else {
            lappend macro_inputs $pin
        }
    }
}
set into [find_timing_paths -from [all_inputs -no_clocks] -to $macro_inputs -unconstrained -group_path_count 1]
set out_of [find_timing_paths -from $macro_clocks -to [all_outputs] -unconstrained -group_path_count 1]
if {[llength $into] || [llength $out_of]} {
    error "port paths through SRAM macros, [llength $into] in and [llength $out_of] out"
}
puts "handoff: no port path reaches an SRAM macro ([llength $macro_inputs] inputs and [llength $macro_clocks] clock pins)"

# MODEL
set raw_model $::env(HANDOFF_WORK)/model_raw_$corner.lib
write_timing_model -library_name transom_nuc_$corner -cell_name transom_nuc $raw_model

# DERATED ARCS
# write_timing_model leaves set_timing_derate out of every arc. Each arc of
# a clocked port is therefore timed again here, with the grade's derates,
# at the model's own loads and without uncertainty, and the model's values
# are replaced with these. Setup counts late data against the early clock,
# hold the reverse, and clock-to-output and its transition are timed both
# late and early, with the load outside the port as the table's index.
set related {}
set loads {}
set pin ""
set channel [open $raw_model]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        continue
    }
    if {$pin ne "" && [regexp {related_pin : "(\w+)"} $line -> clock]} {
        dict set related $pin $clock
    }
    if {$pin ne "" && ![dict exists $loads $pin] && [regexp {index_1\("([^"]+)"\)} $line -> values]} {
        dict set loads $pin [split [string map {" " ""} $values] ,]
    }
}
close $channel

set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
set clocked_inputs {}
set clocked_outputs {}
dict for {port clock} $related {
    if {$port in {rst_pix_n rst_apb_n}} {
        continue
    }
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "input"} {
        set_input_delay 0.0 -clock $clock [get_ports $port]
        lappend clocked_inputs $port
    } else {
        set_output_delay 0.0 -clock $clock [get_ports $port]
        lappend clocked_outputs $port
    }
}

proc worst_slack {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $ends]} {
        error "no path for find_timing_paths $args"
    }
    return [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}

set rows {}
foreach port $clocked_inputs {
    set period [get_property [get_clocks [dict get $related $port]] period]
    foreach edge {rise fall} {
        set from [get_ports $port]
        lappend rows [list $port setup $edge - [expr {$period - [worst_slack -${edge}_from $from -path_delay max]}]]
        lappend rows [list $port hold $edge - [expr {-[worst_slack -${edge}_from $from -path_delay min]}]]
    }
}

# A port load set after the parasitics is timed with the previous load
# until they are read again, so they are read again for each load step.
set steps [lsort -unique [lmap port $clocked_outputs {llength [dict get $loads $port]}]]
if {[llength $steps] != 1} {
    error "the model's output tables differ in length: $steps"
}
for {set step 0} {$step < $steps} {incr step} {
    foreach port $clocked_outputs {
        set_load -pin_load [lindex [dict get $loads $port] $step] [get_ports $port]
    }
    read_spef $::env(HANDOFF_SPEF)
    foreach port $clocked_outputs {
        set period [get_property [get_clocks [dict get $related $port]] period]
        set load [lindex [dict get $loads $port] $step]
        foreach edge {rise fall} {
            set to [get_ports $port]
            lappend rows [list $port late $edge $load [expr {$period - [worst_slack -${edge}_to $to -path_delay max]}]]
            lappend rows [list $port early $edge $load [worst_slack -${edge}_to $to -path_delay min]]
            lappend rows [list $port late_slew $edge $load [get_property $to slew_max_$edge]]
            lappend rows [list $port early_slew $edge $load [get_property $to slew_min_$edge]]
        }
    }
}
set channel [open $::env(HANDOFF_WORK)/model_arcs_$corner.txt w]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
puts "handoff: [llength $clocked_inputs] inputs and [llength $clocked_outputs] outputs timed with derates, [llength $rows] values"
