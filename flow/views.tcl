source flow/settings.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/7_finish.odb
read_sdc $func_sdc
source $platform/setRC.tcl
extract_parasitics -ext_model_file $rcx_rules

write_spef $view_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  write_sdc $view_dir/$design.sdc
}
