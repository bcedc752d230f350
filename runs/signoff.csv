name,figure,value
sdmx_lookup,bench_cycles,13009
sdmx_lookup,bench_line_rate_pct,100
sdmx_lookup,cell_area_um2,5732.4
sdmx_lookup,core_area_um2,33580.2
sdmx_lookup,die_area_um2,34376.5
sdmx_lookup,excepted_endpoints,0
sdmx_lookup,exceptions,4
sdmx_lookup,hold_slack_ns,0.003327
sdmx_lookup,period_ns,1
sdmx_lookup,power_mw,63.8328
sdmx_lookup,setup_slack_ns,0.021774
sdmx_lookup,synth_cells,27046
sdmx_lookup,timed_endpoints,35400
sdmx_lookup,wire_length_um,379171
sdmx_slice,bench_cycles,13009
sdmx_slice,bench_line_rate_pct,100
sdmx_slice,cell_area_um2,10652
sdmx_slice,core_area_um2,36149.7
sdmx_slice,die_area_um2,36992.6
sdmx_slice,excepted_endpoints,0
sdmx_slice,exceptions,4
sdmx_slice,hold_slack_ns,0.010044
sdmx_slice,period_ns,1
sdmx_slice,power_mw,65.0651
sdmx_slice,setup_slack_ns,0.002492
sdmx_slice,synth_cells,52064
sdmx_slice,timed_endpoints,67755
sdmx_slice,wire_length_um,538570
sdmx_top,bench_cycles,13009
sdmx_top,bench_line_rate_pct,100
sdmx_top,cell_area_um2,6220.98
sdmx_top,core_area_um2,237716
sdmx_top,die_area_um2,239959
sdmx_top,excepted_endpoints,564
sdmx_top,exceptions,16
sdmx_top,hold_slack_ns,-0.11057
sdmx_top,max_delays_ns,1.5
sdmx_top,period_ns,1
sdmx_top,power_mw,344.462
sdmx_top,setup_slack_ns,-0.308429
sdmx_top,synth_cells,19289
sdmx_top,timed_endpoints,26095
sdmx_top,wire_length_um,1.92833e+06
