name,figure,value
ilheus_ifft,bench_ifft_msps,987.2
ilheus_ifft,bench_mixed_msps,982.9
ilheus_ifft,cell_area_um2,13330.9
ilheus_ifft,core_area_um2,69569.8
ilheus_ifft,die_area_um2,71915.9
ilheus_ifft,excepted_endpoints,4176
ilheus_ifft,exceptions,17
ilheus_ifft,hold_slack_ns,0.009173
ilheus_ifft,max_delays_ns,0.94
ilheus_ifft,period_ns,0.941176
ilheus_ifft,power_mw,181.946
ilheus_ifft,setup_slack_ns,0.0065
ilheus_ifft,synth_cells,84789
ilheus_ifft,timed_endpoints,57858
ilheus_ifft,wire_length_um,628921
ilheus_ifft_eco1,bench_ifft_msps,987.2
ilheus_ifft_eco1,bench_mixed_msps,982.9
ilheus_ifft_eco1,cell_area_um2,13508.7
ilheus_ifft_eco1,core_area_um2,69569.8
ilheus_ifft_eco1,die_area_um2,71915.9
ilheus_ifft_eco1,excepted_endpoints,4176
ilheus_ifft_eco1,exceptions,17
ilheus_ifft_eco1,hold_slack_ns,0.007947
ilheus_ifft_eco1,max_delays_ns,0.94
ilheus_ifft_eco1,period_ns,0.941176
ilheus_ifft_eco1,power_mw,182.321
ilheus_ifft_eco1,setup_slack_ns,0.004928
ilheus_ifft_eco1,synth_cells,84925
ilheus_ifft_eco1,timed_endpoints,57862
ilheus_ifft_eco1,wire_length_um,642425
