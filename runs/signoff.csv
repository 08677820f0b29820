name,figure,value
wta_port,bench_cycles,21467
wta_port,cell_area_um2,3389.06
wta_port,core_area_um2,5307.09
wta_port,die_area_um2,5646.86
wta_port,excepted_endpoints,952
wta_port,exceptions,39
wta_port,hold_slack_ns,0.014325
wta_port,max_delays_ns,21.56
wta_port,period_ns,1
wta_port,power_mw,1.36871
wta_port,setup_slack_ns,0.082088
wta_port,synth_cells,21543
wta_port,timed_endpoints,15638
wta_port,wire_length_um,111494
wta_top,bench_dropped_descriptors,0
wta_top,bench_engine_mpps,999
wta_top,cell_area_um2,7920.37
wta_top,core_area_um2,180440
wta_top,die_area_um2,182399
wta_top,excepted_endpoints,1822
wta_top,exceptions,26
wta_top,hold_slack_ns,-0.019821
wta_top,max_delays_ns,21.56
wta_top,period_ns,1
wta_top,power_mw,153.075
wta_top,setup_slack_ns,-0.032901
wta_top,synth_cells,39741
wta_top,timed_endpoints,45278
wta_top,wire_length_um,1.0158e+06
