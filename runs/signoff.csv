name,figure,value
mtr_quad,bench_samples_per_clock,16
mtr_quad,bench_solve_latency_qtr,26.9
mtr_quad,cell_area_um2,636446
mtr_quad,core_area_um2,1.66754e+06
mtr_quad,die_area_um2,1.70715e+06
mtr_quad,excepted_endpoints,0
mtr_quad,exceptions,2
mtr_quad,hold_slack_ns,0.041204
mtr_quad,period_ns,5.5555
mtr_quad,power_mw,92.4802
mtr_quad,setup_slack_ns,0.067937
mtr_quad,synth_cells,38337
mtr_quad,timed_endpoints,26814
mtr_quad,wire_length_um,1.4305e+06
