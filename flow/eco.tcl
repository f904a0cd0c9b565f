source flow/settings.tcl
set ::clock_tree_built 1
open_stage 6_route {slow fast}
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the clock tree stage balances each bank's clock pin with its capture flops on estimated wires, but the routed
# wire to a bank's pin can run round the survivor memory and arrive late. Where a pin comes after all of its
# capture flops, their clock gates are delayed by buffers, one round at a time on extracted wires
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return $driver
    }
  }
  return NULL
}

proc clock_gates {flops} {
  set gates {}
  foreach flop $flops {
    set driver [clock_driver [[[block] findInst $flop] findITerm CLK]]
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp* $master]} {
        lappend gates [$inst getName]
        break
      }
      if {![string match sg13g2_buf* $master]} break
      set driver [clock_driver [$inst findITerm A]]
    }
  }
  return [lsort -unique $gates]
}

proc late_banks {} {
  global bank_skew_target
  set late {}
  foreach inst [[block] getInsts] {
    if {![string match u_llr_bank* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
    set flops [capture_flops $inst]
    set arrivals [lmap flop $flops { late_arrival [get_pins $flop/CLK] }]
    set pin_arrival [late_arrival [get_pins [$inst getName]/A_CLK]]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    puts [format "eco: %s clock pin at %.3f ns, capture flops %.3f to %.3f ns" [$inst getName] $pin_arrival \
      $earliest $latest]
    if {$pin_arrival > $latest && $pin_arrival - $earliest >= $bank_skew_target} {
      lappend late [$inst getName] $flops
    }
  }
  return $late
}

extract_parasitics -for_timing -ext_model_file $rcx_rules
source scripts/clock_report.tcl

for {set round 0} {$round < 4} {incr round} {
  set late [late_banks]
  if {![llength $late]} break

  # only the new buffers may move, so that every other wire stays where it is
  remove_fillers
  set placed [lmap inst [[block] getInsts] { if {[$inst getPlacementStatus] eq "PLACED"} { set inst } else { continue } }]
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  global_route -start_incremental
  set touched {}
  foreach {bank flops} $late {
    foreach gate [clock_gates $flops] {
      set pin [[[block] findInst $gate] findITerm CLK]
      lappend touched [$pin getNet]
      set name [string map {. _} $gate]_clock_delay
      insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell $bank_delay_buffer -buffer_name $name -net_name $name
    }
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  source scripts/clock_report.tcl
}
if {[llength [late_banks]]} {
  error "eco: a bank clock pin still arrives after its capture flops"
}

check_antennas -report_file $build_dir/eco_antenna.rpt
hook routed_repair
extract_parasitics -for_timing -ext_model_file $rcx_rules
source scripts/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_eco
