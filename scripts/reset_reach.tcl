# the configuration reset may reach only cfg_clk registers and ports, never a
# register on clk, through logic or through the clear arc of a register
foreach lib [concat $::env(STDCELL_SLOW_LIB) $::env(SRAM_SLOW_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(REACH_NETLIST)
link_design lahti_bcd
read_sdc $::env(REACH_SDC)

set sta_preset_clear_arcs_enabled 1

set paths [find_timing_paths -from [get_ports cfg_rst_n] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  puts "reach: FAIL, no path from cfg_rst_n was found, so the search did not run"
  exit 1
}

set counts [dict create]
set core_endpoints {}
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set clock [get_property $path endpoint_clock]
  if {$clock eq "NULL" || $clock eq ""} {
    set clock_name none
  } else {
    set clock_name [get_full_name $clock]
  }
  dict incr counts $clock_name
  if {$clock_name eq "clk"} {
    lappend core_endpoints $pin
  } elseif {$clock_name eq "none"} {
    puts "reach: endpoint with no clock $pin"
  }
}
dict for {clock_name count} $counts {
  puts "reach: $count endpoints from cfg_rst_n on $clock_name"
}
foreach pin [lrange $core_endpoints 0 9] {
  puts "reach: core endpoint $pin"
}
if {[llength $core_endpoints] > 0} {
  puts "reach: FAIL, cfg_rst_n reaches [llength $core_endpoints] registers on clk"
  exit 1
}
puts "reach: PASS, cfg_rst_n reaches [llength $paths] endpoints, none on clk"
