source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach wrapper $::wrappers {
  dict set macros $wrapper [macro_of $wrapper]
}
set halo $::macro_halo

# WRAPPER FLOPS
# Every address, data and control pin is driven straight from a wrapper flop,
# and dout1 drives at most 27.6 fF, so those flops are placed next to their
# pins before global placement and held there. The placer below is a plain
# nearest-free-site search over the rows left after the taps.
set ::site_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::site_rows [list $row [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
set ::occupied [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_spot { target_x target_y width height } {
  set candidates {}
  foreach entry $::site_rows {
    set y [lindex $entry 1]
    lappend candidates [list [expr { abs($y + $height / 2 - $target_y) }] {*}$entry]
  }
  set best {}
  set best_cost inf
  foreach entry [lsort -real -index 0 $candidates] {
    lassign $entry dy row y row_x0 row_x1 step
    if { $dy >= $best_cost } {
      break
    }
    set taken {}
    if { [dict exists $::occupied $y] } {
      set taken [lsort -integer -index 0 [dict get $::occupied $y]]
    }
    set start $row_x0
    foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
      lassign $span busy_x0 busy_x1
      set stop [expr { min($busy_x0, $row_x1) }]
      if { $stop - $start >= $width } {
        set x [expr { max($start, min($stop - $width, round($target_x - $width / 2.0))) }]
        set x [expr { $row_x0 + int(ceil(($x - $row_x0) / double($step))) * $step }]
        if { $x + $width > $stop } {
          set x [expr { $x - $step }]
        }
        set cost [expr { abs($x + $width / 2 - $target_x) + $dy }]
        if { $x >= $start && $cost < $best_cost } {
          set best [list $row $x $y]
          set best_cost $cost
        }
      }
      set start [expr { max($start, $busy_x1) }]
    }
  }
  return $best
}

proc pin_flops { macro prefix } {
  set captures {}
  set launches {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { $inst ne $macro && [[$inst getMaster] isSequential]
           && [string first $prefix [$inst getName]] == 0 } {
        if { [$iterm isOutputSignal] } {
          lappend captures [list $inst $iterm]
        } else {
          lappend launches [list $inst $iterm]
        }
      }
    }
  }
  return [concat $captures $launches]
}

set wrapper_flops {}
foreach {wrapper macro} $macros {
  set prefix [string range [$macro getName] 0 end-5]
  lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
  foreach pair [pin_flops $macro $prefix] {
    lassign $pair inst iterm
    if { [lsearch -exact $wrapper_flops $inst] >= 0 } {
      [$iterm getNet] setDoNotTouch 1
      continue
    }
    set pin [$iterm getBBox]
    set px [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set py [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    # Aim just outside the halo, straight out from the macro edge that holds the pin.
    set reach [expr { round(($halo + 1.0) * $dbu) }]
    set edges [list \
      [expr { abs([um $px] - $mx0) }] [list [expr { round($mx0 * $dbu) - $reach }] $py] \
      [expr { abs([um $px] - $mx1) }] [list [expr { round($mx1 * $dbu) + $reach }] $py] \
      [expr { abs([um $py] - $my0) }] [list $px [expr { round($my0 * $dbu) - $reach }]] \
      [expr { abs([um $py] - $my1) }] [list $px [expr { round($my1 * $dbu) + $reach }]]]
    set nearest [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    set master [$inst getMaster]
    set spot [free_spot {*}$nearest [$master getWidth] [$master getHeight]]
    if { $spot eq {} } {
      utl::error FLW 906 "No free site near [$iterm getMTerm] of [$macro getName]"
    }
    lassign $spot row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    # No buffer may stand between a macro pin and its flop.
    [$iterm getNet] setDoNotTouch 1
    dict lappend ::occupied $y [list $x [expr { $x + [$master getWidth] }]]
    lappend wrapper_flops $inst
  }
}
puts "Placed [llength $wrapper_flops] wrapper flops beside their macro pins"

# CHANNELS
# Soft blockages keep logic out of the channels between macros, except where
# the wrapper flops stand, so that routes can still leave the macro pins.
set widest_channel 200.0
set flop_margin 10.0
set blockages 0
foreach {wrapper inst} $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach {other other_inst} $macros {
    lassign [box_um [$other_inst getBBox]] u0 v0 u1 v1
    if { $u0 > $x1 && $u0 - $x1 <= $widest_channel && min($y1, $v1) > max($y0, $v0) } {
      set channel [list $x1 [expr { max($y0, $v0) }] $u0 [expr { min($y1, $v1) }] y]
    } elseif { $v0 > $y1 && $v0 - $y1 <= $widest_channel && min($x1, $u1) > max($x0, $u0) } {
      set channel [list [expr { max($x0, $u0) }] $y1 [expr { min($x1, $u1) }] $v0 x]
    } else {
      continue
    }
    lassign $channel c0 d0 c1 d1 axis
    set held {}
    foreach flop $wrapper_flops {
      lassign [box_um [$flop getBBox]] f0 g0 f1 g1
      if { $f1 > $c0 && $f0 < $c1 && $g1 > $d0 && $g0 < $d1 } {
        lappend held [expr { $axis eq "x" ? [list $f0 $f1] : [list $g0 $g1] }]
      }
    }
    set start [expr { $axis eq "x" ? $c0 : $d0 }]
    set end [expr { $axis eq "x" ? $c1 : $d1 }]
    foreach span [concat [lsort -real -index 0 $held] [list [list $end $end]]] {
      set stop [expr { min($end, [lindex $span 0] - $flop_margin) }]
      if { $stop - $start > 5.0 } {
        if { $axis eq "x" } {
          set box [list $start $d0 $stop $d1]
        } else {
          set box [list $c0 $start $c1 $stop]
        }
        set blockage [odb::dbBlockage_create $block {*}[lmap v $box { expr { round($v * $dbu) } }]]
        $blockage setSoft
        incr blockages
      }
      set start [expr { max($start, [lindex $span 1] + $flop_margin) }]
    }
  }
}
puts "Created $blockages soft blockages in the macro channels"
