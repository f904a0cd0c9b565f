# release 2.1: release 2.0's finished layout with the gate list of flow/metal_eco.gates wired onto its spare cells;
# every cell stays where it is and of its type, so only wires and vias change
source flow/settings.tcl
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(ECO_START)
read_sdc $func_sdc
source $platform/setRC.tcl
hook estimates
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc cell_list {} {
  return [lsort [lmap inst [[block] getInsts] {
    list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
  }]]
}

proc find_iterm {inst_name pin_name} {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal eco: $inst_name has no pin $pin_name"
  }
  return $iterm
}

# new nets are the gate list's eco_* names; every other net must exist in release 2.0
proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "metal eco: no net $name in the start layout"
    }
    set net [odb::dbNet_create [block] $name]
  }
  return $net
}

set touched {}
proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      return
    }
    lappend touched $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend touched $net
}

# the nets that the list taps must be release 2.0's, each with its driver
set gates [open flow/metal_eco.gates]
set checked 0
while {[gets $gates line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "net"} {
    continue
  }
  lassign $fields kind net_name terminal master
  set net [[block] findNet $net_name]
  set split [string last / $terminal]
  set iterm [find_iterm [string range $terminal 0 [expr {$split - 1}]] [string range $terminal [expr {$split + 1}] end]]
  if {$net eq "NULL" || [$iterm getNet] ne $net || [[[$iterm getInst] getMaster] getName] ne $master} {
    error "metal eco: $net_name is not driven by $terminal ($master) in the start layout"
  }
  incr checked
}
close $gates
puts "metal eco: $checked tapped nets have the drivers that the list gives"

set cells_before [cell_list]
global_route -start_incremental

# the gate list
set used {}
set gates [open flow/metal_eco.gates]
while {[gets $gates line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    gate {
      lassign $fields kind name spare
      set inst [[block] findInst $spare]
      if {$inst eq "NULL" || ![string match spare_g* $spare]} {
        error "metal eco: $name takes $spare, which is no spare cell"
      }
      $inst setDoNotTouch 0
      lappend used $spare
      foreach connection [lrange $fields 3 end] {
        lassign [split $connection =] pin net_name
        move_pin [find_iterm $spare $pin] [find_net $net_name]
      }
      puts "metal eco: $name on $spare ([[$inst getMaster] getName])"
    }
    move {
      lassign $fields kind name terminal net_name
      set split [string last / $terminal]
      move_pin [find_iterm [string range $terminal 0 [expr {$split - 1}]] [string range $terminal [expr {$split + 1}] end]] \
        [find_net $net_name]
    }
    net {
    }
    default {
      error "metal eco: unread line '$line'"
    }
  }
}
close $gates

set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "metal eco: [llength $used] spares used, [llength $touched] nets rerouted"
detailed_route -output_drc $build_dir/metal_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5

# tie nets that still hold unused spares keep their attribute
foreach net $touched {
  foreach iterm [$net getITerms] {
    if {[string match spare_g*_tie* [[$iterm getInst] getName]] && [llength [$net getITerms]] > 1} {
      $net setDoNotTouch 1
      break
    }
  }
}

if {[cell_list] ne $cells_before} {
  error "metal eco: a cell was added, removed, swapped or moved"
}
puts "metal eco: [llength $cells_before] cells, none added, removed, swapped or moved"

set wire_file [open $build_dir/metal_eco_nets.txt w]
foreach net $touched {
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [microns [[$net getWire] getLength]]
  }
  puts $wire_file [format "%-40s %4d pins %10.1f um" [$net getName] [llength [$net getITerms]] $length]
}
close $wire_file

extract_parasitics -for_timing -ext_model_file $rcx_rules

# timing through the rerouted nets, each corner alone
set touched_names [lmap net $touched { $net getName }]
foreach corner {slow fast} {
  foreach kind {max min} {
    set paths [find_timing_paths -through [get_nets $touched_names] -path_delay $kind -corner $corner \
      -group_path_count 1000 -sort_by_slack]
    set worst 1e9
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "metal eco: %s %s slack through the rerouted nets %.3f ns" $corner $kind $worst]
  }
}
foreach net {eco_lap_next eco_status24 eco_id1 eco_id2 eco_id3} {
  report_checks -through [get_nets $net] -corner slow -path_delay max -format end
  report_checks -through [get_nets $net] -corner fast -path_delay min -format end
}

check_antennas -report_file $build_dir/metal_eco_antenna.rpt
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_eco
