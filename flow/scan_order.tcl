# ============================================================================
# scan_order.tcl -- scan chains reordered by clock tree leaf
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 8

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Clock net above a leaf, through the tree's buffers: the output of a clock
# gate or clock mux in most cases
proc scan_subtree {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Scan inputs and scan-out mux inputs reached from a net through buffers
# and delay cells. Every buffer passed is noted, so that those left without
# loads can be removed once the chains are joined again.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        dict set ::scan_buffers [$inst getName] 1
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        if {[llength [scan_loads [[$inst findITerm Y] getNet]]]} {
          utl::error FLW 955 "Scan path runs through inverter [$inst getName]."
        }
      } elseif {$pin eq "SCD" || ($pin eq "A1" && [string match scan_out_mux_* [$inst getName]])} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set ::scan_buffers [dict create]
set chains   {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [$block findInst "g_pad_pix_din_west\\\[$chain\\\].u_pad"]
  if {$head eq "NULL"} {
    utl::error FLW 956 "Head pad of scan chain $chain not found."
  }
  set net   [[$head findITerm p2c] getNet]
  set order {}
  while {1} {
    set flops {}
    set muxes {}
    foreach iterm [scan_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops [$iterm getInst]
      } elseif {[[$iterm getInst] getName] eq "scan_out_mux_$chain"} {
        lappend muxes [$iterm getInst]
      }
    }
    if {[llength $flops] == 0 && [llength $muxes] == 1} {
      break
    }
    if {[llength $flops] != 1 || [llength $muxes] != 0} {
      utl::error FLW 957 "Scan chain $chain branches or stops after [llength $order] flops."
    }
    set flop [lindex $flops 0]
    if {[dict exists $on_chain [$flop getName]]} {
      utl::error FLW 958 "Scan flop [$flop getName] is reached twice."
    }
    dict set on_chain [$flop getName] $chain
    lappend order $flop
    set net [[$flop findITerm Q] getNet]
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------

# A synchronizer's first stage keeps its second stage right behind it, as
# in the stitch, so that it feeds no other flop.
proc scan_units {order} {
  set follower [dict create]
  set followed [dict create]
  foreach flop $order {
    if {![string match *sync_stage1* [$flop getName]]} {
      continue
    }
    set next {}
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1 || [lsearch -exact $order [lindex $next 0]] < 0} {
      utl::error FLW 959 "Synchronizer stage [$flop getName] has no second stage on its chain."
    }
    dict set follower [$flop getName] [lindex $next 0]
    dict set followed [[lindex $next 0] getName] 1
  }
  set units {}
  foreach flop $order {
    if {[dict exists $followed [$flop getName]]} {
      continue
    }
    set unit [list $flop]
    if {[dict exists $follower [$flop getName]]} {
      lappend unit [dict get $follower [$flop getName]]
    }
    lappend units $unit
  }
  return $units
}

proc scan_centroid {units} {
  set x 0
  set y 0
  foreach unit $units {
    lassign [scan_centre [lindex $unit 0]] unit_x unit_y
    incr x $unit_x
    incr y $unit_y
  }
  return [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
}

# Short path through the centres from start to end: nearest neighbour,
# then 2-opt with both ends held. Returns indices into the centre list.
proc scan_path {centres start end} {
  set path {}
  set left {}
  for {set i 0} {$i < [llength $centres]} {incr i} {
    lappend left $i
  }
  set point $start
  while {[llength $left]} {
    set best -1
    foreach i $left {
      set distance [scan_distance $point [lindex $centres $i]]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lappend path $best
    set left [lsearch -all -inline -exact -not $left $best]
    set point [lindex $centres $best]
  }

  set points [concat [list $start] [lmap i $path {lindex $centres $i}] [list $end]]
  set last [expr {[llength $points] - 1}]
  set improved 1
  for {set pass 0} {$improved && $pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last - 1} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $last} {incr j} {
        set before [expr {[scan_distance [lindex $points [expr {$i - 1}]] [lindex $points $i]] + \
                          [scan_distance [lindex $points $j] [lindex $points [expr {$j + 1}]]]}]
        set after  [expr {[scan_distance [lindex $points [expr {$i - 1}]] [lindex $points $j]] + \
                          [scan_distance [lindex $points $i] [lindex $points [expr {$j + 1}]]]}]
        if {$after < $before} {
          set points  [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set segment [lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]]
          set path    [lreplace $path [expr {$i - 1}] [expr {$j - 1}] {*}$segment]
          set improved 1
        }
      }
    }
  }
  return $path
}

