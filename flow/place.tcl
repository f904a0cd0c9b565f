source flow/settings.tcl
open_stage 3_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left $place_padding -right $place_padding

global_placement -timing_driven -routability_driven -density $place_density

# scan chains follow the placement
source flow/scan_stitch.tcl

# port buffers, where buffer_ports passes over the test controls because they are under case analysis
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port -net_name ${port}_buffered
}

estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_place
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
