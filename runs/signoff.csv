name,figure,value
paq,bench_cycles,263301
paq,bench_frame_cycles,129601
paq,bench_ingest_cycles,129600
paq,bench_lanes,4
paq,bench_solve_cycles,3476
paq,cell_area_um2,13816.5
paq,core_area_um2,41972.7
paq,die_area_um2,42883.1
paq,excepted_endpoints,3994
paq,exceptions,14
paq,hold_slack_ns,-0.00563
paq,ingest_lane_cycles,518400
paq,max_delays_ns,1
paq,period_ns,1
paq,power_mw,85.8432
paq,setup_slack_ns,0.001698
paq,sustained_extra_cycles,1
paq,synth_cells,86636
paq,timed_endpoints,56211
paq,wire_length_um,387597
