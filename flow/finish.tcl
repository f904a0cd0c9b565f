source flow/settings.tcl
set ::clock_tree_built 1
open_stage 6_eco

check_placement -verbose
write_db $build_dir/7_finish.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
