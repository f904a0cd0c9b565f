source flow/settings.tcl
open_stage 4_place {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left $place_padding -right $place_padding

# the scan enable stays free in the flow so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# an engine gate's own output would drive the first wires of its whole branch, so a strong buffer takes them over
foreach gate {u_polar_gate u_viterbi_gate} {
  set net [[[[block] findInst $gate.u_cell] findITerm GCLK] getNet]
  insert_buffer -net [$net getName] -buffer_cell $cts_root_buffer -buffer_name ${gate}_drive -net_name ${gate}_branch
}
detailed_placement

# the upper levels cross the die on long wires, so every level but the nets at the registers takes the wider rule
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -apply_ndr full \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
tighten_register_port

# spare flops are kept from here on, now that the tree reaches them
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# the tree balances the macros apart from the flops that capture their data, and leaves their clock pins
# early, so each macro clock pin is delayed by buffers until the latest of its capture flops is within reach
source scripts/clock_report.tcl
set macro_names [lsort [lmap inst [[block] getInsts] { if {[[$inst getMaster] isBlock]} { $inst getName } else { continue } }]]
foreach macro_name $macro_names {
  set macro [[block] findInst $macro_name]
  set clock_pin [get_pins $macro_name/A_CLK]
  set flops [capture_flops $macro]
  for {set step 0} {$step < 8} {incr step} {
    set arrivals [lmap flop $flops { late_arrival [get_pins $flop/CLK] }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$latest - [late_arrival $clock_pin] < $bank_skew_target} break
    set name [string map {. _} $macro_name]
    insert_buffer -load_pins $clock_pin -buffer_cell $bank_delay_buffer \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
  }
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source scripts/clock_report.tcl
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_cts
