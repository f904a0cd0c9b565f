name,figure,value
lahti_bcd,bench_nr_decode_cycles,1969
lahti_bcd,cell_area_um2,1.14076e+06
lahti_bcd,core_area_um2,2.79933e+06
lahti_bcd,die_area_um2,2.85356e+06
lahti_bcd,excepted_endpoints,17172
lahti_bcd,exceptions,16
lahti_bcd,hold_slack_ns,0.084709
lahti_bcd,max_delays_ns,8.138
lahti_bcd,period_ns,8.138
lahti_bcd,power_mw,19.4512
lahti_bcd,setup_slack_ns,0.294991
lahti_bcd,synth_cells,56820
lahti_bcd,timed_endpoints,52054
lahti_bcd,wire_length_um,4.95724e+06
lahti_bcd-2_1,bench_nr_decode_cycles,1969
lahti_bcd-2_1,cell_area_um2,1.10611e+06
lahti_bcd-2_1,core_area_um2,2.79933e+06
lahti_bcd-2_1,die_area_um2,2.85356e+06
lahti_bcd-2_1,excepted_endpoints,17126
lahti_bcd-2_1,exceptions,16
lahti_bcd-2_1,hold_slack_ns,0.068433
lahti_bcd-2_1,max_delays_ns,8.138
lahti_bcd-2_1,period_ns,8.138
lahti_bcd-2_1,power_mw,30.7787
lahti_bcd-2_1,setup_slack_ns,0.203099
lahti_bcd-2_1,synth_cells,55605
lahti_bcd-2_1,timed_endpoints,52673
lahti_bcd-2_1,wire_length_um,4.82097e+06
