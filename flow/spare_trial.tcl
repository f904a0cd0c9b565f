# a trial metal-only fix: a spare buffer of the group nearest the scheduler is put in front of one load of a
# nearby net, with every cell left where it was, so that only wires and vias change
source flow/settings.tcl
set ::clock_tree_built 1
open_stage 7_finish {slow fast}
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the spare buffer nearest the scheduler's registers, and the nearest logic input to it on an ordinary net
set sched_x 0
set sched_y 0
set count 0
foreach inst [[block] getInsts] {
  if {[string match u_sched.* [$inst getName]]} {
    lassign [centre $inst] x y
    set sched_x [expr {$sched_x + $x}]
    set sched_y [expr {$sched_y + $y}]
    incr count
  }
}
set sched_x [expr {$sched_x / $count}]
set sched_y [expr {$sched_y / $count}]
set buffer ""
set buffer_distance 1e18
foreach inst [[block] getInsts] {
  if {[string match spare_g*_buf_2_0 [$inst getName]]} {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $sched_x) + abs($y - $sched_y)}]
    if {$distance < $buffer_distance} {
      set buffer_distance $distance
      set buffer $inst
    }
  }
}
lassign [centre $buffer] buffer_x buffer_y
set load ""
set best 1e18
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] || ![regexp {^sg13g2_(nand|nor|and|or|a21|o21|a22|xor|xnor|mux)} $master]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
  if {$distance >= $best} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 4} {
      set best $distance
      set load $iterm
      break
    }
  }
}
set net [$load getNet]
set tie_net [[$buffer findITerm A] getNet]
puts [format "spare trial: %s, %.1f um from the scheduler's centre, in front of %s/%s on %s, %.1f um away" \
  [$buffer getName] [microns $buffer_distance] [[$load getInst] getName] [[$load getMTerm] getName] [$net getName] [microns $best]]

# the cells stay where they are, so the fix is in the metal layers alone
set cells_before [lmap inst [[block] getInsts] { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] }]
global_route -start_incremental
$buffer setDoNotTouch 0
$tie_net setDoNotTouch 0
set new_net [odb::dbNet_create [block] spare_trial_net]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $net
$load disconnect
$load connect $new_net
[$buffer findITerm X] connect $new_net
foreach touched [list $net $tie_net $new_net] {
  if {[$touched getWire] ne "NULL"} {
    odb::dbWire_destroy [$touched getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/spare_trial_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
check_antennas -report_file $build_dir/spare_trial_antenna.rpt

set cells_after [lmap inst [[block] getInsts] { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] }]
if {[lsort $cells_before] ne [lsort $cells_after]} {
  error "spare trial: a cell was added, removed, swapped or moved"
}
puts "spare trial: [llength $cells_after] cells, none added, removed, swapped or moved"

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_worst_slack -max
report_worst_slack -min
write_def $build_dir/spare_trial.def
write_verilog $build_dir/spare_trial.v
