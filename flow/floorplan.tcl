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

# the metal revision's tie cells and their nets are kept to the end, so that a metal-only change can rewire them
foreach name $metal_revision_cells {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal revision: no cell $name in the netlist"
  }
  $inst setDoNotTouch 1
}
foreach name $metal_revision_nets {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "metal revision: no net $name in the netlist"
  }
  $net setDoNotTouch 1
}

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

# the pins of release 1.0, so that the block drops in for it
source flow/pins.tcl
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus PLACED
  }
}

# register port front end beside the east pins: every register on cfg_clk and the logic between them and the pins
proc is_register {inst} {
  return [regexp {^sg13g2_(s?dfr|sdf|dll|dlh|s?lgcp)} [[$inst getMaster] getName]]
}

set front_end [dict create]
set pending {}
foreach iterm [[[block] findNet cfg_clk] getITerms] {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    dict set front_end [$inst getName] $inst
    lappend pending $inst
  }
}
set front_end_registers [dict size $front_end]
while {[llength $pending] > 0} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getName] eq "cfg_clk"} {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && ![is_register $source] && ![dict exists $front_end [$source getName]]} {
        dict set front_end [$source getName] $source
        lappend pending $source
      }
    }
  }
}

# a gate that also feeds the core, such as a reset buffer, stays with the core
set pruned 1
while {$pruned} {
  set pruned 0
  foreach inst [dict values $front_end] {
    if {[is_register $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isOutputSignal] && ![dict exists $front_end [[$load getInst] getName]]} {
          dict unset front_end [$inst getName]
          set pruned 1
          break
        }
      }
    }
  }
}

set fence_area 0.0
foreach inst [dict values $front_end] {
  set master [$inst getMaster]
  set fence_area [expr {$fence_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set row_height 3.78
set fence_top [expr {$core_bottom + round(($fence_centre_y + $fence_height / 2 - $core_bottom) / $row_height) * $row_height}]
set fence_bottom [expr {$fence_top - round($fence_height / $row_height) * $row_height}]
set fence_left [expr {$core_right - $fence_width}]
set fence [odb::dbRegion_create [block] cfg_front_end]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [dbu $fence_left] [dbu $fence_bottom] [dbu $core_right] [dbu $fence_top]
set fence_group [odb::dbGroup_create $fence cfg_front_end]
foreach inst [dict values $front_end] {
  $fence_group addInst $inst
}
puts [format "register port fence: %d cells (%d registers), %.0f um2 in %.1f x %.1f um at x %.1f, y %.1f to %.1f, %.0f %% before scan" \
  [dict size $front_end] $front_end_registers $fence_area $fence_width [expr {$fence_top - $fence_bottom}] \
  $fence_left $fence_bottom $fence_top [expr {100 * $fence_area / ($fence_width * ($fence_top - $fence_bottom))}]]

report_design_area
save_stage 1_floorplan
