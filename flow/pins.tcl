set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]

proc port_order { port } {
  set fields {tdata tkeep tvalid tready tuser tlast}
  regexp {^[a-z_]+_(t[a-z]+)(\[(\d+)\])?$} $port -> field - bit
  if { $bit eq "" } {
    set bit 0
  }
  return [expr { [lsearch $fields $field] * 1000 + $bit }]
}

proc ports_matching { pattern } {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp $pattern [$bterm getName]] } {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

# SOUTH EDGE
# The streams stand west to east in port-list order, each bus contiguous and in bit order.
set streams {s_raw s_coef s_prev s_prevbin m_pix m_coef m_bin}
set corner 30.0
set stream_gap 20.0
set placed {}
set pin_count 0
foreach stream $streams {
  set ports [ports_matching "^${stream}_t(data|keep|valid|ready|user|last)(\\\[\\d+\\\])?\$"]
  set ports [lsort -command {apply {{a b} { expr { [port_order $a] - [port_order $b] } }}} $ports]
  dict set stream_ports $stream $ports
  incr pin_count [llength $ports]
  lappend placed {*}$ports
}
set pitch [expr { ($die_width - 2 * $corner - ([llength $streams] - 1) * $stream_gap) / $pin_count }]
set x $corner
foreach stream $streams {
  set ports [dict get $stream_ports $stream]
  set x_end [expr { $x + [llength $ports] * $pitch }]
  set_io_pin_constraint -pin_names $ports -region [format "bottom:%.2f-%.2f" $x $x_end] -group -order
  set x [expr { $x_end + $stream_gap }]
}

# WEST EDGE
# APB and irq stand north, beside the register bank, then clocks and resets, then scan.
set west_groups [list \
  0.62 0.95 {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr irq} \
  0.44 0.56 {clk_apb rst_apb_n clk_pix rst_pix_n} \
  0.15 0.40 {scan_en test_mode scan_in scan_out}]
foreach {low high names} $west_groups {
  set ports {}
  foreach name $names {
    lappend ports {*}[lsort -dictionary [ports_matching "^$name\(\\\[\\d+\\\])?\$"]]
  }
  lappend placed {*}$ports
  set_io_pin_constraint -pin_names $ports \
    -region [format "left:%.2f-%.2f" [expr { $low * $die_height }] [expr { $high * $die_height }]]
}

foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    utl::error FLW 902 "Port [$bterm getName] has no side in pins.tcl"
  }
}

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2
