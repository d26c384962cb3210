name,figure,value
unbrx_cancel,bench_cancel_column_cycles,649
unbrx_cancel,cell_area_um2,306877
unbrx_cancel,core_area_um2,783821
unbrx_cancel,die_area_um2,827889
unbrx_cancel,excepted_endpoints,0
unbrx_cancel,exceptions,6
unbrx_cancel,hold_slack_ns,0.072766
unbrx_cancel,period_ns,9.76562
unbrx_cancel,power_mw,18.6986
unbrx_cancel,setup_slack_ns,0.887896
unbrx_cancel,synth_cells,18336
unbrx_cancel,timed_endpoints,19800
unbrx_cancel,wire_length_um,1.13407e+06
unbrx_slice,bench_cancel_column_cycles,649
unbrx_slice,cell_area_um2,1.84884e+06
unbrx_slice,core_area_um2,1.07579e+07
unbrx_slice,die_area_um2,1.08829e+07
unbrx_slice,excepted_endpoints,62788
unbrx_slice,exceptions,17
unbrx_slice,hold_slack_ns,0.099983
unbrx_slice,max_delays_ns,9.76562
unbrx_slice,period_ns,9.76562
unbrx_slice,power_mw,118.568
unbrx_slice,setup_slack_ns,0.508583
unbrx_slice,synth_cells,67668
unbrx_slice,timed_endpoints,200285
unbrx_slice,wire_length_um,9.76724e+06
