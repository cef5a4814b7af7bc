name,figure,value
isq_bank,bench_uops_per_cycle,4
isq_bank,cell_area_um2,3022.01
isq_bank,core_area_um2,5511.24
isq_bank,die_area_um2,5836.67
isq_bank,excepted_endpoints,0
isq_bank,exceptions,2
isq_bank,hold_slack_ns,0.012293
isq_bank,period_ns,1.111
isq_bank,power_mw,6.72383
isq_bank,setup_slack_ns,0.010445
isq_bank,synth_cells,17607
isq_bank,timed_endpoints,10236
isq_bank,wire_length_um,182939
isq_bank_final,bench_uops_per_cycle,4
isq_bank_final,cell_area_um2,3256.97
isq_bank_final,core_area_um2,5511.24
isq_bank_final,die_area_um2,5836.67
isq_bank_final,excepted_endpoints,0
isq_bank_final,exceptions,2
isq_bank_final,hold_slack_ns,0.012191
isq_bank_final,period_ns,1.111
isq_bank_final,power_mw,7.51454
isq_bank_final,setup_slack_ns,0.010312
isq_bank_final,synth_cells,18713
isq_bank_final,timed_endpoints,10978
isq_bank_final,wire_length_um,213016
isq_steer,bench_uops_per_cycle,4
isq_steer,cell_area_um2,4607.57
isq_steer,core_area_um2,9205.81
isq_steer,die_area_um2,9636.8
isq_steer,excepted_endpoints,0
isq_steer,exceptions,2
isq_steer,hold_slack_ns,0.012259
isq_steer,period_ns,1.111
isq_steer,power_mw,26.1536
isq_steer,setup_slack_ns,0.024162
isq_steer,synth_cells,30723
isq_steer,timed_endpoints,14766
isq_steer,wire_length_um,340688
isq_steer_final,bench_uops_per_cycle,4
isq_steer_final,cell_area_um2,4866.4
isq_steer_final,core_area_um2,9205.81
isq_steer_final,die_area_um2,9636.8
isq_steer_final,excepted_endpoints,0
isq_steer_final,exceptions,2
isq_steer_final,hold_slack_ns,0.012321
isq_steer_final,period_ns,1.111
isq_steer_final,power_mw,27.211
isq_steer_final,setup_slack_ns,0.028274
isq_steer_final,synth_cells,32723
isq_steer_final,timed_endpoints,15258
isq_steer_final,wire_length_um,360420
isq_top,bench_uops_per_cycle,4
isq_top,cell_area_um2,761.659
isq_top,core_area_um2,44823.9
isq_top,die_area_um2,46075.1
isq_top,excepted_endpoints,296
isq_top,exceptions,14
isq_top,hold_slack_ns,0.014924
isq_top,max_delays_ns,1.111
isq_top,period_ns,1.111
isq_top,power_mw,57.8563
isq_top,setup_slack_ns,0.040508
isq_top,synth_cells,3210
isq_top,timed_endpoints,11038
isq_top,wire_length_um,275706
isq_top_final,bench_uops_per_cycle,4
isq_top_final,cell_area_um2,769.299
isq_top_final,core_area_um2,44823.9
isq_top_final,die_area_um2,46075.1
isq_top_final,excepted_endpoints,296
isq_top_final,exceptions,14
isq_top_final,hold_slack_ns,0.011169
isq_top_final,max_delays_ns,1.111
isq_top_final,period_ns,1.111
isq_top_final,power_mw,62.2182
isq_top_final,setup_slack_ns,0.045186
isq_top_final,synth_cells,3210
isq_top_final,timed_endpoints,11320
isq_top_final,wire_length_um,279462
