name,figure,value
nleq,bench_symbols_per_cycle,2
nleq,cell_area_um2,5924.73
nleq,core_area_um2,15853.9
nleq,die_area_um2,17260.6
nleq,excepted_endpoints,0
nleq,exceptions,1
nleq,hold_slack_ns,0.009142
nleq,period_ns,0.888
nleq,power_mw,67.5267
nleq,setup_slack_ns,0.033012
nleq,synth_cells,35557
nleq,timed_endpoints,25435
nleq,wire_length_um,240656
nleq-eco,bench_symbols_per_cycle,2
nleq-eco,cell_area_um2,5926.92
nleq-eco,core_area_um2,15853.9
nleq-eco,die_area_um2,17260.6
nleq-eco,excepted_endpoints,0
nleq-eco,exceptions,1
nleq-eco,hold_slack_ns,0.006077
nleq-eco,macro_power_share,0.526709
nleq-eco,period_ns,0.888
nleq-eco,power_mw,58.3304
nleq-eco,setup_slack_ns,0.033012
nleq-eco,synth_cells,35460
nleq-eco,timed_endpoints,25456
nleq-eco,wire_length_um,240861
nleq_c128,bench_symbols_per_cycle,2
nleq_c128,cell_area_um2,5849.57
nleq_c128,core_area_um2,13426
nleq_c128,die_area_um2,14637.4
nleq_c128,excepted_endpoints,0
nleq_c128,exceptions,1
nleq_c128,hold_slack_ns,0.009025
nleq_c128,period_ns,0.888
nleq_c128,power_mw,58.3781
nleq_c128,setup_slack_ns,0.037995
nleq_c128,synth_cells,34944
nleq_c128,timed_endpoints,25067
nleq_c128,wire_length_um,235329
nleq_fast,bench_symbols_per_cycle,2
nleq_fast,cell_area_um2,5901.91
nleq_fast,core_area_um2,15853.9
nleq_fast,die_area_um2,17260.6
nleq_fast,excepted_endpoints,0
nleq_fast,exceptions,1
nleq_fast,hold_slack_ns,0.007514
nleq_fast,period_ns,0.8
nleq_fast,power_mw,65.6651
nleq_fast,setup_slack_ns,0.021992
nleq_fast,synth_cells,36094
nleq_fast,timed_endpoints,25456
nleq_fast,wire_length_um,256065
nleq_lp,bench_symbols_per_cycle,2
nleq_lp,cell_area_um2,5242.84
nleq_lp,core_area_um2,14674.8
nleq_lp,die_area_um2,15940.1
nleq_lp,excepted_endpoints,0
nleq_lp,exceptions,1
nleq_lp,hold_slack_ns,0.009438
nleq_lp,period_ns,0.888
nleq_lp,power_mw,53.3778
nleq_lp,setup_slack_ns,0.039964
nleq_lp,synth_cells,40202
nleq_lp,timed_endpoints,25456
nleq_lp,wire_length_um,244367
nleq_lp_metal,bench_symbols_per_cycle,2
nleq_lp_metal,cell_area_um2,5284.61
nleq_lp_metal,core_area_um2,14674.8
nleq_lp_metal,die_area_um2,15940.1
nleq_lp_metal,excepted_endpoints,0
nleq_lp_metal,exceptions,1
nleq_lp_metal,hold_slack_ns,0.005711
nleq_lp_metal,period_ns,0.888
nleq_lp_metal,power_mw,53.4549
nleq_lp_metal,setup_slack_ns,0.03797
nleq_lp_metal,synth_cells,40154
nleq_lp_metal,timed_endpoints,25700
nleq_lp_metal,wire_length_um,246003
nleq_lp_spare,bench_symbols_per_cycle,2
nleq_lp_spare,cell_area_um2,5284.61
nleq_lp_spare,core_area_um2,14674.8
nleq_lp_spare,die_area_um2,15940.1
nleq_lp_spare,excepted_endpoints,0
nleq_lp_spare,exceptions,1
nleq_lp_spare,hold_slack_ns,0.00612
nleq_lp_spare,period_ns,0.888
nleq_lp_spare,power_mw,53.4481
nleq_lp_spare,setup_slack_ns,0.038426
nleq_lp_spare,synth_cells,40211
nleq_lp_spare,timed_endpoints,25696
nleq_lp_spare,wire_length_um,245597
nleq_metal,bench_symbols_per_cycle,2
nleq_metal,cell_area_um2,5991.69
nleq_metal,core_area_um2,15853.9
nleq_metal,die_area_um2,17260.6
nleq_metal,excepted_endpoints,0
nleq_metal,exceptions,1
nleq_metal,hold_slack_ns,0.007538
nleq_metal,period_ns,0.8
nleq_metal,power_mw,66.0787
nleq_metal,setup_slack_ns,0.029043
nleq_metal,synth_cells,37040
nleq_metal,timed_endpoints,25694
nleq_metal,wire_length_um,254975
nleq_spare,bench_symbols_per_cycle,2
nleq_spare,cell_area_um2,5991.69
nleq_spare,core_area_um2,15853.9
nleq_spare,die_area_um2,17260.6
nleq_spare,excepted_endpoints,0
nleq_spare,exceptions,1
nleq_spare,hold_slack_ns,0.00768
nleq_spare,period_ns,0.8
nleq_spare,power_mw,66.0773
nleq_spare,setup_slack_ns,0.029043
nleq_spare,synth_cells,36094
nleq_spare,timed_endpoints,25690
nleq_spare,wire_length_um,254822
