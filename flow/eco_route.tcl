# ROUTING SESSIONS
# Every detailed route of the round runs in an OpenROAD session of its own,
# a trunk phase and a signal phase for each routing session.
# After DRT-1231 the router keeps the wires of the failed attempt in memory,
# and a second detailed_route in the same session routed on top of them: the
# round of r11 then left 11,064 violations, most of them trunk nets against
# their own shapes. A new session reads the database as it was before the
# attempt, with the failing cell's nets cleared of wire.
set work_dir $::env(OBJECTS_DIR)/eco_route
file delete -force $work_dir
file mkdir $work_dir
set session_count 0

proc route_session {input output antennas all clear {nets {}}} {
    set stem $::work_dir/session_[incr ::session_count]
    set names [open $stem.clear w]
    puts $names [join $clear \n]
    close $names
    set names [open $stem.nets w]
    puts $names [join $nets \n]
    close $names
    set ::env(ECO_ROUTE_CLEAR) $stem.clear
    set ::env(ECO_ROUTE_ANTENNAS) $antennas
    set ::env(ECO_ROUTE_ALL) $all
    set ::env(ECO_ROUTE_CLEAR_NETS) $stem.nets
    puts "Routing session [file tail $stem]: [file tail $input] to [file tail $output], antennas $antennas, all wires $all, [llength $clear] cells and [llength $nets] nets cleared"
    foreach {phase source target} [list trunk $input $stem.trunk.odb signal $stem.trunk.odb $output] {
        set ::env(ECO_ROUTE_PHASE) $phase
        set ::env(ECO_ROUTE_INPUT) $source
        set ::env(ECO_ROUTE_OUTPUT) $target
        file delete -force $target.result
        set failed [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
                               flow/eco_route_session.tcl >& $stem.$phase.log}]
        set log [open $stem.$phase.log]
        set text [read $log]
        close $log
        foreach line [split $text \n] {
            if {[regexp {^\[(ERROR|WARNING DRT-0352|INFO DRT-0199)|^Cleared|^Trunk nets without|^Set aside} $line]} {
                puts "  $phase: $line"
            }
        }
        if {!$failed && [file exists $target.result]} {
            set result [open $target.result]
            set figures [read $result]
            close $result
            puts "  $phase: $figures"
            if {$phase eq "signal"} {
                file delete -force $stem.trunk.odb
                return $figures
            }
            continue
        }
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            file delete -force $stem.trunk.odb
            return [list missing_access [string range $pin 0 [string last / $pin]-1]]
        }
        error "Routing session [file tail $stem] failed in its $phase phase, see $stem.$phase.log"
    }
}

proc violation_nets {report} {
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni $nets} {
                lappend nets $name
            }
        }
    }
    close $file
    return $nets
}

# Incremental route, then the whole block
# A pin without access point clears its cell's nets and the session starts
# again from the same input. The nets named in violations that an
# incremental route kept are cleared once and routed afresh, since the
# router repairs a wire it keeps only within its own search window: in r30
# a met4 spacing error within ring/read_address_q[1] outlived 64 iterations
# of the signal route and the round's first session. Should that not
# converge, every signal wire is cleared and the block is routed anew on the
# round's guides.
proc route_with_retries {input output antennas} {
    set clear {}
    set nets {}
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
        set figures [route_session $input $output $antennas 0 $clear $nets]
        if {[dict exists $figures missing_access]} {
            lappend clear [dict get $figures missing_access]
            continue
        }
        if {[dict get $figures violations] == 0} {
            return $figures
        }
        if {![llength $nets]} {
            set nets [violation_nets $output.drc.rpt]
            if {[llength $nets]} {
                continue
            }
        }
        break
    }
    set figures [route_session $input $output $antennas 1 {}]
    if {[dict exists $figures missing_access]} {
        error "Whole-block route stopped on a pin without access point in [dict get $figures missing_access]"
    }
    return $figures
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
