name,figure,value
msm_tile,bench_bist_cycles,5129
msm_tile,bench_frame_cycles,15368
msm_tile,bench_lanes,3
msm_tile,bench_solve_cycles,11273
msm_tile,cell_area_um2,4525.27
msm_tile,core_area_um2,14666.8
msm_tile,die_area_um2,15205.5
msm_tile,excepted_endpoints,0
msm_tile,exceptions,4
msm_tile,hold_slack_ns,0.006057
msm_tile,period_ns,0.8889
msm_tile,power_mw,37.9908
msm_tile,setup_slack_ns,0.003621
msm_tile,synth_cells,26117
msm_tile,timed_endpoints,28322
msm_tile,wire_length_um,218800
