source flow/settings.tcl

set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set view_dir $::env(CHECK_VIEWS)
set check_dir $::env(CHECK_DIR)
set netlist $view_dir/$design.v

proc write_lines {path lines} {
  set sink [open $path w]
  puts $sink [join $lines \n]
  close $sink
}

# a top that holds the block alone, each port wired to a top port of the same name
proc write_wrapper {netlist path} {
  global design
  set declarations {}
  set names {}
  set source [open $netlist]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(wire|sg13g2_|RM_IHPSG13_)} $line]} break
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range $name;"
      lappend names $name
    }
  }
  close $source
  if {![llength $names]} {
    error "no ports found in $netlist"
  }
  set connections [lmap name $names { format .%s(%s) $name $name }]
  write_lines $path [list "module ${design}_top ([join $names {, }]);" {*}$declarations \
    "  $design u_block ([join $connections {, }]);" endmodule]
}

# worst setup and hold slack of each data port, and the clock-to-output times of the outputs
proc write_figures {path} {
  set lines {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set figures [list [get_full_name $port] $direction]
    foreach delay {max min} {
      set ends [find_timing_paths $from $port -path_delay $delay -group_path_count 1]
      if {![llength $ends]} {
        lappend figures - -
        continue
      }
      set slack [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
      set arrival -
      if {$direction eq "output"} {
        set point [lindex [get_property [lindex $ends 0] points] end]
        set arrival [format %.4f [get_property $point arrival]]
      }
      lappend figures [format %.4f $slack] $arrival
    }
    lappend lines [join $figures " "]
  }
  write_lines $path [lsort $lines]
}

# the same budgets counted from the clock pins, with each reference register's arrival added in:
# the late arrival for the -max delays and the early one for the -min delays
proc write_budgets {sdc path} {
  set lines {}
  set source [open $sdc]
  foreach line [split [read $source] \n] {
    if {[string match "current_design *" $line]} continue
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> \
        command direction value options reference ports]} {
      set edge [expr {[regexp {(^| )-min( |$)} $options] ? "min" : "max"}]
      set arrival [get_property [get_pins $reference] arrival_${edge}_rise]
      set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      set line "$command [format %.6f $value] $options $ports"
    }
    lappend lines $line
  }
  close $source
  write_lines $path $lines
}

# the block as a model in a top of its own, or flat with its parasitics
set libraries [set ${corner}_libs]
if {$side eq "model"} {
  read_lef $tech_lef
  read_lef $view_dir/$design.lef
  read_liberty [lindex $libraries 0]
  read_liberty $view_dir/${design}_$corner.lib
  write_wrapper $netlist $check_dir/top.v
  read_verilog $check_dir/top.v
  link_design ${design}_top
} else {
  foreach lib $libraries {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $design
  read_spef $view_dir/${design}_$corner.spef
}
read_sdc $::env(CHECK_SDC)
write_figures $::env(CHECK_FIGURES)

# reading an arrival before the first timing update crashes the timer, so the budgets come after the figures
if {[info exists ::env(CHECK_BUDGETS)]} {
  write_budgets $::env(CHECK_SDC) $::env(CHECK_BUDGETS)
}
