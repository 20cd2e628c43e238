name,figure,value
transom_nuc,bench_cycles,543417
transom_nuc,bench_pixels_per_clock,1
transom_nuc,cell_area_um2,641605
transom_nuc,core_area_um2,5.78715e+06
transom_nuc,die_area_um2,5.8919e+06
transom_nuc,excepted_endpoints,4516
transom_nuc,exceptions,14
transom_nuc,hold_slack_ns,0.05969
transom_nuc,max_delays_ns,16
transom_nuc,period_ns,12.36
transom_nuc,power_mw,154.595
transom_nuc,setup_slack_ns,0.12112
transom_nuc,synth_cells,38377
transom_nuc,timed_endpoints,50222
transom_nuc,wire_length_um,2.78198e+06
transom_nuc_gain_hold,bench_cycles,543417
transom_nuc_gain_hold,bench_pixels_per_clock,1
transom_nuc_gain_hold,cell_area_um2,638394
transom_nuc_gain_hold,core_area_um2,5.78715e+06
transom_nuc_gain_hold,die_area_um2,5.8919e+06
transom_nuc_gain_hold,excepted_endpoints,4566
transom_nuc_gain_hold,exceptions,14
transom_nuc_gain_hold,hold_slack_ns,0.036131
transom_nuc_gain_hold,max_delays_ns,16
transom_nuc_gain_hold,period_ns,12.36
transom_nuc_gain_hold,power_mw,155.034
transom_nuc_gain_hold,setup_slack_ns,0.191024
transom_nuc_gain_hold,synth_cells,38180
transom_nuc_gain_hold,timed_endpoints,50279
transom_nuc_gain_hold,wire_length_um,2.76074e+06
