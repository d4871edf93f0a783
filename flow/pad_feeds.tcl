# ============================================================================
# pad_feeds.tcl -- core ring feeds from the ten core supply pads
# ============================================================================

# Every pad carries the pad ring's vdd and vss rails, and pdngen would tie
# the core ring to the rails of every signal pad, while the supply pads'
# own rails reach TopMetal2 and get no feed at all. So the ten feeds are
# drawn here. The VDD ring is the outer line and the VSS ring the inner
# one. A VDD pad feeds from its TopMetal2 vdd pin, over the vss rail, on
# TopMetal2. A VSS pad feeds from its TopMetal1 vss rail, on TopMetal1
# across the VDD ring on the north and south sides, and on TopMetal2 on
# the east and west sides, where the ring sides are TopMetal1.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set feed_width [expr {round(20.0 * $dbu)}]
set clearance  [expr {round(5.0 * $dbu)}]
set min_space  [expr {round(2.0 * $dbu)}]
set top_via    [$tech findVia TopVia2EWNS]
set via_pitch  [expr {round(1.96 * $dbu)}]
set via_margin [expr {round(0.95 * $dbu)}]

# Side of the core that a pad faces
proc pad_side {inst core} {
  set box [$inst getBBox]
  if {[$box yMax] <= [$core yMin]} {
    return south
  } elseif {[$box yMin] >= [$core yMax]} {
    return north
  } elseif {[$box xMax] <= [$core xMin]} {
    return west
  }
  return east
}

# Shapes of a net on a layer, as {x1 y1 x2 y2 type}
proc net_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $shapes
}

# Distance between two rectangles, negative where they overlap
proc shape_gap {box shape} {
  lassign $box x1 y1 x2 y2
  lassign $shape shape_x1 shape_y1 shape_x2 shape_y2
  set gap_x [expr {max($shape_x1 - $x2, $x1 - $shape_x2)}]
  set gap_y [expr {max($shape_y1 - $y2, $y1 - $shape_y2)}]
  if {$gap_x >= 0 && $gap_y >= 0} {
    return [expr {hypot($gap_x, $gap_y)}]
  }
  return [expr {max($gap_x, $gap_y)}]
}

# Array of TopVia2 cuts over a rectangle. No cut is placed inside one of
# the keep-clear boxes: where the feed overlaps a strap of its own net,
# the grid has already put its own TopVia2 array on the strap's crossing
# with the ring, and a second array there breaks TV2.a and TV2.b.
proc add_top_vias {swire via x1 y1 x2 y2 pitch margin keep_clear} {
  set count 0
  for {set x [expr {$x1 + $margin}]} {$x <= $x2 - $margin} {incr x $pitch} {
    for {set y [expr {$y1 + $margin}]} {$y <= $y2 - $margin} {incr y $pitch} {
      set clear 1
      foreach box $keep_clear {
        lassign $box box_x1 box_y1 box_x2 box_y2
        if {$x >= $box_x1 && $x <= $box_x2 && $y >= $box_y1 && $y <= $box_y2} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr count
      }
    }
  }
  return $count
}

# Each feed: pad master, rail pin, pin layer, net, and the feed layer on
# the north and south sides and on the east and west sides
set feeds {
  sg13g2_IOPadVdd vdd TopMetal2 VDD TopMetal2 TopMetal2
  sg13g2_IOPadVss vss TopMetal1 VSS TopMetal1 TopMetal2
}

