name,figure,value
usrx_part,bench_codeword_cycles,42
usrx_part,cell_area_um2,2.25879e+06
usrx_part,core_area_um2,3.91762e+06
usrx_part,die_area_um2,3.95174e+06
usrx_part,excepted_endpoints,842
usrx_part,exceptions,13
usrx_part,hold_slack_ns,0.047873
usrx_part,max_delays_ns,8.695
usrx_part,period_ns,8.695
usrx_part,power_mw,52.0083
usrx_part,setup_slack_ns,0.026321
usrx_part,synth_cells,147400
usrx_part,timed_endpoints,82736
usrx_part,wire_length_um,7.11648e+06
usrx_top,bench_codeword_cycles,42
usrx_top,cell_area_um2,1.89319e+06
usrx_top,core_area_um2,1.5634e+07
usrx_top,die_area_um2,1.5718e+07
usrx_top,excepted_endpoints,742
usrx_top,exceptions,15
usrx_top,hold_slack_ns,0.042525
usrx_top,max_delays_ns,8.695
usrx_top,period_ns,8.695
usrx_top,power_mw,241.709
usrx_top,setup_slack_ns,0.122736
usrx_top,synth_cells,146119
usrx_top,timed_endpoints,62621
usrx_top,wire_length_um,1.0376e+07
