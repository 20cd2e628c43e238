read_db $::env(ECO_ROUTE_OUTPUT)
set block [ord::get_db_block]
source flow/trunk_hold.tcl

# CHECK AFTER RELEASE
# In r27 the router counted no violation, yet sign-off's routing check and
# the DRC deck found a met3 spacing error between a new via pad and a held
# one. The same checker within the routing session, after the held nets were
# released, found nothing either, so the area of each routed net is checked
# here on the database as written, with every net an ordinary wire. Markers
# between old wires alone, which release 1.4 has too where the trunk rule's
# wider wires read as default ones, are not counted.
set list [open $::env(ECO_ROUTE_OUTPUT).routed]
set routed_names [split [string trim [read $list]] \n]
close $list
set report [open $::env(ECO_ROUTE_OUTPUT).drc.rpt a]
set margin 1000
set violations 0
foreach name $routed_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "No routed net $name"
    }
    if {[$net getWire] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach shape [wire_shapes [$net getWire]] {
        lassign $shape kind first x0 y0 x1 y1
        if {$kind eq "via"} {
            set x1 $x0
            set y1 $y0
        }
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    set file $::env(ECO_ROUTE_OUTPUT).check.rpt
    drt::check_drc -box $box -output_file $file -marker_name released
    set check [open $file]
    set text [read $check]
    close $check
    set count 0
    foreach entry [regexp -all -inline -line {^violation type:[^\n]*\n(?:[ \t][^\n]*\n?)*} $text] {
        set ours 0
        foreach source [regexp -all -inline {\S+} [lindex [regexp -inline -line {^\s*srcs:(.*)$} $entry] 1]] {
            if {[string match net:* $source] && [string range $source 4 end] in $routed_names} {
                set ours 1
            }
        }
        if {$ours} {
            puts -nonewline $report $entry
            incr count
        }
    }
    if {$count} {
        puts "Released wires of $name: $count violations"
        incr violations $count
    }
}
close $report
puts "Checked the areas of [llength $routed_names] routed nets, $violations violations"
set result [open $::env(ECO_ROUTE_OUTPUT).check.result w]
puts $result $violations
close $result