set feed_count 0
foreach {master pin pin_layer_name net_name vertical_layer_name horizontal_layer_name} $feeds {
  set net       [$block findNet $net_name]
  set pin_layer [$tech findLayer $pin_layer_name]
  set other_net [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set side [pad_side $inst $core]
    set vertical [expr {$side eq "north" || $side eq "south"}]
    set layer [$tech findLayer [expr {$vertical ? $vertical_layer_name : $horizontal_layer_name}]]

    # Rail shape nearest the core
    set pin_box {}
    set pin_distance {}
    foreach geometry [[$inst findITerm $pin] getGeometries] {
      lassign $geometry geometry_layer rect
      if {$geometry_layer ne $pin_layer} {
        continue
      }
      switch $side {
        south { set distance [expr {[$core yMin] - [$rect yMax]}] }
        north { set distance [expr {[$rect yMin] - [$core yMax]}] }
        west  { set distance [expr {[$core xMin] - [$rect xMax]}] }
        east  { set distance [expr {[$rect xMin] - [$core xMax]}] }
      }
      if {$pin_distance eq {} || $distance < $pin_distance} {
        set pin_distance $distance
        set pin_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    lassign $pin_box pin_x1 pin_y1 pin_x2 pin_y2

    # Ring line of the net on this side, on the ring layer of the side
    set ring_layer [$tech findLayer [expr {$vertical ? "TopMetal2" : "TopMetal1"}]]
    set ring {}
    foreach shape [net_shapes $net $ring_layer] {
      lassign $shape x1 y1 x2 y2 type
      if {$type ne "RING"} {
        continue
      }
      if {($side eq "south" && $y2 <= [$core yMin]) || ($side eq "north" && $y1 >= [$core yMax]) || \
          ($side eq "west" && $x2 <= [$core xMin]) || ($side eq "east" && $x1 >= [$core xMax])} {
        set ring $shape
      }
    }
    lassign $ring ring_x1 ring_y1 ring_x2 ring_y2

    # Feed span from the rail to the far edge of the ring line
    switch $side {
      south { set low $pin_y1 ; set high $ring_y2 }
      north { set low $ring_y1; set high $pin_y2 }
      west  { set low $pin_x1 ; set high $ring_x2 }
      east  { set low $ring_x1; set high $pin_x2 }
    }

    # Position along the pad: nearest the pad centre, clear of the other
    # net's shapes on the feed layer. The net's own straps may overlap the
    # feed or touch it, but never pass closer than the minimum space.
    set blockers [net_shapes $other_net $layer]
    set own_shapes {}
    foreach shape [net_shapes $net $layer] {
      if {[lindex $shape 4] ne "RING"} {
        lappend own_shapes $shape
      }
    }
    set first [expr {($vertical ? $pin_x1 : $pin_y1)}]
    set last  [expr {($vertical ? $pin_x2 : $pin_y2) - $feed_width}]
    set centre [expr {($first + $last) / 2}]
    set start {}
    for {set step 0} {$step <= ($last - $first) / 2} {incr step $dbu} {
      foreach candidate [list [expr {$centre - $step}] [expr {$centre + $step}]] {
        if {$vertical} {
          set feed_box [list $candidate $low [expr {$candidate + $feed_width}] $high]
        } else {
          set feed_box [list $low $candidate $high [expr {$candidate + $feed_width}]]
        }
        set free 1
        foreach shape $blockers {
          if {[shape_gap $feed_box $shape] < $clearance} {
            set free 0
            break
          }
        }
        foreach shape $own_shapes {
          set gap [shape_gap $feed_box $shape]
          if {$gap > 0 && $gap < $min_space} {
            set free 0
            break
          }
        }
        if {$free} {
          set start $candidate
          break
        }
      }
      if {$start ne {}} {
        break
      }
    }
    if {$start eq {}} {
      utl::error FLW 920 "No room for the $net_name feed of pad [$inst getName]."
    }
    set end [expr {$start + $feed_width}]

    set swire [odb::dbSWire_create $net ROUTED]
    if {$vertical} {
      odb::dbSBox_create $swire $layer $start $low $end $high STRIPE
    } else {
      odb::dbSBox_create $swire $layer $low $start $high $end STRIPE
    }

    # Vias where the feed changes layer: at the rail and at the ring line,
    # kept one via pitch clear of the net's own straps that the feed
    # overlaps or touches
    set feed_box [expr {$vertical ? [list $start $low $end $high] : [list $low $start $high $end]}]
    set keep_clear {}
    foreach shape $own_shapes {
      if {[shape_gap $feed_box $shape] <= 0} {
        lassign $shape x1 y1 x2 y2
        lappend keep_clear [list [expr {$x1 - $via_pitch}] [expr {$y1 - $via_pitch}] \
                                 [expr {$x2 + $via_pitch}] [expr {$y2 + $via_pitch}]]
      }
    }
    set vias 0
    if {$layer ne $pin_layer} {
      if {$vertical} {
        incr vias [add_top_vias $swire $top_via $start $pin_y1 $end $pin_y2 $via_pitch $via_margin $keep_clear]
      } else {
        incr vias [add_top_vias $swire $top_via $pin_x1 $start $pin_x2 $end $via_pitch $via_margin $keep_clear]
      }
    }
    if {$layer ne $ring_layer} {
      if {$vertical} {
        incr vias [add_top_vias $swire $top_via $start $ring_y1 $end $ring_y2 $via_pitch $via_margin $keep_clear]
      } else {
        incr vias [add_top_vias $swire $top_via $ring_x1 $start $ring_x2 $end $via_pitch $via_margin $keep_clear]
      }
    }
    if {$vias == 0 && ($layer ne $pin_layer || $layer ne $ring_layer)} {
      utl::error FLW 923 "The $net_name feed of pad [$inst getName] got no TopVia2 cut."
    }
    utl::info FLW 924 "[$inst getName]: $net_name feed on [$layer getName], $vias TopVia2 cuts,\
      [llength $keep_clear] own straps kept clear."
    incr feed_count
  }
}

if {$feed_count != 10} {
  utl::error FLW 921 "Drew $feed_count core supply feeds, expected 10."
}
utl::info FLW 922 "Core ring fed from $feed_count supply pads."
