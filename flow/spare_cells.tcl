# spare-cell groups for metal-only fixes, on a grid over the standard-cell area and a finer one over the control
# units; each group's inputs are tied, its outputs open, and its flops take clk so that the tree reaches them
set db [ord::get_db]
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set fence_group [[block] findGroup cfg_front_end]
set fence_box [lindex [[$fence_group getRegion] getBoundaries] 0]

# where a group may go: rows all round it, no blockage and no fence
set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set blocked {}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
lappend blocked [list [microns [$fence_box xMin]] [microns [$fence_box yMin]] [microns [$fence_box xMax]] [microns [$fence_box yMax]]]

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc free_point {x y} {
  global rows blocked spare_clearance
  foreach dx [list -$spare_clearance 0 $spare_clearance] {
    foreach dy [list -$spare_clearance 0 $spare_clearance] {
      if {![inside [expr {$x + $dx}] [expr {$y + $dy}] $rows] || [inside [expr {$x + $dx}] [expr {$y + $dy}] $blocked]} {
        return 0
      }
    }
  }
  return 1
}

proc near_point {x y points distance} {
  foreach point $points {
    lassign $point px py
    if {abs($px - $x) < $distance && abs($py - $y) < $distance} {
      return 1
    }
  }
  return 0
}

# base grid
set points {}
for {set x [expr {$core_left + $spare_pitch / 2}]} {$x < $core_right} {set x [expr {$x + $spare_pitch}]} {
  for {set y [expr {$core_bottom + $spare_pitch / 2}]} {$y < $core_top} {set y [expr {$y + $spare_pitch}]} {
    if {[free_point $x $y]} {
      lappend points [list $x $y base]
    }
  }
}
set base_points [llength $points]

# control units: the middle 90 % of their registers after global placement, outside the fence
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

foreach unit $spare_control_units {
  set xs {}
  set ys {}
  foreach inst [[block] getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]
        && [$inst getGroup] eq "NULL"} {
      set box [$inst getBBox]
      lappend xs [microns [$box xMin]]
      lappend ys [microns [$box yMin]]
    }
  }
  if {[llength $xs] == 0} {
    error "spare cells: no registers of $unit"
  }
  set x1 [percentile $xs 0.05]
  set x2 [percentile $xs 0.95]
  set y1 [percentile $ys 0.05]
  set y2 [percentile $ys 0.95]
  set added 0
  for {set x $x1} {$x <= $x2 + 1} {set x [expr {$x + $spare_control_pitch}]} {
    for {set y $y1} {$y <= $y2 + 1} {set y [expr {$y + $spare_control_pitch}]} {
      if {[free_point $x $y] && ![near_point $x $y $points [expr {$spare_control_pitch / 2}]]} {
        lappend points [list $x $y $unit]
        incr added
      }
    }
  }
  puts [format "spare cells: %s registers span x %.0f to %.0f, y %.0f to %.0f um, %d groups added" $unit $x1 $x2 $y1 $y2 $added]
}

# one group inside the register port fence
lappend points [list [expr {([microns [$fence_box xMin]] + [microns [$fence_box xMax]]) / 2}] \
  [expr {([microns [$fence_box yMin]] + [microns [$fence_box yMax]]) / 2}] fence]

# the groups; the fence's flops take cfg_clk, every other group's clk
set clock_nets [dict create base [[[block] findBTerm clk] getNet] fence [[[block] findBTerm cfg_clk] getNet]]
set row_height 3.78
set cells_placed 0
set area 0.0
set group_index 0
foreach point $points {
  lassign $point x y where
  set prefix [format "spare_g%02d" $group_index]
  set members {}
  foreach {master_name count} $spare_group {
    set master [$db findMaster $master_name]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create [block] $master "${prefix}_[string range $master_name 7 end]_$i"]
      lappend members $inst
    }
  }

  # ties of at most tie_fanout inputs each; a flop's reset is held high, every other input low
  set low {}
  set high {}
  foreach inst $members {
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch -- [$mterm getName] {
        CLK { $iterm connect [dict get $clock_nets [expr {$where eq "fence" ? "fence" : "base"}]] }
        RESET_B { lappend high $iterm }
        default { lappend low $iterm }
      }
    }
  }
  set ties {}
  foreach {kind pins master_name pin_name} [list lo $low sg13g2_tielo L_LO hi $high sg13g2_tiehi L_HI] {
    for {set start 0} {$start < [llength $pins]} {incr start $spare_tie_fanout} {
      set tie [odb::dbInst_create [block] [$db findMaster $master_name] "${prefix}_tie${kind}_[expr {$start / $spare_tie_fanout}]"]
      set net [odb::dbNet_create [block] "${prefix}_[dict get {lo low hi high} $kind]_[expr {$start / $spare_tie_fanout}]"]
      [$tie findITerm $pin_name] connect $net
      foreach iterm [lrange $pins $start [expr {$start + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend ties $tie
    }
  }

  # a small block of cells at the grid point, which detailed placement legalizes
  set index 0
  foreach inst [concat $members $ties] {
    set cell_x [expr {$x + ($index % 6) * 8.0}]
    set cell_y [expr {$y + ($index / 6) * $row_height}]
    $inst setLocation [dbu $cell_x] [dbu $cell_y]
    $inst setPlacementStatus PLACED
    if {![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    if {$where eq "fence"} {
      $fence_group addInst $inst
    }
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr index
  }
  incr cells_placed $index
  incr group_index
}
puts [format "spare cells: %d groups (%d on the base grid), %d cells with their ties, %.0f um2" \
  $group_index $base_points $cells_placed $area]

# the new cells' supply pins join the grid
global_connect
