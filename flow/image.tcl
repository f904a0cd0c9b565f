source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set view layout
if {[info exists ::env(IMAGE_VIEW)]} {
  set view $::env(IMAGE_VIEW)
}
set resolution 1.5
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}

set die [[block] getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set area [list $die_x0 $die_y0 $die_x1 $die_y1]

# highlight groups keep their own colours, so each label below names the colour of its group
set unit_styles {
  polar   {0 "polar engine"          #35dd36}
  viterbi {1 "Viterbi engine"        #c1c131}
  ingest  {2 "ingest and bank ports" #30dedf}
  sched   {3 "scheduler"             #dc30dd}
  result  {4 "result unit"           #e04040}
  cfg     {7 "register port"         #5a5aff}
}
set macro_roles {
  u_llr_bank0 "LLR bank 0"
  u_llr_bank1 "LLR bank 1"
  u_survivor  "survivor memory"
  u_path_mem0 "path memory 0"
  u_path_mem1 "path memory 1"
  u_path_mem2 "path memory 2"
  u_path_mem3 "path memory 3"
}

# the heat map legend sits in the top right corner of the picture, so the picture is widened to keep it off the die
proc show_heat_map {name} {
  global area resolution
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/$name" visible true
  lassign $area x0 y0 x1 y1
  set area [list $x0 $y0 [expr {$x1 + 115 * $resolution}] $y1]
}

proc show_floorplan {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Misc/Labels" visible true
}

switch $view {
  layout {}
  units {
    show_floorplan

    # cell units
    set unit_count [dict create]
    set units_file [open $::env(IMAGE_UNITS)]
    while {[gets $units_file line] >= 0} {
      # split, not a list read, keeps the backslashes of the DEF names
      lassign [split $line " "] unit kind name
      if {![dict exists $unit_styles $unit]} {
        continue
      }
      gui::highlight_inst $name [lindex [dict get $unit_styles $unit] 0]
      dict incr unit_count $unit
    }
    close $units_file
    if {[dict size $unit_count] != [dict size $unit_styles]} {
      error "image: units without cells in $::env(IMAGE_UNITS)"
    }

    # macro names
    foreach {wrapper role} $macro_roles {
      set macro [[block] findInst $wrapper.u_macro]
      if {$macro eq "NULL"} {
        error "image: no macro $wrapper.u_macro"
      }
      set box [$macro getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      gui::add_label $x $y "$role ($wrapper)" center white 9
    }

    # freeze flop
    set freeze [lsearch -inline -glob -all [lmap inst [[block] getInsts] {$inst getName}] {u_ingest.freeze$*}]
    if {[llength $freeze] != 1} {
      error "image: no single freeze flop"
    }
    set box [[[block] findInst [lindex $freeze 0]] getBBox]
    set freeze_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set freeze_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label [expr {$freeze_x + 3.5 * $resolution}] $freeze_y "freeze \u25cf" "right center" white 9

    # spare-cell groups, each marked at its centre since a group spans only a few pixels
    set spare_boxes [dict create]
    foreach inst [[block] getInsts] {
      if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        dict lappend spare_boxes $group [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    dict for {group points} $spare_boxes {
      set xs {}
      set ys {}
      foreach {x y} $points {
        lappend xs $x
        lappend ys $y
      }
      gui::add_label [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}] \
        [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}] "\u25a0" center #ff9f1a 9
    }

    # pin groups beside the die
    foreach {pattern anchor} {llr_* "right center" res_* "left center" cfg_* "left center"} {
      set ys {}
      foreach bterm [[block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          set box [$bterm getBBox]
          lappend ys [microns [$box yMin]] [microns [$box yMax]]
        }
      }
      set ys [lsort -real $ys]
      set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
      if {$anchor eq "right center"} {
        gui::add_label [expr {$die_x0 - 2 * $resolution}] $y "$pattern \u25b6" $anchor white 9
      } else {
        gui::add_label [expr {$die_x1 + 2 * $resolution}] $y "\u25c0 $pattern" $anchor white 9
      }
    }

    # legend below the die, in two rows
    set row_height [expr {16 * $resolution}]
    set char_width [expr {7 * $resolution}]
    set row {}
    dict for {unit style} $unit_styles {
      lassign $style group text color
      lappend row "\u25a0 $text" $color
    }
    set rows [list $row [list "\u25a0 clock tree, repair and tie cells" #a0a0a4 "\u25a1 SRAM macro" #ffffff \
      "\u25a0 spare-cell group" #ff9f1a]]
    set y [expr {$die_y0 - $row_height / 2 - 2 * $resolution}]
    foreach row $rows {
      set x $die_x0
      foreach {text color} $row {
        gui::add_label $x $y $text "left center" $color 9
        set x [expr {$x + ([string length $text] + 3) * $char_width}]
      }
      set y [expr {$y - $row_height}]
    }
    set margin [expr {56 * $resolution}]
    set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - [llength $rows] * $row_height - 4 * $resolution}] \
      [expr {$die_x1 + $margin}] $die_y1]
  }
  eco {
    # the cells that an ECO added or used, on the routed layout around them
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/Metal*" visible true
    gui::set_display_controls "Layers/Via*" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true
    set patterns [split $::env(IMAGE_CELLS) " "]
    set boxes {}
    foreach inst [[block] getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          gui::highlight_inst [$inst getName] 3
          set box [$inst getBBox]
          lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
          break
        }
      }
    }
    if {![llength $boxes]} {
      error "image: no cell matches $::env(IMAGE_CELLS)"
    }
    set margin 25.0
    set area [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin}] \
      [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin}]]
    puts "image: [llength $boxes] cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"
  }
  density {
    show_heat_map "Placement Density"
    gui::set_heatmap Placement GridX 25
    gui::set_heatmap Placement GridY 25
    gui::set_heatmap Placement Alpha 255
    gui::set_heatmap Placement ShowLegend 1
  }
  congestion {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $routing_adjustment {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    show_heat_map "Routing Congestion"
    gui::set_heatmap Routing ShowLegend 1
  }
  default {
    error "image: unknown view $view"
  }
}

# save_image only warns when it writes nothing
file delete -force $::env(IMAGE_FILE)
save_image -resolution $resolution -area $area $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  error "image: $::env(IMAGE_FILE) not written"
}
