name,figure,value
mtr_quad,bench_samples_per_clock,16
mtr_quad,bench_solve_latency_qtr,26.9
mtr_quad,cell_area_um2,630941
mtr_quad,core_area_um2,1.66754e+06
mtr_quad,die_area_um2,1.70715e+06
mtr_quad,excepted_endpoints,0
mtr_quad,exceptions,2
mtr_quad,hold_slack_ns,0.051175
mtr_quad,period_ns,5.5555
mtr_quad,power_mw,78.4752
mtr_quad,setup_slack_ns,0.094529
mtr_quad,synth_cells,39320
mtr_quad,timed_endpoints,26940
mtr_quad,wire_length_um,1.46336e+06
mtr_top,bench_samples_per_clock,16
mtr_top,bench_solve_latency_qtr,26.9
mtr_top,cell_area_um2,399540
mtr_top,core_area_um2,7.90011e+06
mtr_top,die_area_um2,7.92835e+06
mtr_top,excepted_endpoints,712
mtr_top,exceptions,10
mtr_top,hold_slack_ns,0.04534
mtr_top,max_delays_ns,37.7779
mtr_top,period_ns,5.5556
mtr_top,power_mw,333.181
mtr_top,setup_slack_ns,0.069843
mtr_top,synth_cells,23715
mtr_top,timed_endpoints,14262
mtr_top,wire_length_um,2.27512e+06
