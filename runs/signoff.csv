name,figure,value
pulse_correlator,bench_block_cycles,2625
pulse_correlator,bench_shared_samples,0
pulse_correlator,cell_area_um2,604512
pulse_correlator,core_area_um2,3.56098e+06
pulse_correlator,die_area_um2,3.60282e+06
pulse_correlator,excepted_endpoints,12068
pulse_correlator,exceptions,17
pulse_correlator,hold_slack_ns,0.037787
pulse_correlator,max_delays_ns,103.021
pulse_correlator,period_ns,13.0208
pulse_correlator,power_mw,115.323
pulse_correlator,setup_slack_ns,0.264864
pulse_correlator,synth_cells,35317
pulse_correlator,timed_endpoints,53188
pulse_correlator,wire_length_um,3.0056e+06
pulse_correlator_eco1,bench_block_cycles,2625
pulse_correlator_eco1,bench_shared_samples,0
pulse_correlator_eco1,cell_area_um2,604689
pulse_correlator_eco1,core_area_um2,3.56098e+06
pulse_correlator_eco1,die_area_um2,3.60282e+06
pulse_correlator_eco1,excepted_endpoints,12081
pulse_correlator_eco1,exceptions,17
pulse_correlator_eco1,hold_slack_ns,0.037787
pulse_correlator_eco1,max_delays_ns,103.021
pulse_correlator_eco1,period_ns,13.0208
pulse_correlator_eco1,power_mw,115.34
pulse_correlator_eco1,setup_slack_ns,0.262744
pulse_correlator_eco1,synth_cells,35389
pulse_correlator_eco1,timed_endpoints,53206
pulse_correlator_eco1,wire_length_um,3.00884e+06
