source flow/settings.tcl

set corner $::env(CLOCK_CORNER)
set sram_corner [string map {m40C m55C} $corner]
foreach {name variable} {CLOCK_INSERTION_LIMIT insertion_limit CLOCK_SKEW_LIMIT skew_limit BANK_SKEW_LIMIT bank_skew_limit} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}

# libraries of one corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach name $sram_names {
  read_liberty $sram_lib_dir/${name}_$sram_corner.lib
}

read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $func_sdc

# extracted wires where sign-off has written them, else an estimate from the placement
set spef [lindex [glob -nocomplain $::env(CLOCK_SPEF_DIR)/$corner.spef $::env(CLOCK_SPEF_DIR)/[lindex [split $corner _] 0]_*.spef] 0]
if {$spef ne ""} {
  read_spef $spef
  puts "corner $corner: parasitics from $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "corner $corner: no extracted parasitics, wires estimated from the placement with set_wire_rc"
}

source scripts/clock_report.tcl
if {!$clock_limits_met} {
  exit 1
}
