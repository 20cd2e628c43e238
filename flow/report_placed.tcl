# Placed timing at the slow corner alone, as sign-off reads it, in its func mode.
set ::env(SIGNOFF_MODE) func
foreach lib [concat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  [glob $::env(GRADE_DIR)/sky130_sram_*.lib]] {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(PLACED_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# BY UNIT
# Endpoints are grouped by the first level of their instance name, ports by
# their stream, and cells of the top level together.
proc unit_of { pin } {
  if { [get_property $pin is_port] } {
    set port [get_full_name $pin]
    if { ![regexp {^([sm]_[a-z]+)_t} $port -> unit] } {
      regexp {^[a-z]+} $port unit
    }
    return "port:$unit"
  }
  set path [split [get_full_name [get_cells -of_objects $pin]] /.]
  return [expr { [llength $path] > 1 ? [lindex $path 0] : "(top)" }]
}

set worst [dict create]
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
  set slack [get_property $path slack]
  set end [get_property $path endpoint]
  set unit [unit_of $end]
  if { ![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0] } {
    dict set worst $unit [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $end]]
  }
  if { $slack < 0 } {
    dict incr failing $unit
  } else {
    dict incr failing $unit 0
  }
}

puts "Worst setup slack by unit at ss_100C_1v60, func mode, placed parasitics"
puts [format "%-22s %9s %7s  %s" unit "slack ns" failing "worst path"]
foreach entry [lsort -real -index 1 [lmap unit [dict keys $worst] { list $unit [lindex [dict get $worst $unit] 0] }]] {
  set unit [lindex $entry 0]
  lassign [dict get $worst $unit] slack from to
  puts [format "%-22s %9.3f %7d  %s -> %s" $unit $slack [dict get $failing $unit] $from $to]
}

puts ""
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3
