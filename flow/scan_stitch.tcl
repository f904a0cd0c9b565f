set scan_masters [dict values $scan_flops]

# clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# serpentine through a column, up its west half and down its east half, so both ends lie at the bottom
proc column_order {flops} {
  set band [dbu 20]
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$direction * ($y / $band)}]
      set along [expr {($row % 2) ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# scan flops by clock
set by_clock [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock $root [list $inst $x $y]
}
dict for {root flops} $by_clock {
  puts "scan stitch: [llength $flops] flops on $root"
}

# chains by columns of equal size
set chains {}
foreach root [lsort -unique $scan_chain_clocks] {
  set count [llength [lsearch -all $scan_chain_clocks $root]]
  set flops [lsort -integer -index 1 [dict get $by_clock $root]]
  set size [expr {([llength $flops] + $count - 1) / $count}]
  for {set column 0} {$column < $count} {incr column} {
    dict lappend chains $root [column_order [lrange $flops [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]]
  }
}

set chain_index 0
foreach root $scan_chain_clocks {
  set order [lindex [dict get $chains $root] 0]
  dict set chains $root [lrange [dict get $chains $root] 1 end]

  # a chain ends on a flop that drives no port, so that the scan-out wire loads no output
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set q_net [[[lindex $order $index] findITerm Q] getNet]
    if {$q_net eq "NULL" || [llength [$q_net getBTerms]] == 0} {
      break
    }
  }
  if {$index >= 0 && $index < $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  set previous [port_net "scan_in\[$chain_index\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [net_of [$inst findITerm Q] "scan_q_[$inst getId]"]
  }

  # scan_out is tied low until it is stitched
  set out [[block] findBTerm "scan_out\[$chain_index\]"]
  set tie_net [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan stitch: chain $chain_index on $root, [llength $order] flops"
  incr chain_index
}
