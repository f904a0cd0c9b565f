source flow/settings.tcl

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set failures {}

read_libraries
read_db $build_dir/$stage.odb

# every object that the constraints name must exist
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command original_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set found [original_@COMMAND@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "@COMMAND@ [lindex $args end]"
    }
    return $found
  }]
}
read_sdc [set ${mode}_sdc]
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename original_$command $command
}
foreach item $unmatched {
  lappend failures "constraint matches nothing: $item"
}

# every endpoint constrained
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  lappend failures "check_setup is not clean in $mode mode"
}

# macros inside the core, on the manufacturing grid, unrotated and apart
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 7} {
  lappend failures "found [llength $macros] macros, expected 7"
}

# every supply pin on its net and every net on the grid
set loose 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr loose] <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins are not on their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}

if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "[llength $failures] checks failed on $stage in $mode mode"
}
puts "checks passed on $stage in $mode mode"
