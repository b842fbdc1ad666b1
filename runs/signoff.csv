name,figure,value
pulse_correlator,bench_block_cycles,2625
pulse_correlator,bench_shared_samples,0
pulse_correlator,cell_area_um2,629367
pulse_correlator,core_area_um2,3.56098e+06
pulse_correlator,die_area_um2,3.60282e+06
pulse_correlator,excepted_endpoints,11216
pulse_correlator,exceptions,17
pulse_correlator,hold_slack_ns,0.050285
pulse_correlator,max_delays_ns,103.021
pulse_correlator,period_ns,13.0208
pulse_correlator,power_mw,117.467
pulse_correlator,setup_slack_ns,2.9426
pulse_correlator,synth_cells,36523
pulse_correlator,timed_endpoints,52509
pulse_correlator,wire_length_um,3.19723e+06
pulse_correlator_eco2,bench_block_cycles,2625
pulse_correlator_eco2,bench_shared_samples,0
pulse_correlator_eco2,cell_area_um2,612878
pulse_correlator_eco2,core_area_um2,3.56098e+06
pulse_correlator_eco2,die_area_um2,3.60282e+06
pulse_correlator_eco2,excepted_endpoints,12091
pulse_correlator_eco2,exceptions,17
pulse_correlator_eco2,hold_slack_ns,0.032739
pulse_correlator_eco2,max_delays_ns,103.021
pulse_correlator_eco2,period_ns,13.0208
pulse_correlator_eco2,power_mw,115.192
pulse_correlator_eco2,setup_slack_ns,0.419535
pulse_correlator_eco2,synth_cells,35835
pulse_correlator_eco2,timed_endpoints,53278
pulse_correlator_eco2,wire_length_um,3.03204e+06
pulse_correlator_fast,bench_block_cycles,2625
pulse_correlator_fast,bench_shared_samples,0
pulse_correlator_fast,cell_area_um2,629367
pulse_correlator_fast,core_area_um2,3.56098e+06
pulse_correlator_fast,die_area_um2,3.60282e+06
pulse_correlator_fast,excepted_endpoints,11216
pulse_correlator_fast,exceptions,17
pulse_correlator_fast,hold_slack_ns,0.050285
pulse_correlator_fast,max_delays_ns,100.851
pulse_correlator_fast,period_ns,10.8507
pulse_correlator_fast,power_mw,126.364
pulse_correlator_fast,setup_slack_ns,0.772501
pulse_correlator_fast,synth_cells,36523
pulse_correlator_fast,timed_endpoints,52509
pulse_correlator_fast,wire_length_um,3.19723e+06
