# HELD TRUNK NETS
# The router reads a net's own wire back at the layer's default width, since
# it skips the rule of each path, so the trunk wires of the first pass would
# count as half their width. A held trunk net becomes special instead, with
# every wire shape as a special box at its real size. Its wire and guides
# wait aside in the session until the net is released.
proc wire_shapes { wire } {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $item] } {
      set shape [odb::dbWirePathShape_shape_get $item]
      set point [odb::dbWirePathShape_point_get $item]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes [list via $via [$point x] [$point y]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# PATCHES
# A wire's min-area patches (RECT in DEF) are no path shapes, so a net held
# by its path shapes alone lost them, and the router could lay a signal wire
# against a patch that came back on release. Their offsets are read from the
# wire's raw opcodes (14 for a rect, 11 for each further operand), since the
# decoder's getRect takes output arguments that Tcl cannot pass, and their
# point and layer from the decoder.
proc wire_patches { wire } {
  set offsets {}
  set count [$wire length]
  for { set index 0 } { $index < $count } { incr index } {
    if { ([$wire getOpcode $index] & 31) == 14 } {
      lappend offsets [lmap step {0 1 2 3} { $wire getData [expr { $index + $step }] }]
    }
  }
  set patches {}
  if { ![llength $offsets] } {
    return $patches
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {0 0}
  while { [set opcode [$decoder next]] != 12 } {
    if { $opcode == 4 || $opcode == 5 } {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif { $opcode == 8 } {
      lassign $point x y
      lassign [lindex $offsets [llength $patches]] dx0 dy0 dx1 dy1
      lappend patches [list [$decoder getLayer] [expr { $x + $dx0 }] [expr { $y + $dy0 }] \
        [expr { $x + $dx1 }] [expr { $y + $dy1 }]]
    }
  }
  if { [llength $patches] != [llength $offsets] } {
    error "wire of [[$wire getNet] getName]: [llength $offsets] rect opcodes, [llength $patches] rects decoded"
  }
  return $patches
}

# Returns the held nets as a dict of name to {wire guides}, and the met3 and
# met4 shapes in ::held_shapes.
proc hold_trunk_nets { nets } {
  set held [dict create]
  set ::held_shapes {}
  set patch_count 0
  foreach net $nets {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      puts "Trunk net [$net getName] has no wire and is not held"
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if { [lindex $shape 0] eq "via" } {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
        foreach box [$via getBoxes] {
          lappend ::held_shapes [list [$box getTechLayer] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
            [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
        }
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        # The router takes the width across the direction, 1 for horizontal and 2 for vertical.
        set direction [expr { $x1 - $x0 >= $y1 - $y0 ? 1 : 2 }]
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE $direction
        lappend ::held_shapes [list $layer $x0 $y0 $x1 $y1]
      }
    }
    foreach patch [wire_patches $wire] {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE [expr { $x1 - $x0 >= $y1 - $y0 ? 1 : 2 }]
      lappend ::held_shapes $patch
      incr patch_count
    }
    # A special net keeps no guides in the router (DRT-0218).
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    $wire detach
    dict set held [$net getName] [list $wire $guides]
    $net setSpecial
  }
  puts "Held [dict size $held] trunk nets as special nets, with $patch_count patches"
  return $held
}

proc release_trunk_nets { held } {
  set block [ord::get_db_block]
  dict for {name kept} $held {
    lassign $kept wire guides
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    foreach entry $guides {
      lassign $entry layer via box jumper connected
      set guide [odb::dbGuide_create $net $layer $via $box 0]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }
  puts "Released [dict size $held] trunk nets"
}

# PIN ACCESS
# The router keeps the access points it read for the pins of special nets.
# Once pin access has replaced those points in the database, it writes them
# back through stale pointers and crashes at the end of the route (signal 11
# in dbITerm::setAccessPoint). Every stored access point is dropped, as in a
# session read from DEF, and pin access runs anew.
proc drop_access_points {} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set count 0
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          set count [expr { max($count, [llength [$mpin getPinAccess]]) }]
        }
      }
      for { set index 0 } { $index < $count } { incr index } {
        $master clearPinAccess $index
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
    $inst setPinAccessIdx -1
  }
}

# TRUNK SPACING
# The checker applies a rule's spacing only to the wires it routes, not to
# special wires, so the trunk rule's extra spacing around the held met3 and
# met4 shapes is drawn as routing obstructions, 0.3 um beyond each shape.
proc draw_trunk_spacing {} {
  set block [ord::get_db_block]
  set extra 300
  set obstructions {}
  foreach shape $::held_shapes {
    lassign $shape layer x0 y0 x1 y1
    if { [$layer getName] ni {met3 met4} } {
      continue
    }
    lappend obstructions [odb::dbObstruction_create $block $layer [expr { $x0 - $extra }] [expr { $y0 - $extra }] \
      [expr { $x1 + $extra }] [expr { $y1 + $extra }]]
  }
  puts "Drew [llength $obstructions] trunk spacing obstructions"
  return $obstructions
}
