source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/synth.v
link_design $design
read_sdc $func_sdc

# outline
lassign $die_size die_width die_height
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros
proc find_macro {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_height {pattern} {
  return [microns [[[find_macro $pattern] getMaster] getHeight]]
}

proc macro_width {pattern} {
  return [microns [[[find_macro $pattern] getMaster] getWidth]]
}

proc put_macro {pattern x y orientation} {
  place_macro -macro_name [[find_macro $pattern] getName] -location [list $x $y] -orientation $orientation -exact
  [find_macro $pattern] setPlacementStatus FIRM
}

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set east_x [expr {$core_right - [macro_width u_path_mem0*]}]

# west column: banks in the corners, survivor memory below bank 0, pins towards the bands between them
set bank0_y [expr {$core_top - [macro_height u_llr_bank0*]}]
set survivor_y [expr {$bank0_y - $survivor_gap - [macro_height u_survivor*]}]
put_macro u_llr_bank0* $core_left $bank0_y R0
put_macro u_survivor* [expr {$core_left + $survivor_west_channel}] $survivor_y R0
put_macro u_llr_bank1* $core_left $core_bottom MX

# east column: two path memories in each corner, each pair facing across its own channel
set path_height [macro_height u_path_mem0*]
set path_mem0_y [expr {$core_top - $path_height}]
set path_mem1_y [expr {$path_mem0_y - $channel_height - $path_height}]
set path_mem2_y [expr {$core_bottom + $path_height + $channel_height}]
put_macro u_path_mem0* $east_x $path_mem0_y R0
put_macro u_path_mem1* [expr {$east_x - $path_mem_east_channel}] $path_mem1_y R0
put_macro u_path_mem2* [expr {$east_x - $path_mem_east_channel}] $path_mem2_y MX
put_macro u_path_mem3* $east_x $core_bottom MX

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# the channels beside the inner macros carry the wires along the die edge, so no cell may take their tracks
proc block_channel {x1 y1 x2 y2} {
  odb::dbBlockage_create [block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}
block_channel $core_left [expr {$survivor_y - $macro_halo}] \
  [expr {$core_left + $survivor_west_channel}] [expr {$survivor_y + [macro_height u_survivor*] + $macro_halo}]
foreach y [list $path_mem1_y $path_mem2_y] {
  block_channel [expr {$core_right - $path_mem_east_channel}] [expr {$y - $macro_halo}] \
    $core_right [expr {$y + $path_height + $macro_halo}]
}

# pins
set survivor_top [expr {$survivor_y + [macro_height u_survivor*]}]
set west_band [list [expr {$survivor_top + $macro_halo}] [expr {$bank0_y - $macro_halo}]]
set east_band [list [expr {$path_mem2_y + $path_height + $macro_halo}] [expr {$path_mem1_y - $macro_halo}]]
set east_middle [expr {([lindex $east_band 0] + [lindex $east_band 1]) / 2}]
set south_band [list [expr {$core_left + [macro_width u_llr_bank1*] + $macro_halo}] [expr {$east_x - $macro_halo}]]

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}

set_io_pin_constraint -pin_names [port_names $west_pins] -region left:[join $west_band -]
set_io_pin_constraint -pin_names [port_names $east_result_pins] -region right:$east_middle-[lindex $east_band 1]
set_io_pin_constraint -pin_names [port_names $east_register_pins] -region right:[lindex $east_band 0]-$east_middle
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:[join $south_band -]
set scan_order {}
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  lappend scan_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $scan_order -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage 1_floorplan
