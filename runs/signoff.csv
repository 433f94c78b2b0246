name,figure,value
keelung_bpu,bench_fetch_blocks_per_kcycle,1000
keelung_bpu,bench_trained_from_ns,2093
keelung_bpu,bench_trained_to_ns,4317
keelung_bpu,cell_area_um2,5471.41
keelung_bpu,core_area_um2,19131.8
keelung_bpu,die_area_um2,19750.9
keelung_bpu,excepted_endpoints,362
keelung_bpu,exceptions,20
keelung_bpu,hold_slack_ns,0.001481
keelung_bpu,max_delays_ns,15.111
keelung_bpu,period_ns,1.111
keelung_bpu,power_mw,26.5476
keelung_bpu,setup_slack_ns,0.01831
keelung_bpu,synth_cells,31909
keelung_bpu,timed_endpoints,43879
keelung_bpu,wire_length_um,416236
