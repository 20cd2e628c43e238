# ROUTING SESSIONS
# Each detailed route runs in an OpenROAD session of its own, as in release
# 1.4's round, so that a route stopped by DRT-1231 leaves nothing behind.
set work_dir $::env(OBJECTS_DIR)/eco_route
file delete -force $work_dir
file mkdir $work_dir
set session_count 0

proc route_session {input output antennas clear clear_nets} {
    set stem $::work_dir/session_[incr ::session_count]
    set names [open $stem.clear w]
    puts $names [join $clear \n]
    close $names
    set names [open $stem.clear_nets w]
    puts $names [join $clear_nets \n]
    close $names
    set ::env(ECO_ROUTE_INPUT) $input
    set ::env(ECO_ROUTE_OUTPUT) $output
    set ::env(ECO_ROUTE_CLEAR) $stem.clear
    set ::env(ECO_ROUTE_CLEAR_NETS) $stem.clear_nets
    set ::env(ECO_ROUTE_ANTENNAS) $antennas
    puts "Routing session [file tail $stem]: [file tail $input] to [file tail $output], antennas $antennas, [llength $clear] cells and [llength $clear_nets] nets cleared"
    set failed [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
                           eco/gain_hold_route_session.tcl >& $stem.log}]
    set log [open $stem.log]
    set text [read $log]
    close $log
    foreach line [split $text \n] {
        if {[regexp {^\[(ERROR|WARNING DRT-0352|INFO DRT-0199)|^Cleared|^Held|^Took} $line]} {
            puts "  $line"
        }
    }
    if {!$failed && [file exists $output.result]} {
        set result [open $output.result]
        set figures [read $result]
        close $result
        if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
                        eco/gain_hold_route_check.tcl >& $stem.check.log}] || ![file exists $output.check.result]} {
            error "Check of routing session [file tail $stem] failed, see $stem.check.log"
        }
        set result [open $output.check.result]
        set found [string trim [read $result]]
        close $result
        puts "  check after release: $found violations"
        dict incr figures violations $found
        puts "  $figures"
        return $figures
    }
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        return [list missing_access [string range $pin 0 [string last / $pin]-1]]
    }
    error "Routing session [file tail $stem] failed, see $stem.log"
}

# A pin without access point clears its cell's nets and the session starts
# again from the same input, as in release 1.4's round. Violations between
# the new wires and held ones clear the held nets that the router names, and
# the session starts again. There is no fallback to a whole-block route,
# which would reroute every net.
proc nets_in_violations {report} {
    set file [open $report]
    set names {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[string match net:* $source]} {
                    lappend names [string range $source 4 end]
                }
            }
        }
    }
    close $file
    return [lsort -unique $names]
}

proc route_with_retries {input output antennas} {
    set clear {}
    set clear_nets {}
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        set figures [route_session $input $output $antennas $clear $clear_nets]
        if {[dict exists $figures missing_access]} {
            lappend clear [dict get $figures missing_access]
            continue
        }
        if {[dict get $figures violations] == 0} {
            return $figures
        }
        set found [nets_in_violations $output.drc.rpt]
        set more {}
        foreach name $found {
            if {$name ni $clear_nets} {
                lappend more $name
            }
        }
        if {![llength $more]} {
            error "[dict get $figures violations] routing violations name no net that a new session could clear"
        }
        puts "  [dict get $figures violations] violations, nets in the way: [join $more {, }]"
        lappend clear_nets {*}$more
    }
    error "Five routing sessions left violations or pins without access point"
}

# FIRST ROUTE
set routed $work_dir/routed_0.odb
set figures [route_with_retries $::env(RESULTS_DIR)/5_eco_placed.odb $routed 0]

# ANTENNA ROUNDS
set round 0
while {[dict get $figures antenna_nets] > 0 && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    incr round
    set next $work_dir/routed_$round.odb
    set figures [route_with_retries $routed $next 1]
    set routed $next
}

# ROUTING CHECKS
if {[dict get $figures antenna_nets] > 0} {
    error "ECO left [dict get $figures antenna_nets] nets with antenna violations"
}
if {![dict get $figures routed]} {
    error "ECO left unrouted nets"
}
if {[dict get $figures violations] > 0} {
    error "ECO left [dict get $figures violations] routing violations"
}
file copy -force $routed $::env(RESULTS_DIR)/5_eco_routed.odb
file copy -force $routed.drc.rpt $::env(REPORTS_DIR)/5_eco_drc.rpt
puts "ECO routed after $session_count sessions and $round antenna rounds"
