source flow/settings.tcl
open_stage 3_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left $place_padding -right $place_padding

global_placement -timing_driven -routability_driven -density $place_density

# the placer pulls a synchronizer's stages towards their two domains, so each first stage is put on its second
# stage's place and left to the legalizer, which keeps the wire between them short
foreach inst [[block] getInsts] {
  if {![regexp {^(.*\.)stage1\$} [$inst getName] -> prefix] || ![string match sg13g2_*dfr* [[$inst getMaster] getName]]} {
    continue
  }
  set second {}
  foreach other [[block] getInsts] {
    if {[string match "${prefix}stage2\$*" [$other getName]] && [string match sg13g2_*dfr* [[$other getMaster] getName]]} {
      lappend second $other
    }
  }
  if {[llength $second] != 1} {
    error "synchronizer [$inst getName]: [llength $second] second stages"
  }
  $inst setLocation {*}[[lindex $second 0] getLocation]
}

# scan chains follow the placement
source flow/scan_stitch.tcl

# port buffers, where buffer_ports passes over the test controls because they are under case analysis
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port -net_name ${port}_buffered
}

# the register port's pin buffers join its fence
set fence_group [[block] findGroup cfg_front_end]
set fenced_buffers 0
foreach bterm [[block] getBTerms] {
  if {![string match cfg_* [$bterm getName]] || [$bterm getName] in {cfg_clk cfg_rst_n}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
      $fence_group addInst $inst
      incr fenced_buffers
    }
  }
}
puts "register port fence: $fenced_buffers pin buffers added"
tighten_register_port

estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
estimate_parasitics -placement
report_worst_slack -max
source flow/spare_cells.tcl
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
