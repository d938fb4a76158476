name,figure,value
niltava_demod,bench_latency_cycles,31756
niltava_demod,bench_symbols_per_frame,128
niltava_demod,cell_area_um2,1.43811e+06
niltava_demod,core_area_um2,6.69855e+06
niltava_demod,die_area_um2,6.81814e+06
niltava_demod,excepted_endpoints,11504
niltava_demod,exceptions,12
niltava_demod,hold_slack_ns,0.078049
niltava_demod,max_delays_ns,49.7656
niltava_demod,period_ns,9.76562
niltava_demod,power_mw,422.735
niltava_demod,setup_slack_ns,0.502485
niltava_demod,synth_cells,99778
niltava_demod,timed_endpoints,157305
niltava_demod,wire_length_um,6.44885e+06