# The first and the last unit stay in place, the first flop's leaf follows
# the first unit and the last flop's leaf leads into the last. The other
# leaves are taken subtree by subtree. On release 1.0's tree database nine
# in ten hops between leaves of one subtree saw under 50 ps of skew, about
# one in six hops between subtrees side by side saw over 0.2 ns, and an
# order by leaf position alone tripled the shift-mode hold misses on scan
# inputs (219 against 74 as stitched). Inside a leaf the chain steps to the
# nearest flop left.
set new_chains {}
foreach order $chains {
  set units       [scan_units $order]
  set first       [lindex $units 0]
  set final       [lindex $units end]
  set start_leaf  [scan_leaf [lindex $first end]]
  set end_leaf    [scan_leaf [lindex $final 0]]
  set start_tree  [scan_subtree [lindex $first end]]
  set end_tree    [scan_subtree [lindex $final 0]]
  set start_point [scan_centre [lindex $first end]]
  set end_point   [scan_centre [lindex $final 0]]

  set members     [dict create]
  set trees       [dict create]
  set tree_centre [dict create]
  foreach unit [lrange $units 1 end-1] {
    set leaf [scan_leaf [lindex $unit 0]]
    if {![dict exists $members $leaf] && $leaf ne $start_leaf && $leaf ne $end_leaf} {
      dict lappend trees [scan_subtree [lindex $unit 0]] $leaf
    }
    dict lappend members $leaf $unit
  }

  # Subtree order
  set tree_names   {}
  set tree_centres {}
  foreach tree [dict keys $trees] {
    set tree_units [concat {*}[lmap leaf [dict get $trees $tree] {dict get $members $leaf}]]
    dict set tree_centre $tree [scan_centroid $tree_units]
    if {$tree ne $start_tree && $tree ne $end_tree} {
      lappend tree_names $tree
      lappend tree_centres [dict get $tree_centre $tree]
    }
  }
  set tree_order [lmap i [scan_path $tree_centres $start_point $end_point] {lindex $tree_names $i}]
  if {[dict exists $trees $start_tree]} {
    set tree_order [linsert $tree_order 0 $start_tree]
  }
  if {$end_tree ne $start_tree && [dict exists $trees $end_tree]} {
    lappend tree_order $end_tree
  }

  # Leaf order
  set leaf_order {}
  if {[dict exists $members $start_leaf]} {
    lappend leaf_order $start_leaf
  }
  set point $start_point
  for {set k 0} {$k < [llength $tree_order]} {incr k} {
    set leaves  [dict get $trees [lindex $tree_order $k]]
    set centres [lmap leaf $leaves {scan_centroid [dict get $members $leaf]}]
    set next    $end_point
    if {$k + 1 < [llength $tree_order]} {
      set next [dict get $tree_centre [lindex $tree_order [expr {$k + 1}]]]
    }
    set path    [scan_path $centres $point $next]
    foreach i $path {
      lappend leaf_order [lindex $leaves $i]
    }
    set point [lindex $centres [lindex $path end]]
  }
  if {$end_leaf ne $start_leaf && [dict exists $members $end_leaf]} {
    lappend leaf_order $end_leaf
  }

  # Flop order
  set new_order $first
  set point $start_point
  foreach leaf $leaf_order {
    set left [dict get $members $leaf]
    while {[llength $left]} {
      set best -1
      for {set i 0} {$i < [llength $left]} {incr i} {
        set distance [scan_distance $point [scan_centre [lindex $left $i 0]]]
        if {$best < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend new_order {*}$unit
      set point [scan_centre [lindex $unit end]]
    }
  }
  lappend new_order {*}$final

  if {[lsort [lmap flop $new_order {$flop getName}]] ne [lsort [lmap flop $order {$flop getName}]]} {
    utl::error FLW 945 "Reordered chain does not hold the flops of the stitched chain."
  }
  lappend new_chains $new_order
}

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------

# Each scan input moves to the Q net of its new predecessor. The first
# flop keeps its head net and the last flop its scan-out mux.
foreach order $new_chains {
  for {set i 1} {$i < [llength $order]} {incr i} {
    set scan_input [[lindex $order $i] findITerm SCD]
    set source_net [[[lindex $order [expr {$i - 1}]] findITerm Q] getNet]
    if {[$scan_input getNet] ne $source_net} {
      $scan_input disconnect
      $scan_input connect $source_net
    }
  }
}

# Buffers of the old chains that now drive nothing
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $::scan_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      dict unset ::scan_buffers $name
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    dict unset ::scan_buffers $name
    incr removed
    set changed 1
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc scan_hops {order} {
  set crossings 0
  set length 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [lindex $order [expr {$i - 1}]]
    set flop     [lindex $order $i]
    if {[scan_leaf $previous] ne [scan_leaf $flop]} {
      incr crossings
    }
    incr length [scan_distance [scan_centre $previous] [scan_centre $flop]]
  }
  return [list $crossings $length]
}

# The chain list is written again in the stitch's format, since the scan
# flush check compares the netlist with it.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set totals {0 0 0 0}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $new_chains $chain]
  lassign [scan_hops [lindex $chains $chain]] crossings_before length_before
  lassign [scan_hops $order] crossings_after length_after
  set totals [lmap total $totals value [list $crossings_before $crossings_after $length_before $length_after] {
    expr {$total + $value}
  }]
  utl::info FLW 946 [format "Scan chain %d: %d flops, %d hops between leaves (was %d), %.1f mm (was %.1f mm)." \
    $chain [llength $order] $crossings_after $crossings_before \
    [expr {$length_after / 1000.0 / $dbu}] [expr {$length_before / 1000.0 / $dbu}]]

  set head [$block findInst "g_pad_pix_din_west\\\[$chain\\\].u_pad"]
  puts $report "chain $chain length [llength $order] head [$head getName]/p2c tail scan_out_mux_$chain"
  foreach flop $order {
    puts $report [$flop getName]
  }
}
close $report

lassign $totals crossings_before crossings_after length_before length_after
utl::info FLW 947 [format "Scan chains reordered: %d hops between leaves (was %d), %.1f mm (was %.1f mm),\
 %d buffers removed." \
  $crossings_after $crossings_before [expr {$length_after / 1000.0 / $dbu}] \
  [expr {$length_before / 1000.0 / $dbu}] $removed]
