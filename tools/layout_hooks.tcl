# Layout options of laypnr

# Buffer the scan enable although the functional constraints hold it by case analysis
set repair_design_options {-case_ports}

# Bound the skew, which the tree builder otherwise spends on timing up to a tenth of the period,
# and keep the clock gates of the RTL without copies
set cts_options {-max_skew 0.25 -no_gate_clones}

# Have wire estimates foretell the extraction of the slow corner, whose rules the sign-off uses too
proc foretell_extraction {rules} {
  set_extraction_rules_file $rules
}

# Repair antennas on detailed routes with diodes alone at first
set routed_antenna_options {-diode_only}

# Repair on the extracted wires of a routed stage with the tool's own loop: each round repairs limits,
# setup and hold, routes the changed nets in detail, repairs their antennas, extracts again and is
# taken back if it made the design worse
proc repair_on_extraction {rules} {
  repair_routed_timing -rounds 5 -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -design_args [list {*}$::repair_design_options -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin] \
    -hold_args [list -max_buffer_percent $::hold_buffer_percent] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]]
}

# Raise hold once more with the tool's loop, limits left as the repair above left them
# Its quick extraction read the hold of long scan hops into the peak gate's domain 0.1 ns better than
# the sign-off, so this round aims higher without the limit repair that costs setup in crowded channels.
proc top_up_hold_on_extraction {rules margin} {
  repair_routed_timing -rounds 1 -skip_design -setup_margin $::eco_setup_margin -hold_margin $margin \
    -hold_args [list -max_buffer_percent $::hold_buffer_percent] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]]
}
