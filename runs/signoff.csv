name,figure,value
spgemm_engine,bench_input_beats_per_kcycle,1000
spgemm_engine,bench_intersection_width,3
spgemm_engine,bench_products_per_kcycle,21416
spgemm_engine,cell_area_um2,3427.16
spgemm_engine,core_area_um2,234106
spgemm_engine,die_area_um2,236385
spgemm_engine,excepted_endpoints,72
spgemm_engine,exceptions,4
spgemm_engine,hold_slack_ns,0.005408
spgemm_engine,lane_efficiency_permille,892.333
spgemm_engine,period_ns,1
spgemm_engine,power_mw,605.222
spgemm_engine,setup_slack_ns,0.009343
spgemm_engine,synth_cells,15804
spgemm_engine,timed_endpoints,20494
spgemm_engine,wire_length_um,585670
spgemm_tile,bench_input_beats_per_kcycle,1000
spgemm_tile,bench_intersection_width,3
spgemm_tile,bench_products_per_kcycle,21416
spgemm_tile,cell_area_um2,6590.15
spgemm_tile,core_area_um2,23342.5
spgemm_tile,die_area_um2,24007.7
spgemm_tile,excepted_endpoints,0
spgemm_tile,exceptions,2
spgemm_tile,hold_slack_ns,0.004699
spgemm_tile,period_ns,1
spgemm_tile,power_mw,74.6694
spgemm_tile,setup_slack_ns,0.007013
spgemm_tile,synth_cells,35791
spgemm_tile,timed_endpoints,32854
spgemm_tile,wire_length_um,259642
