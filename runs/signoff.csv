name,figure,value
lahti_bcd,bench_nr_decode_cycles,1969
lahti_bcd,cell_area_um2,1.09339e+06
lahti_bcd,core_area_um2,2.79933e+06
lahti_bcd,die_area_um2,2.85356e+06
lahti_bcd,excepted_endpoints,17120
lahti_bcd,exceptions,16
lahti_bcd,hold_slack_ns,0.061732
lahti_bcd,max_delays_ns,8.138
lahti_bcd,period_ns,8.138
lahti_bcd,power_mw,30.604
lahti_bcd,setup_slack_ns,0.164977
lahti_bcd,synth_cells,55111
lahti_bcd,timed_endpoints,52657
lahti_bcd,wire_length_um,4.64796e+06
lahti_bcd-eco,bench_nr_decode_cycles,1969
lahti_bcd-eco,cell_area_um2,1.0943e+06
lahti_bcd-eco,core_area_um2,2.79933e+06
lahti_bcd-eco,die_area_um2,2.85356e+06
lahti_bcd-eco,excepted_endpoints,17124
lahti_bcd-eco,exceptions,16
lahti_bcd-eco,hold_slack_ns,0.063061
lahti_bcd-eco,max_delays_ns,8.138
lahti_bcd-eco,period_ns,8.138
lahti_bcd-eco,power_mw,30.6317
lahti_bcd-eco,setup_slack_ns,0.242881
lahti_bcd-eco,synth_cells,55556
lahti_bcd-eco,timed_endpoints,52669
lahti_bcd-eco,wire_length_um,4.65285e+06
