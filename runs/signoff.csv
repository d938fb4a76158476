name,figure,value
niltava_demod,bench_latency_cycles,31756
niltava_demod,bench_symbols_per_frame,128
niltava_demod,cell_area_um2,1.41806e+06
niltava_demod,core_area_um2,7.54695e+06
niltava_demod,die_area_um2,7.66931e+06
niltava_demod,excepted_endpoints,12696
niltava_demod,exceptions,12
niltava_demod,hold_slack_ns,0.069974
niltava_demod,max_delays_ns,49.7656
niltava_demod,period_ns,9.76562
niltava_demod,power_mw,410.914
niltava_demod,setup_slack_ns,0.493438
niltava_demod,synth_cells,101963
niltava_demod,timed_endpoints,158229
niltava_demod,wire_length_um,5.96738e+06
niltava_demod_eco,bench_latency_cycles,31756
niltava_demod_eco,bench_symbols_per_frame,128
niltava_demod_eco,cell_area_um2,1.42055e+06
niltava_demod_eco,core_area_um2,7.54695e+06
niltava_demod_eco,die_area_um2,7.66931e+06
niltava_demod_eco,excepted_endpoints,12672
niltava_demod_eco,exceptions,12
niltava_demod_eco,hold_slack_ns,0.075591
niltava_demod_eco,max_delays_ns,49.7656
niltava_demod_eco,period_ns,9.76562
niltava_demod_eco,power_mw,412.59
niltava_demod_eco,setup_slack_ns,0.250301
niltava_demod_eco,synth_cells,100968
niltava_demod_eco,timed_endpoints,158193
niltava_demod_eco,wire_length_um,6.04142e+06
