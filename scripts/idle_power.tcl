source flow/settings.tcl

proc fail {reason} {
  puts "power: FAIL, $reason"
  exit 1
}

foreach name {POWER_DEF POWER_SPEF POWER_VCD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name: cannot read '$::env($name)'"
  }
}
set scope idle_power_tb/dut
if {[info exists ::env(POWER_SCOPE)] && $::env(POWER_SCOPE) ne ""} {
  set scope $::env(POWER_SCOPE)
}
set max_unannotated 0
if {[info exists ::env(POWER_MAX_UNANNOTATED)] && $::env(POWER_MAX_UNANNOTATED) ne ""} {
  set max_unannotated $::env(POWER_MAX_UNANNOTATED)
}

# typical corner
set typical_libs [concat $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap name $sram_names { string cat $sram_lib_dir/${name}_typ_1p20V_25C.lib }]]
foreach lib $typical_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(POWER_DEF)
if {[llength [get_cells *]] == 0} {
  fail "no cells in $::env(POWER_DEF)"
}

# parasitics
read_spef $::env(POWER_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# a driver without parasitics counts only where its net has a load, because the spare cells' outputs are left open
set unextracted {}
foreach line [split $annotation "\n"] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Found *" $pin_name] || [string match "*:" $pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unextracted $pin_name
  }
}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> open_drivers]} {
  fail "no parasitic annotation report"
}
puts "power: parasitics from $::env(POWER_SPEF), $open_drivers drivers without parasitics,\
  [llength $unextracted] of them with loads"
if {[llength $unextracted] > 0} {
  fail "[llength $unextracted] driven nets without parasitics, such as [lrange $unextracted 0 4]"
}

# port drivers and loads alone, so that every activity comes from the dump and none from a clock
set sdc [open $func_sdc]
set environment 0
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*(set_load|set_driving_cell|set_input_transition)\s} $line]} {
    eval $line
    incr environment
  }
}
close $sdc
if {$environment == 0} {
  fail "no port drivers or loads in $func_sdc"
}
if {[llength [all_clocks]] != 0} {
  fail "clocks are defined: [get_full_name [all_clocks]]"
}

# activity of the window
read_vcd -scope $scope $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set activity [sta::redirect_string_end]
if {![regexp -line {^vcd\s+([0-9]+)} $activity -> annotated]} {
  set annotated 0
}
if {![regexp -line {^unannotated\s+([0-9]+)} $activity -> unannotated]} {
  fail "no activity annotation report"
}
puts "power: $annotated pins with activity from $::env(POWER_VCD), $unannotated pins without"
if {$annotated == 0} {
  fail "no pin took its activity from $::env(POWER_VCD) under scope $scope"
}
if {$unannotated > $max_unannotated} {
  set listed [lrange [regexp -all -inline -line {^\s*\S+/\S+\s*$} $activity] 0 9]
  fail "$unannotated pins without activity, more than $max_unannotated, such as [string trim [join $listed]]"
}

# clock periods seen in the dump, two transitions a period
if {[info exists ::env(POWER_CLOCKS)]} {
  foreach {port period} $::env(POWER_CLOCKS) {
    set density [lindex [get_property [get_ports $port] activity] 0]
    set seen [expr {$density > 0 ? 2e9 / $density : 0}]
    puts [format "power: %s toggles with a period of %.3f ns" $port $seen]
    if {abs($seen - $period) > 0.01 * $period} {
      fail "$port runs at [format %.3f $seen] ns in the dump, not $period ns"
    }
  }
}

# power of each leaf cell
# the table keeps a temporary name until the totals are checked, so a failed session leaves no instances.tsv
set scene [sta::cmd_scene]
set table [open $build_dir/instances.tsv.part w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
set cells 0
foreach instance [get_cells *] {
  set power [sta::instance_power $instance $scene]
  puts $table [join [concat [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] $power] "\t"]
  set sums [lmap sum $sums value $power { expr {$sum + $value} }]
  incr cells
}
close $table

lassign $sums internal switching leakage total
if {$total <= 0.0} {
  fail "no power in $cells cells"
}
if {$internal + $switching <= 0.0} {
  fail "no dynamic power, the dump holds no activity"
}
file rename -force $build_dir/instances.tsv.part $build_dir/instances.tsv
puts [format "power: %d cells, internal %.4f mW, switching %.4f mW, leakage %.4f mW" $cells \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
puts [format "power: total %.4f mW, %d pins without activity from the dump" [expr {$total * 1e3}] $unannotated]
report_power
