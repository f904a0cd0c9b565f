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

proc lock_release_cells {} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc release_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc destroy_wires {nets} {
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![string match *POWER* [$net getSigType]] && ![string match *GROUND* [$net getSigType]]} {
      lappend nets $net
    }
  }
  return $nets
}

# only new cells take free sites, and only wires of nets whose pins change are torn up
remove_fillers
set locked [lock_release_cells]
global_route -start_incremental

set touched {}
set added {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create [block] [lindex $fields 1]
    }
    cell {
      lassign $fields - name master x y
      set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
      $inst setOrigin $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    connect {
      lassign $fields - name pin net_name
      set net [[block] findNet $net_name]
      if {$net eq "NULL"} {
        error "eco: no net $net_name"
      }
      [[[block] findInst $name] findITerm $pin] connect $net
      lappend touched $net
    }
    reconnect {
      lassign $fields - name pin before after
      set iterm [[[block] findInst $name] findITerm $pin]
      if {[$iterm getNet] ne [[block] findNet $before]} {
        error "eco: $name/$pin is on [[$iterm getNet] getName], not $before"
      }
      $iterm disconnect
      $iterm connect [[block] findNet $after]
      lappend touched [[block] findNet $before] [[block] findNet $after]
    }
    remove {
      set inst [[block] findInst [lindex $fields 1]]
      lappend touched {*}[pin_nets $inst]
      set locked [lsearch -all -inline -not -exact $locked $inst]
      odb::dbInst_destroy $inst
    }
    default {
      error "eco: unknown patch line: $line"
    }
  }
}
close $patch
global_connect

# nets left with no pin at all go
foreach net [lsort -unique $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set touched [lmap net [lsort -unique $touched] { if {[catch {$net getName}]} { continue } else { set net } }]

detailed_placement
check_placement -verbose
set moved [llength [lmap inst $locked { if {[$inst getPlacementStatus] ne "LOCKED"} { set inst } else { continue } }]]
puts "eco: [llength $added] cells placed, $moved release cells unlocked"
release_cells $locked

set touched [lsort -unique [concat $touched {*}[lmap inst $added { pin_nets $inst }]]]
destroy_wires $touched
global_route -end_incremental
puts "eco: [llength $touched] nets rerouted"

filler_placement $fill_cells
global_connect
detailed_route -output_drc $build_dir/function_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
extract_parasitics -for_timing -ext_model_file $rcx_rules

# timing of the paths through the touched nets, each corner alone
proc touched_slack {nets corner kind} {
  set paths [find_timing_paths -through [get_nets [lmap net $nets { $net getName }]] -path_delay $kind \
    -corner $corner -group_path_count 1000 -sort_by_slack]
  set worst 1e9
  set failing {}
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      lappend failing [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst [lsort -unique $failing]]
}

foreach corner {slow fast} {
  foreach kind {max min} {
    lassign [touched_slack $touched $corner $kind] worst failing
    puts [format "eco: %s %s slack through the touched nets %.3f ns, %d endpoints below zero" $corner $kind \
      $worst [llength $failing]]
  }
}

check_antennas -report_file $build_dir/function_eco_antenna.rpt
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_eco
