name,figure,value
sic_tile,bench_snapshot_cycles,32
sic_tile,bench_subband_change_cycles,99
sic_tile,cell_area_um2,6213.12
sic_tile,core_area_um2,9719.38
sic_tile,die_area_um2,9937.96
sic_tile,excepted_endpoints,0
sic_tile,exceptions,1
sic_tile,hold_slack_ns,0.006556
sic_tile,period_ns,1
sic_tile,power_mw,15.6612
sic_tile,setup_slack_ns,0.017686
sic_tile,synth_cells,58397
sic_tile,timed_endpoints,30425
sic_tile,wire_length_um,181944
sic_top,bench_snapshot_cycles,32
sic_top,bench_subband_change_cycles,99
sic_top,cell_area_um2,5722.8
sic_top,core_area_um2,227999
sic_top,die_area_um2,229208
sic_top,excepted_endpoints,14962
sic_top,exceptions,12
sic_top,hold_slack_ns,0.006181
sic_top,max_delays_ns,3
sic_top,multicycles,7
sic_top,period_ns,1
sic_top,power_mw,318.068
sic_top,setup_slack_ns,0.012726
sic_top,synth_cells,30876
sic_top,timed_endpoints,44639
sic_top,wire_length_um,404380
