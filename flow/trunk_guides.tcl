# TRUNK GUIDES
# Antenna repair routes each net that takes a diode again as a signal net,
# and in r17 that left 430 um of met1 on clk_pix_root, the port buffer's net,
# and 655 um on a trunk net in the west. Every trunk guide on met1 or met2
# outside the gcells of the net's own pins therefore moves two layers up, a
# met1 run to met3 and a met2 run to met4, and a via guide between them to
# met3 and met4. Each pin gcell keeps its access and takes via guides up to
# met4, so that the lifted runs join it.
proc gcell_index { edges value } {
  set low 0
  set high [expr { [llength $edges] - 1 }]
  while { $low < $high } {
    set middle [expr { ($low + $high + 1) / 2 }]
    if { [lindex $edges $middle] <= $value } {
      set low $middle
    } else {
      set high [expr { $middle - 1 }]
    }
  }
  return $low
}

proc gcell_edge { edges index limit } {
  if { $index < [llength $edges] } {
    return [lindex $edges $index]
  }
  return $limit
}

proc lift_trunk_guides { nets } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  set up [dict create met1 met3 met2 met4]
  set lifted_nets 0
  set lifted_length 0
  foreach net $nets {
    set pin_cells [dict create]
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      for { set ix [gcell_index $xs [$box xMin]] } { $ix <= [gcell_index $xs [expr { [$box xMax] - 1 }]] } { incr ix } {
        for { set iy [gcell_index $ys [$box yMin]] } { $iy <= [gcell_index $ys [expr { [$box yMax] - 1 }]] } { incr iy } {
          dict set pin_cells "$ix $iy" 1
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        dict set pin_cells "[gcell_index $xs [$box xMin]] [gcell_index $ys [$box yMin]]" 1
      }
    }
    set moved 0
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if { ![dict exists $up $layer] } {
        continue
      }
      set via [[$guide getViaLayer] getName]
      set box [$guide getBox]
      set x0 [gcell_index $xs [$box xMin]]
      set x1 [gcell_index $xs [expr { [$box xMax] - 1 }]]
      set y0 [gcell_index $ys [$box yMin]]
      set y1 [gcell_index $ys [expr { [$box yMax] - 1 }]]
      if { $x1 > $x0 && $y1 > $y0 } {
        continue
      }
      set cells {}
      for { set ix $x0 } { $ix <= $x1 } { incr ix } {
        for { set iy $y0 } { $iy <= $y1 } { incr iy } {
          lappend cells [list $ix $iy [dict exists $pin_cells "$ix $iy"]]
        }
      }
      if { ![llength [lsearch -all -index 2 $cells 0]] } {
        continue
      }
      # Runs of gcells outside the pins move up, the pin gcells stay.
      set runs {}
      set run {}
      foreach cell $cells {
        if { [llength $run] && [lindex $run end 2] != [lindex $cell 2] } {
          lappend runs $run
          set run {}
        }
        lappend run $cell
      }
      lappend runs $run
      # A lifted run reaches one gcell into the pin gcells on either side,
      # since the detailed router joins guides that overlap, not guides that
      # only touch (DRT-0218 in the first trial).
      for { set index 0 } { $index < [llength $runs] } { incr index } {
        set run [lindex $runs $index]
        lassign [lindex $run 0] first_x first_y pin
        lassign [lindex $run end] last_x last_y
        if { !$pin && $index > 0 } {
          lassign [lindex $runs [expr { $index - 1 }] end] first_x first_y
        }
        if { !$pin && $index < [llength $runs] - 1 } {
          lassign [lindex $runs [expr { $index + 1 }] 0] last_x last_y
        }
        set run_box [odb::Rect]
        $run_box init [lindex $xs $first_x] [lindex $ys $first_y] \
          [gcell_edge $xs [expr { $last_x + 1 }] [$die xMax]] [gcell_edge $ys [expr { $last_y + 1 }] [$die yMax]]
        if { $pin } {
          set new_layer $layer
          set new_via $via
        } elseif { $via eq $layer } {
          set new_layer [dict get $up $layer]
          set new_via $new_layer
          incr moved [expr { max([$run_box dx], [$run_box dy]) }]
        } else {
          set new_layer met3
          set new_via met4
        }
        odb::dbGuide_create $net [$tech findLayer $new_layer] [$tech findLayer $new_via] $run_box 0
      }
      odb::dbGuide_destroy $guide
    }
    if { $moved } {
      dict for {cell flag} $pin_cells {
        lassign $cell ix iy
        set cell_box [odb::Rect]
        $cell_box init [lindex $xs $ix] [lindex $ys $iy] \
          [gcell_edge $xs [expr { $ix + 1 }] [$die xMax]] [gcell_edge $ys [expr { $iy + 1 }] [$die yMax]]
        foreach {lower upper} {met2 met3 met3 met4} {
          odb::dbGuide_create $net [$tech findLayer $lower] [$tech findLayer $upper] $cell_box 0
        }
      }
      incr lifted_nets
      incr lifted_length $moved
    }
  }
  puts [format "Lifted %.0f um of met1 and met2 guides on %d trunk nets to met3 and met4" \
    [expr { $lifted_length / double([$block getDbUnitsPerMicron]) }] $lifted_nets]
}

# DETOURED TRUNK NETS
# The incremental routes of repair and antenna repair reroute the nets that
# cross the few overflowing edges at the macro pins, on a map that is full by
# then. In r18 that took clock_clone_45_net from 897 um after the first route
# to 3.7 mm around the tile macros, and its leaf buffer to 0.955 ns at ss.
# Trunk nets whose guides run well beyond their pins' box are replaced by
# new nets of the same name and connections, which the next incremental
# route routes after every signal net. A net merely marked dirty is not
# routed again while its pins stay where they are.
proc guide_length { net } {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr { max([$box dx], [$box dy]) - min([$box dx], [$box dy]) }]
  }
  return [expr { $length / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc bounding_length { net } {
  set box [$net getTermBBox]
  return [expr { ([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc renew_net { net } {
  set block [ord::get_db_block]
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  set type [$net getSigType]
  set iterms [$net getITerms]
  $net rename "${name}_detoured"
  set fresh [odb::dbNet_create $block $name]
  $fresh setSigType $type
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $fresh
  }
  if { $rule ne "NULL" } {
    $fresh setNonDefaultRule $rule
  }
  odb::dbNet_destroy $net
}

proc reroute_detoured_trunks { nets } {
  set detoured {}
  set before 0
  foreach net $nets {
    set length [guide_length $net]
    if { $length > 1.25 * [bounding_length $net] + 100 } {
      lappend detoured [$net getName]
      set before [expr { $before + $length }]
    }
  }
  if { ![llength $detoured] } {
    puts "No detoured trunk nets"
    return
  }
  global_route -start_incremental
  foreach name $detoured {
    renew_net [[ord::get_db_block] findNet $name]
  }
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_trunks.rpt
  set after 0
  foreach name $detoured {
    set after [expr { $after + [guide_length [[ord::get_db_block] findNet $name]] }]
  }
  puts [format "Routed %d detoured trunk nets again, guides %.0f um before and %.0f um after" \
    [llength $detoured] $before $after]
}
