set design lahti_bcd
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# libraries
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set sram_lefs [lmap name $sram_names { string cat $platform/lef/$name.lef }]
# the platform's SRAM views give A_DOUT a load limit of 6.4e-14 pF, so the kit's own views, equal but for that
# limit of 0.064 pF, are read instead
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set slow_libs [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [lmap name $sram_names { string cat $sram_lib_dir/${name}_slow_1p08V_125C.lib }]]
set fast_libs [concat $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  [lmap name $sram_names { string cat $sram_lib_dir/${name}_fast_1p32V_m55C.lib }]]
set func_sdc constraints/lahti_bcd_func.sdc
set shift_sdc constraints/lahti_bcd_shift.sdc
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_sdfbbp_1}

# floorplan
# die from make die-size, held fixed once the design is counted
set die_size {2388.96 1194.48}
set core_margin 7.56
set macro_halo 20.0
set channel_height 80.0
set survivor_gap 200.0
# channels beside the inner macros of each column for the wires that run past them along the die edge
set survivor_west_channel 40.0
set path_mem_east_channel 40.0

# pins
set west_pins {clk rst_n llr_*}
set east_result_pins {res_*}
set east_register_pins {cfg_*}
set south_pins {scan_*}

# register port fence at the east core edge, centred on the cfg_* pins
set fence_width 120.0
set fence_height 150.0
set fence_centre_y 562.8

# metal revision, kept to the end
set metal_revision_cells {u_sched.u_metal_revision.u_high u_sched.u_metal_revision.u_low}
set metal_revision_nets {u_sched.u_metal_revision.high u_sched.u_metal_revision.low}

# power grid
set rail_width 0.44
set core_strap_width 2.2
set core_strap_pitch 50.4
set sram_strap_width 2.0
set sram_strap_pitch 15.0

# scan
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chain_clocks {clk clk clk clk clk clk clk cfg_clk}
# first stages of bcd_sync and bcd_reset_sync, and how far each may lie from its second stage
set sync_stage_distance 100
set sync_first_stage {^(.*\.)?stage1(\\?\[[0-9]+\\?\])?\$}

# placement
set place_density 0.60
set place_padding 1
# sign-off extracts at the maximum RC, about 11 % above the flow's estimates
set cap_margin 15
set slew_margin 10

# spare cells: a base grid, a finer one over the control units, and the mix of each group
set spare_pitch 300.0
set spare_control_pitch 150.0
set spare_control_units {u_sched u_cfg_port u_result}
set spare_clearance 15.0
set spare_tie_fanout 8
set spare_group {
  sg13g2_sdfrbpq_1 2
  sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_a22oi_1 1
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nand3_1 1 sg13g2_nor3_1 1
  sg13g2_inv_1 2 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1
  sg13g2_antennanp 2
}

# clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_root_buffer sg13g2_buf_16
# the upper levels drive long wires across the die and took about 0.29 ns a stage with sg13g2_buf_8 at their head
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew 0.4
# a bank's clock pin and its capture flops are kept within this of each other, inside the 0.2 ns limit. The bank
# clock ECO's delay buffer adds about 0.12 ns, so a tighter aim overshot and put bank 1's capture flops last in the tree
set bank_skew_target 0.12
set bank_delay_buffer sg13g2_buf_1
# setup is repaired past zero because sign-off times the routed wires at the maximum RC
set setup_margin 0.15
set hold_margin 0.1

# routing
set signal_layers Metal1-Metal5
set clock_layers Metal3-Metal5
# the upper layers carry the long runs past the macros, so they keep more of their tracks
set routing_adjustment {Metal1 0.3 Metal2 0.2 Metal3 0.2 Metal4 0.15 Metal5 0.15}
set antenna_margin 30
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# finishing
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# steps that only some layout tools have come from a hook file, and are skipped where it has no such step
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc hook {name} {
  if {[info commands hook_$name] ne ""} {
    hook_$name
  }
}

proc read_libraries {{corners slow}} {
  global slow_libs fast_libs
  if {$corners eq "slow"} {
    foreach lib $slow_libs { read_liberty $lib }
    return
  }
  define_corners {*}$corners
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
}

# the platform's RC script gives each via a tenth of the resistance per cut that the kit's technology LEF gives and
# sign-off extracts with, which left the flow's clock tree about 0.25 ns earlier than sign-off's. Each stage puts
# the kit's values back, for the estimates and for the extraction alike
set via_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc wire_values {} {
  global platform via_resistance
  source $platform/setRC.tcl
  dict for {layer ohms} $via_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

proc open_stage {name {corners slow}} {
  global build_dir func_sdc dont_use_cells
  read_libraries $corners
  read_db $build_dir/$name.odb
  read_sdc $func_sdc
  wire_values
  hook estimates
  set_dont_use $dont_use_cells
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# the register port is repaired against the setup and clock-to-output targets of its timing model, which are
# tighter than its 8 ns budgets; sign-off and the views keep the budgets of the SDC
set register_port_setup_target 1.0
set register_port_output_target 2.0

proc tighten_register_port {} {
  global register_port_setup_target register_port_output_target
  set period 20.0
  set uncertainty 0.25
  set inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
  set outputs [get_ports {cfg_ack cfg_rdata[*]}]
  set_input_delay -clock cfg_clk -max [expr {$period - $uncertainty - $register_port_setup_target}] $inputs
  set_output_delay -clock cfg_clk -max [expr {$period - $uncertainty - $register_port_output_target}] $outputs
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}
