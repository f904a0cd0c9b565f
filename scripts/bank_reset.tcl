# no asynchronous reset clear may reach an llr bank's enable, write enable,
# address, data or mask pin, through logic or through a register's clear arc
foreach lib [concat $::env(STDCELL_SLOW_LIB) $::env(SRAM_SLOW_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
link_design lahti_bcd
read_sdc $::env(BANK_SDC)

set sta_preset_clear_arcs_enabled 1

# bank input pins
set banks [get_cells -hierarchical -filter "ref_name == $::env(BANK_MACRO)"]
if {[llength $banks] != 2} {
  puts "bank: FAIL, [llength $banks] cells of $::env(BANK_MACRO) found, 2 expected"
  exit 1
}
set bank_pins {}
foreach bank $banks {
  foreach pattern {A_MEN A_WEN A_REN A_ADDR[*] A_DIN[*] A_BM[*]} {
    set found [get_pins -quiet [get_full_name $bank]/$pattern]
    if {[llength $found] == 0} {
      puts "bank: FAIL, no pin $pattern on [get_full_name $bank]"
      exit 1
    }
    set bank_pins [concat $bank_pins $found]
  }
}
puts "bank: [llength $bank_pins] input pins on [llength $banks] banks"

# the search must see the clear arcs, or it proves nothing
set reset_ports [get_ports {rst_n cfg_rst_n}]
set control [find_timing_paths -from [get_ports rst_n] -to [get_ports res_valid] -path_delay max]
set through_clear 0
foreach path $control {
  foreach point [get_property $path points] {
    if {[regexp {/RESET_B$} [get_full_name [get_property $point pin]]]} {
      set through_clear 1
    }
  }
}
if {!$through_clear} {
  puts "bank: FAIL, no path from rst_n through a clear arc to res_valid, so the search did not run"
  exit 1
}

# paths from the reset pins to the bank pins
set paths [find_timing_paths -from $reset_ports -to $bank_pins -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  puts "bank: PASS, no asynchronous reset reaches the [llength $bank_pins] bank input pins"
  exit 0
}

set registers [dict create]
set endpoints [dict create]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  dict set endpoints [regsub {\[[0-9]+\]$} $pin {[*]}] 1
  set last ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^(.*)/(RESET_B|SET_B)$} $name -> instance]} {
      set last $instance
    }
  }
  if {$last ne ""} {
    dict incr registers $last
  }
}
foreach pin [dict keys $endpoints] {
  puts "bank: reached $pin"
}
foreach instance [lsort [dict keys $registers]] {
  puts "bank: cleared register $instance"
}
puts "bank: FAIL, an asynchronous reset reaches [llength $paths] bank input pins,\
  the worst path to each through one of [dict size $registers] registers"
exit 1
