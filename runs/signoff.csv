name,figure,value
isq_bank,bench_uops_per_cycle,4
isq_bank,cell_area_um2,3061.09
isq_bank,core_area_um2,5511.24
isq_bank,die_area_um2,5836.67
isq_bank,excepted_endpoints,0
isq_bank,exceptions,2
isq_bank,hold_slack_ns,0.013418
isq_bank,period_ns,1.111
isq_bank,power_mw,6.83102
isq_bank,setup_slack_ns,0.013834
isq_bank,synth_cells,17607
isq_bank,timed_endpoints,10272
isq_bank,wire_length_um,183525
isq_bank_1000,bench_uops_per_cycle,4
isq_bank_1000,cell_area_um2,4923.77
isq_bank_1000,core_area_um2,6303.23
isq_bank_1000,die_area_um2,6651.28
isq_bank_1000,excepted_endpoints,0
isq_bank_1000,exceptions,2
isq_bank_1000,hold_slack_ns,0.010798
isq_bank_1000,period_ns,1
isq_bank_1000,power_mw,11.2855
isq_bank_1000,setup_slack_ns,0.010935
isq_bank_1000,synth_cells,27123
isq_bank_1000,timed_endpoints,15622
isq_bank_1000,wire_length_um,293779
isq_bank_final,bench_uops_per_cycle,4
isq_bank_final,cell_area_um2,3230.68
isq_bank_final,core_area_um2,5511.24
isq_bank_final,die_area_um2,5836.67
isq_bank_final,excepted_endpoints,0
isq_bank_final,exceptions,2
isq_bank_final,hold_slack_ns,0.012832
isq_bank_final,period_ns,1.111
isq_bank_final,power_mw,7.26054
isq_bank_final,setup_slack_ns,0.007256
isq_bank_final,synth_cells,18713
isq_bank_final,timed_endpoints,11014
isq_bank_final,wire_length_um,209641
isq_steer,bench_uops_per_cycle,4
isq_steer,cell_area_um2,4722.29
isq_steer,core_area_um2,9205.81
isq_steer,die_area_um2,9636.8
isq_steer,excepted_endpoints,0
isq_steer,exceptions,2
isq_steer,hold_slack_ns,0.011356
isq_steer,period_ns,1.111
isq_steer,power_mw,26.35
isq_steer,setup_slack_ns,0.02713
isq_steer,synth_cells,30723
isq_steer,timed_endpoints,14826
isq_steer,wire_length_um,342263
isq_steer_1000,bench_uops_per_cycle,4
isq_steer_1000,cell_area_um2,5050.89
isq_steer_1000,core_area_um2,10265.3
isq_steer_1000,die_area_um2,10716
isq_steer_1000,excepted_endpoints,0
isq_steer_1000,exceptions,2
isq_steer_1000,hold_slack_ns,0.013162
isq_steer_1000,period_ns,1
isq_steer_1000,power_mw,29.6998
isq_steer_1000,setup_slack_ns,0.017408
isq_steer_1000,synth_cells,32830
isq_steer_1000,timed_endpoints,15318
isq_steer_1000,wire_length_um,371039
isq_steer_final,bench_uops_per_cycle,4
isq_steer_final,cell_area_um2,4847.5
isq_steer_final,core_area_um2,9205.81
isq_steer_final,die_area_um2,9636.8
isq_steer_final,excepted_endpoints,0
isq_steer_final,exceptions,2
isq_steer_final,hold_slack_ns,0.012906
isq_steer_final,period_ns,1.111
isq_steer_final,power_mw,26.8635
isq_steer_final,setup_slack_ns,0.027116
isq_steer_final,synth_cells,32723
isq_steer_final,timed_endpoints,15318
isq_steer_final,wire_length_um,358436
isq_top,bench_uops_per_cycle,4
isq_top,cell_area_um2,914.778
isq_top,core_area_um2,44823.9
isq_top,die_area_um2,46075.1
isq_top,excepted_endpoints,296
isq_top,exceptions,14
isq_top,hold_slack_ns,0.01388
isq_top,max_delays_ns,1.111
isq_top,period_ns,1.111
isq_top,power_mw,59.5665
isq_top,setup_slack_ns,0.019713
isq_top,synth_cells,3169
isq_top,timed_endpoints,11190
isq_top,wire_length_um,283530
isq_top_1000,bench_uops_per_cycle,4
isq_top_1000,cell_area_um2,928.921
isq_top_1000,core_area_um2,44823.9
isq_top_1000,die_area_um2,46075.1
isq_top_1000,excepted_endpoints,300
isq_top_1000,exceptions,14
isq_top_1000,hold_slack_ns,0.012503
isq_top_1000,max_delays_ns,1
isq_top_1000,period_ns,1
isq_top_1000,power_mw,81.6554
isq_top_1000,setup_slack_ns,0.01889
isq_top_1000,synth_cells,3238
isq_top_1000,timed_endpoints,11484
isq_top_1000,wire_length_um,272671
isq_top_final,bench_uops_per_cycle,4
isq_top_final,cell_area_um2,953.401
isq_top_final,core_area_um2,44823.9
isq_top_final,die_area_um2,46075.1
isq_top_final,excepted_endpoints,296
isq_top_final,exceptions,14
isq_top_final,hold_slack_ns,0.012411
isq_top_final,max_delays_ns,1.111
isq_top_final,period_ns,1.111
isq_top_final,power_mw,62.1131
isq_top_final,setup_slack_ns,0.028301
isq_top_final,synth_cells,3172
isq_top_final,timed_endpoints,11472
isq_top_final,wire_length_um,289861
isq_top_final_m1,bench_uops_per_cycle,4
isq_top_final_m1,cell_area_um2,953.401
isq_top_final_m1,core_area_um2,44823.9
isq_top_final_m1,die_area_um2,46075.1
isq_top_final_m1,excepted_endpoints,300
isq_top_final_m1,exceptions,14
isq_top_final_m1,hold_slack_ns,0.012411
isq_top_final_m1,max_delays_ns,1.111
isq_top_final_m1,period_ns,1.111
isq_top_final_m1,power_mw,62.1141
isq_top_final_m1,setup_slack_ns,0.004629
isq_top_final_m1,synth_cells,3232
isq_top_final_m1,timed_endpoints,11478
isq_top_final_m1,wire_length_um,290372
