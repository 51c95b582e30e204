name,figure,value
mcg_lane,bench_cycles,98568
mcg_lane,bench_fma_pipes,1
mcg_lane,bench_steps_per_cycle,0.25
mcg_lane,cell_area_um2,9185.74
mcg_lane,core_area_um2,24377.1
mcg_lane,die_area_um2,25067.7
mcg_lane,excepted_endpoints,0
mcg_lane,exceptions,2
mcg_lane,hold_slack_ns,0.009191
mcg_lane,period_ns,1.25
mcg_lane,power_mw,28.8547
mcg_lane,setup_slack_ns,0.046778
mcg_lane,synth_cells,51265
mcg_lane,timed_endpoints,48794
mcg_lane,wire_length_um,298078
mcg_lane_p2,bench_cycles,49408
mcg_lane_p2,bench_fma_pipes,2
mcg_lane_p2,bench_steps_per_cycle,0.5
mcg_lane_p2,cell_area_um2,10301.6
mcg_lane_p2,core_area_um2,26501
mcg_lane_p2,die_area_um2,27221
mcg_lane_p2,excepted_endpoints,0
mcg_lane_p2,exceptions,2
mcg_lane_p2,hold_slack_ns,0.008911
mcg_lane_p2,period_ns,1.25
mcg_lane_p2,power_mw,32.2854
mcg_lane_p2,setup_slack_ns,0.044697
mcg_lane_p2,synth_cells,59307
mcg_lane_p2,timed_endpoints,52476
mcg_lane_p2,wire_length_um,329113
mcg_normgen,bench_cycles,99008
mcg_normgen,bench_fma_pipes,1
mcg_normgen,bench_steps_per_cycle,0.9999
mcg_normgen,cell_area_um2,5417.14
mcg_normgen,core_area_um2,10940.4
mcg_normgen,die_area_um2,11399.5
mcg_normgen,excepted_endpoints,0
mcg_normgen,exceptions,2
mcg_normgen,hold_slack_ns,0.010842
mcg_normgen,period_ns,1.25
mcg_normgen,power_mw,17.6402
mcg_normgen,setup_slack_ns,0.062448
mcg_normgen,synth_cells,28671
mcg_normgen,timed_endpoints,27960
mcg_normgen,wire_length_um,183526
mcg_normgen_p2,bench_cycles,49854
mcg_normgen_p2,bench_fma_pipes,2
mcg_normgen_p2,bench_steps_per_cycle,2
mcg_normgen_p2,cell_area_um2,5417.14
mcg_normgen_p2,core_area_um2,10940.4
mcg_normgen_p2,die_area_um2,11399.5
mcg_normgen_p2,excepted_endpoints,0
mcg_normgen_p2,exceptions,2
mcg_normgen_p2,hold_slack_ns,0.010842
mcg_normgen_p2,period_ns,1.25
mcg_normgen_p2,power_mw,21.9941
mcg_normgen_p2,setup_slack_ns,0.062448
mcg_normgen_p2,synth_cells,28671
mcg_normgen_p2,timed_endpoints,27960
mcg_normgen_p2,wire_length_um,183526
mcg_top_eco1,bench_cycles,99008
mcg_top_eco1,bench_fma_pipes,1
mcg_top_eco1,bench_steps_per_cycle,0.9999
mcg_top_eco1,cell_area_um2,3792.14
mcg_top_eco1,core_area_um2,150337
mcg_top_eco1,die_area_um2,153803
mcg_top_eco1,excepted_endpoints,0
mcg_top_eco1,exceptions,2
mcg_top_eco1,hold_slack_ns,0.009607
mcg_top_eco1,period_ns,1.25
mcg_top_eco1,power_mw,170.76
mcg_top_eco1,setup_slack_ns,0.041968
mcg_top_eco1,steps_per_cycle_per_pipe,0.9999
mcg_top_eco1,synth_cells,21293
mcg_top_eco1,timed_endpoints,22796
mcg_top_eco1,wire_length_um,359501
mcg_top_p2,bench_cycles,49854
mcg_top_p2,bench_fma_pipes,2
mcg_top_p2,bench_steps_per_cycle,2
mcg_top_p2,cell_area_um2,3845.58
mcg_top_p2,core_area_um2,160913
mcg_top_p2,die_area_um2,164497
mcg_top_p2,excepted_endpoints,0
mcg_top_p2,exceptions,2
mcg_top_p2,hold_slack_ns,0.011519
mcg_top_p2,period_ns,1.25
mcg_top_p2,power_mw,190.85
mcg_top_p2,setup_slack_ns,0.095681
mcg_top_p2,steps_per_cycle_per_pipe,1
mcg_top_p2,synth_cells,21299
mcg_top_p2,timed_endpoints,22780
mcg_top_p2,wire_length_um,371237
mcg_top_p2_eco1,bench_cycles,49854
mcg_top_p2_eco1,bench_fma_pipes,2
mcg_top_p2_eco1,bench_steps_per_cycle,2
mcg_top_p2_eco1,cell_area_um2,3855.01
mcg_top_p2_eco1,core_area_um2,160844
mcg_top_p2_eco1,die_area_um2,164428
mcg_top_p2_eco1,excepted_endpoints,0
mcg_top_p2_eco1,exceptions,2
mcg_top_p2_eco1,hold_slack_ns,0.006863
mcg_top_p2_eco1,period_ns,1.25
mcg_top_p2_eco1,power_mw,189.184
mcg_top_p2_eco1,setup_slack_ns,0.121351
mcg_top_p2_eco1,steps_per_cycle_per_pipe,1
mcg_top_p2_eco1,synth_cells,21721
mcg_top_p2_eco1,timed_endpoints,22796
mcg_top_p2_eco1,wire_length_um,376312
