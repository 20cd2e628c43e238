# EXTRACTION
# Each corner is extracted from the database on disk in a session of its
# own, with sign-off's rules and via resistances, so that the calling
# session never holds RC segments.
proc extract_corners {database label} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    set sessions {}
    foreach corner {slow fast} bound {max min} {
        set stem $::extraction_dir/${label}_$corner
        set script [open $stem.tcl w]
        puts $script "read_db $database"
        puts $script {foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}}
        puts $script "define_process_corner -ext_model_index 0 X"
        puts $script "extract_parasitics -ext_model_file $rules.$bound.calibre"
        puts $script "write_spef $stem.spef"
        close $script
        lappend sessions [open "|$::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 1 $stem.tcl >& $stem.log" w]
    }
    foreach session $sessions {
        close $session
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::extraction_dir/${label}_$corner.spef
    }
}

# Violators
proc violators {args} {
    sta::redirect_string_begin
    report_check_types {*}$args -violators -max_count 1000000 -no_line_splits
    return [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
}

# Worst slack and violators per corner
proc report_figures {label} {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set hold_ends [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
                           -group_path_count 1000000 -endpoint_path_count 1]
        puts [format "ECO %-6s %-4s setup_wns %.3f hold_wns %.3f hold_endpoints %d slew_violators %d capacitance_violators %d" \
                  $label $corner \
                  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                  [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                  [llength $hold_ends] \
                  [violators -max_slew -scenes $corner] \
                  [violators -max_capacitance -scenes $corner]]
        report_checks -path_delay min_max -scenes $corner -group_path_count 3 -format end
    }
}

# CONNECTIVITY
# Every net of the extracted result must reach a driver and at least one load,
# since a wire cut off from its pins still passes the router's own checks.
proc open_nets {spef} {
    set names [dict create]
    set open {}
    set net ""
    set state map
    set file [open $spef]
    while {[gets $file line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set net [lindex $line 1]
            set state net
        } elseif {$state eq "map"} {
            if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
                dict set names *$index $name
            }
        } elseif {$line eq "*CONN"} {
            set state conn
            set terminals 0
            set drivers 0
        } elseif {$state eq "conn" && [regexp {^\*([PI]) \S+ ([IOB])} $line -> kind direction]} {
            incr terminals
            if {($kind eq "P" && $direction eq "I") || ($kind eq "I" && $direction eq "O")} {
                incr drivers
            }
        } elseif {$state eq "conn"} {
            if {$terminals < 2 || $drivers != 1} {
                lappend open [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
            }
            set state net
        }
    }
    close $file
    return $open
}
