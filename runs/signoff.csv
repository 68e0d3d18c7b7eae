name,figure,value
sic_tile,bench_snapshot_cycles,32
sic_tile,bench_subband_change_cycles,99
sic_tile,cell_area_um2,7330.72
sic_tile,core_area_um2,11706.9
sic_tile,die_area_um2,11946.7
sic_tile,excepted_endpoints,0
sic_tile,exceptions,1
sic_tile,hold_slack_ns,0.012054
sic_tile,period_ns,1
sic_tile,power_mw,20.8451
sic_tile,setup_slack_ns,0.013336
sic_tile,synth_cells,54008
sic_tile,timed_endpoints,30539
sic_tile,wire_length_um,199455
sic_top,bench_snapshot_cycles,32
sic_top,bench_subband_change_cycles,99
sic_top,cell_area_um2,5649.49
sic_top,core_area_um2,266361
sic_top,die_area_um2,267663
sic_top,excepted_endpoints,8
sic_top,exceptions,10
sic_top,hold_slack_ns,0.010118
sic_top,max_delays_ns,3
sic_top,period_ns,1
sic_top,power_mw,401.164
sic_top,setup_slack_ns,0.006214
sic_top,synth_cells,30800
sic_top,timed_endpoints,36804
sic_top,wire_length_um,427653
