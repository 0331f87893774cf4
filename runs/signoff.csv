name,figure,value
paq,bench_cycles,263226
paq,bench_frame_cycles,129599
paq,bench_ingest_cycles,129598
paq,bench_lanes,4
paq,bench_largest_solve_cycles,3489
paq,bench_solve_cycles,3476
paq,bench_sustained_cycles,129600
paq,cell_area_um2,13931.6
paq,core_area_um2,41972.7
paq,die_area_um2,42883.1
paq,die_aspect,1.25
paq,excepted_endpoints,3994
paq,exceptions,14
paq,hold_slack_ns,0.005411
paq,ingest_lane_cycles,518392
paq,max_delays_ns,1
paq,period_ns,1
paq,power_mw,85.6939
paq,setup_slack_ns,0.007783
paq,sustained_extra_cycles,0
paq,synth_cells,87337
paq,timed_endpoints,56367
paq,wire_length_um,406026
