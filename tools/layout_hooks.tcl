proc hook_estimates {} {
  global rcx_rules
  set_extraction_rules_file $rcx_rules
}

proc hook_routed_repair {} {
  global rcx_rules setup_margin hold_margin cap_margin slew_margin
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rcx_rules] \
    -design_args [list -cap_margin $cap_margin -slew_margin $slew_margin]
}
