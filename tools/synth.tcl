set_thread_count $env(THREADS)

# libraries, slow corner first
read_liberty $env(STDCELL_SLOW_LIB)
foreach lib $env(SRAM_SLOW_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
read_lef $env(STDCELL_LEF)
foreach lef $env(SRAM_LEFS) {
  read_lef $lef
}

# scan flops come in after the floorplan, and no latch or clock gate is inferred
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

read_rtl -top $env(TOP) {*}$env(RTL_FILES)

# registers keep their names for the equivalence and register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $env(TOP)

# the metal revision's tie cells and nets stay, so that a metal-only change can rewire the revision bits
set_dont_touch {u_sched.u_metal_revision.u_high u_sched.u_metal_revision.u_low
  u_sched.u_metal_revision.high u_sched.u_metal_revision.low}
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SYNTH_SDC)

synthesize -stages $env(SYNTH_STAGES)

write_netlist -flat $env(SYNTH_NETLIST)
report_design_area
report_cell_usage -flat
report_checks -path_count 5
report_wns
report_tns
