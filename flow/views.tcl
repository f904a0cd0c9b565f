source flow/settings.tcl
set ::clock_tree_built 1
set view_dir $build_dir/views
file mkdir $view_dir

proc spef_file {corner} {
  global view_dir design
  return $view_dir/${design}_$corner.spef
}

proc rewrite {source target pattern replacement} {
  set file [open $source]
  set count [regsub -all -line $pattern [read $file] $replacement text]
  close $file
  set file [open $target w]
  puts -nonewline $file $text
  close $file
  return $count
}

# timing views of one corner
# each corner has a session of its own, because with both loaded the fast model takes the slow clock-to-output
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_db $build_dir/7_finish.odb

  # parasitics
  # the estimates of the earlier stages leave 2 ohm cuts in the database, so the technology LEF's values are put back
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set raw_spef $view_dir/${design}_$corner.raw.spef
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $raw_spef

  # sign-off takes maximum RC at the slow corner and minimum RC at the fast one by scaling every capacitance
  # of the flow's extraction in the SPEF header, so the views do the same
  set capacitance_unit [dict get {slow 1.12 fast 0.88} $corner]
  if {![rewrite $raw_spef [spef_file $corner] {^\*C_UNIT 1 PF$} "*C_UNIT $capacitance_unit PF"]} {
    error "$raw_spef has no capacitance unit of 1 PF"
  }
  file delete $raw_spef
  read_spef [spef_file $corner]

  # timing model
  # the model is written without input drivers, which would otherwise be counted into every arc
  set model_sdc $view_dir/${design}_${corner}_model.sdc
  rewrite $func_sdc $model_sdc {^\s*set_driving_cell\M.*$} {}
  read_sdc $model_sdc
  file delete $model_sdc
  report_clock_latency
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
  exit
}

# constraints of one mode
# both corners are loaded so that each port budget refers to a register near the mean arrival at either corner
set mode $::env(VIEW_MODE)
read_libraries {slow fast}
read_db $build_dir/7_finish.odb
foreach corner {slow fast} {
  read_spef -corner $corner [spef_file $corner]
}
read_sdc [set ${mode}_sdc]
set mode_sdc $view_dir/${design}_$mode.sdc
write_sdc $mode_sdc

# with both corners loaded the driving cells name the slow library, which would then drive the fast corner too
rewrite $mode_sdc $mode_sdc {^(set_driving_cell) -library \S+} {\1}

# abstract and netlist
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.raw.lef
  write_verilog -remove_cells $fill_cells $view_dir/$design.v
}
