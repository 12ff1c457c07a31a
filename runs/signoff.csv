name,figure,value
lane_slice,bench_beam_set_cycles,256
lane_slice,bench_lane_sample_cycles,8
lane_slice,cell_area_um2,7193.01
lane_slice,core_area_um2,12735.2
lane_slice,die_area_um2,12985.2
lane_slice,excepted_endpoints,372
lane_slice,exceptions,23
lane_slice,hold_slack_ns,0.007232
lane_slice,max_delays_ns,0.8
lane_slice,period_ns,0.976562
lane_slice,power_mw,15.7165
lane_slice,setup_slack_ns,0.005657
lane_slice,synth_cells,50556
lane_slice,timed_endpoints,27824
lane_slice,wire_length_um,227833
lane_slice_eco,bench_beam_set_cycles,256
lane_slice_eco,bench_lane_sample_cycles,8
lane_slice_eco,cell_area_um2,7093.56
lane_slice_eco,core_area_um2,12509.8
lane_slice_eco,die_area_um2,12757.6
lane_slice_eco,excepted_endpoints,368
lane_slice_eco,exceptions,23
lane_slice_eco,hold_slack_ns,0.008437
lane_slice_eco,max_delays_ns,0.8
lane_slice_eco,period_ns,0.976562
lane_slice_eco,power_mw,15.6892
lane_slice_eco,setup_slack_ns,0.000693
lane_slice_eco,synth_cells,50117
lane_slice_eco,timed_endpoints,27816
lane_slice_eco,wire_length_um,222180
peacock_bae,bench_beam_set_cycles,256
peacock_bae,bench_lane_sample_cycles,8
peacock_bae,cell_area_um2,6393.75
peacock_bae,core_area_um2,192075
peacock_bae,die_area_um2,193291
peacock_bae,excepted_endpoints,268
peacock_bae,exceptions,19
peacock_bae,hold_slack_ns,0.008917
peacock_bae,max_delays_ns,2.12
peacock_bae,period_ns,0.976562
peacock_bae,power_mw,170.588
peacock_bae,setup_slack_ns,0.028784
peacock_bae,synth_cells,34595
peacock_bae,timed_endpoints,25935
peacock_bae,wire_length_um,635482
peacock_bae_eco,bench_beam_set_cycles,256
peacock_bae_eco,bench_lane_sample_cycles,8
peacock_bae_eco,cell_area_um2,6398.33
peacock_bae_eco,core_area_um2,190532
peacock_bae_eco,die_area_um2,191740
peacock_bae_eco,excepted_endpoints,268
peacock_bae_eco,exceptions,19
peacock_bae_eco,hold_slack_ns,0.00899
peacock_bae_eco,max_delays_ns,2.12
peacock_bae_eco,period_ns,0.976562
peacock_bae_eco,power_mw,170.446
peacock_bae_eco,setup_slack_ns,0.016592
peacock_bae_eco,synth_cells,34272
peacock_bae_eco,timed_endpoints,25911
peacock_bae_eco,wire_length_um,626488
