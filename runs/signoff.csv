name,figure,value
grapnel_mod,bench_latency_cycles,22
grapnel_mod,bench_symbols_per_cycle,1
grapnel_mod,cell_area_um2,6993.36
grapnel_mod,core_area_um2,28219.3
grapnel_mod,die_area_um2,29416.8
grapnel_mod,excepted_endpoints,714
grapnel_mod,exceptions,23
grapnel_mod,hold_slack_ns,0.009901
grapnel_mod,latency_spread_cycles,0
grapnel_mod,max_delays_ns,15.111
grapnel_mod,period_ns,1.111
grapnel_mod,power_mw,61.1546
grapnel_mod,setup_slack_ns,0.048818
grapnel_mod,synth_cells,47547
grapnel_mod,timed_endpoints,26567
grapnel_mod,wire_length_um,355224
grapnel_mod_c,bench_latency_cycles,22
grapnel_mod_c,bench_symbols_per_cycle,1
grapnel_mod_c,cell_area_um2,7064.61
grapnel_mod_c,core_area_um2,23138.5
grapnel_mod_c,die_area_um2,24224
grapnel_mod_c,excepted_endpoints,714
grapnel_mod_c,exceptions,23
grapnel_mod_c,hold_slack_ns,0.01013
grapnel_mod_c,latency_spread_cycles,0
grapnel_mod_c,max_delays_ns,15.111
grapnel_mod_c,period_ns,1.111
grapnel_mod_c,power_mw,60.9577
grapnel_mod_c,setup_slack_ns,0.029183
grapnel_mod_c,synth_cells,47547
grapnel_mod_c,timed_endpoints,26589
grapnel_mod_c,wire_length_um,367333
grapnel_mod_eco,bench_latency_cycles,22
grapnel_mod_eco,bench_symbols_per_cycle,1
grapnel_mod_eco,cell_area_um2,6985.18
grapnel_mod_eco,core_area_um2,28219.3
grapnel_mod_eco,die_area_um2,29719.3
grapnel_mod_eco,excepted_endpoints,714
grapnel_mod_eco,exceptions,23
grapnel_mod_eco,hold_slack_ns,0.00646
grapnel_mod_eco,latency_spread_cycles,0
grapnel_mod_eco,max_delays_ns,15.111
grapnel_mod_eco,period_ns,1.111
grapnel_mod_eco,power_mw,61.0754
grapnel_mod_eco,setup_slack_ns,0.021366
grapnel_mod_eco,synth_cells,47462
grapnel_mod_eco,timed_endpoints,26597
grapnel_mod_eco,wire_length_um,356387
