source flow/settings.tcl
set ::clock_tree_built 1
open_stage 5_cts {slow fast}
unset_case_analysis [get_ports scan_en]
tighten_register_port

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -global -left $place_padding -right $place_padding

global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_route -congestion_report_file $build_dir/congestion.rpt
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement -verbose

# fillers go in before the wires, and decap cells never, because they break the Metal1 spacing rule
filler_placement $fill_cells
global_connect

detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
check_antennas -report_file $build_dir/antenna.rpt

extract_parasitics -for_timing -ext_model_file $rcx_rules
hook routed_repair
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_route
