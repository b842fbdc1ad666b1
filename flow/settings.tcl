# Layout settings

# Views and supplies
set site_name unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set supply_net vccd1
set ground_net vssd1
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Floorplan
set start_utilization 0.48
set aspect_max 1.4

# Core height of the outline frozen with the RTL in release 2.1
# The width follows from the macro rows. Every later netlist is measured against the starting utilization
# window in this outline instead of sizing the core to it.
set core_height_um 1642.88
set core_margin_um {5.52 5.44}
set halo_um 5.0
set pin_track_um 2.5
set channel_density 0.30
set tap_distance_um 14

# Share of the height between the macro rows that goes to the read band
# The read band carries the ring and bank read buses besides the engine, so it gets more than the
# engine's share of the cells. Thinner read bands overflowed at the first placement.
set read_band_share 0.45

# Macro rows from west to east, as instance key, kit master and orientation
set macro_rows {
  north {
    u_ring_0    sky130_sram_2kbyte_1rw1r_32x512_8 MY
    u_ring_1    sky130_sram_2kbyte_1rw1r_32x512_8 R0
    u_ring_2    sky130_sram_2kbyte_1rw1r_32x512_8 R0
  }
  centre {
    u_bank_0    sky130_sram_1kbyte_1rw1r_32x256_8 R0
    u_bank_1    sky130_sram_1kbyte_1rw1r_32x256_8 R0
    u_bank_2    sky130_sram_1kbyte_1rw1r_32x256_8 R0
    u_bank_3    sky130_sram_1kbyte_1rw1r_32x256_8 R0
  }
  south {
    u_ring_3    sky130_sram_2kbyte_1rw1r_32x512_8 R180
    u_replica_0 sky130_sram_2kbyte_1rw1r_32x512_8 MX
    u_replica_1 sky130_sram_2kbyte_1rw1r_32x512_8 MX
  }
}

# South row channel, counted from the west, that carries the APB pins
set apb_channel 0

# Ports by edge and layer
set port_edges {
  left   {clk rst_n smp_* tx_* test_mode scan_en scan_in*}
  right  {dp_* res_* scan_out*}
  bottom {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr irq}
}
set port_pitch_tracks 1
set pin_layers {met3 met2}
set signal_layers {met1 met4}
set clock_layers {met3 met4}

# Power grid, straps as width, pitch and offset in um
set rail_width_um 0.48
set met4_strap {1.6 27.14 13.57}
set met5_strap {1.6 27.2 13.6}
set macro_grid_halo_um 2.0

# Scan
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_port_buffer sky130_fd_sc_hd__buf_2
set lockup_master sky130_fd_sc_hd__dlxtn_1
set scan_twins {
  dfxtp sdfxtp  dfrtp sdfrtp  dfstp sdfstp  dfrtn sdfrtn
  dfxbp sdfxbp  dfrbp sdfrbp  dfsbp sdfsbp  dfbbn sdfbbn
  dfbbp sdfbbp  edfxtp sedfxtp
}
set sync_first_stage {*sync*capture* *sync*first*}
set scan_passes 3

# Placement
set place_density_margin 0.04
set place_pad_sites 0

# Start of the global placer's random draw
# Draws of one netlist differ several times over in the crowding of the channels between the banks.
# Release 3.0's netlist gave 2,107 to 5,963 gcell edges short after the routing stage's repairs over
# seeds 1 to 12 (make draw-sweep); seeds 11 and 8 routed clean, and seed 8 kept its clock skew within
# the target where seed 11 did not (run record Release 3.0 runs). A sweep of draws sets PLACE_SEED in
# its own build folder.
set place_seed 8
if {[info exists ::env(PLACE_SEED)]} {
  set place_seed $::env(PLACE_SEED)
}

# Register placement guide
# Global placement holds every register listed here at its place and puts the logic round it. The
# guide is the register placement of release 3.0 (run F21), so that a small change of function keeps
# the draw that routed clean and whose clock tree closed, where new draws of release 3.1's netlist did
# neither (run record Release 3.1 runs). An empty value places freely.
set place_guide [file join [file dirname [info script]] guide registers_f21.txt]
if {[info exists ::env(PLACE_GUIDE)]} {
  set place_guide $::env(PLACE_GUIDE)
}

# Cells whose nitride poly cut stops short of the cell edge in a notch
# Abutted to a cell whose cut reaches that edge, they leave a gap under the kit's npc.2 spacing, so
# every legalization keeps one free site on each side of them.
set npc_padding_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set route_adjustment {met1 0.45 met2 0.35 met3 0.15 met4 0.15}
set repair_design_options {}
set local_density_max 0.68
set bin_um 50
set bin_density_max 0.90

# Clock structure
# A clkinv_8 stage reaches a 0.20 ns edge at the slow corner at about 100 fF of load, in the
# Liberty. Clock wires extract at about 0.21 fF/um there, counted as 0.25 for routes that wander.
set clock_structure_port clk
set clock_port_stage_um 10
set clock_stage_master sky130_fd_sc_hd__clkinv_8
set clock_stage_load_ff 100
set clock_wire_ff_per_um 0.25
# The trunk gives up one stage, stretching its spans by at most this much, where the phase plan needs an odd count
set clock_trunk_stretch 1.1
set clock_columns 16
# A clkinv_8 tap drives three levels of four leaves within the aim, so it takes at most 120 sinks.
set clock_tap_sinks 120
set clock_tap_master sky130_fd_sc_hd__clkinv_8
set clock_node_master sky130_fd_sc_hd__clkinv_8
set clock_gate_edge_master sky130_fd_sc_hd__clkbuf_8
# A coarse gate's edge starts with a buffer, whose first segment takes four fifths of a stage's span.
set clock_gate_edge_span 0.8
set clock_lane_gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_macro_gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_lane_gate_min_loads 16
set clock_coarse_gate_min_loads 200
set clock_channel_gap_um 100
set clock_channel_tap_min 16

# Balance of taps and gates
# A clkbuf_8 pad in front of an inverter tap adds about 0.30 ns at the slow corner on the estimate. A
# clkbuf_4 there took a tap and its copy (41 fF) over the 0.21 ns aim.
set clock_pad_master sky130_fd_sc_hd__clkbuf_8
set clock_pad_early_ns 0.15
set clock_pad_delay_ns 0.30
set clock_pad_cost_ns 0.02
set clock_split_slew_ns 0.17
set clock_gate_reach_um 200
set clock_gate_reach_stages 5
set clock_branch_master sky130_fd_sc_hd__clkbuf_8
set clock_feed_ns_per_um 0.0005
set clock_late_weight 3
set clock_macro_lead_ns 0.30

# A coarse gate's edge: about 0.34 ns for its first buffer and 0.16 ns for each inverter at the slow
# corner, on the estimate
set clock_edge_buffer_ns 0.34
set clock_edge_stage_ns 0.16

# Clock levels below the taps and gates
# Taps, levels and leaves are inverters, about 0.4 ns faster than buffers over the three stages. A
# clkinv_4 leaf reaches the 0.19 ns aim at about 52 fF at the slow corner, so it takes 10 register
# clock pins, and a clkinv_8 level drives four leaves (41 fF of pins and their wires).
set clock_leaf_sinks 10
set clock_level_fanout 4
set clock_upper_fanout 6
set clock_min_levels 2
set clock_leaf_span_um 120
set clock_macro_pin_reach_um 60
set clock_macro_stage_master sky130_fd_sc_hd__clkinv_8
set clock_leaf_master sky130_fd_sc_hd__clkinv_4
set clock_level_master sky130_fd_sc_hd__clkinv_8
# Leaves of up to 4 registers, and levels of up to two leaves, take smaller inverters: at ss a clkinv_2
# on four registers and a clkinv_4 on ten take about 0.18 ns, and a clkinv_4 level on two leaves about
# as long as a clkinv_8 on four. Small leaves are often stray registers on long wires, where a
# clkinv_1 left edges of 0.3 to 0.4 ns after extraction.
set clock_leaf_sizes [list 4 sky130_fd_sc_hd__clkinv_2 10 $clock_leaf_master]
set clock_level_sizes [list 2 sky130_fd_sc_hd__clkinv_4 6 $clock_level_master]
set clock_gate_root_master sky130_fd_sc_hd__clkbuf_8

# Clock tree below the taps
# Leaves are aimed nearer the 0.23 ns limit than the longer nets above them, which routing slows more.
set cts_root_buffer sky130_fd_sc_hd__clkbuf_8
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set cts_cluster_size 32
set cts_cluster_diameter 90
set cts_read_cluster_diameter 140
set cts_buffer_distance_um 200
set cts_slew_target 0.12
set cts_sink_slew_target 0.19
set setup_margin 0.0
set hold_margin 0.05
set hold_buffer_percent 8

# Repair on global routes
# The global routes foretell the extracted load of long nets only roughly, so slew and
# capacitance are repaired with a fifth of each limit in hand.
set slew_margin 20
set cap_margin 20

# Routing
# Antennas are repaired with a margin on the global routes, where a jumper costs little, and on the
# detailed routes only where the rule is broken, since each repair there reroutes the nets it touches.
set antenna_margin 30
set routed_antenna_margin 0
set routed_antenna_options {}
set route_rounds 6
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Engineering change on extracted parasitics
# Clock nets are held to 0.21 ns at the slow corner on the finish stage's extraction, under the 0.23 ns
# limit, since the ECO's own routes move their wires a little. A copy of a driver stands a seventh of
# the way towards the loads that it takes.
set eco_clock_slew_ns 0.21
set eco_clock_repeater sky130_fd_sc_hd__clkbuf_8
set eco_clock_copy_shift 0.15
set eco_clock_rounds 5
# The rounds stop at this span, 20 ps under the skew target, once no clock pin is over the aim
set eco_clock_span_aim_ns 0.33
set eco_clock_span_gain_ns 0.005
# The balance moves an item by at most two pads more than it has, and may feed a tap one stage
# earlier through an inverter, whose delay at the slow corner into a tap's input is given here.
set clock_balance_max_pads 2
set clock_feed_inverters {sky130_fd_sc_hd__clkinv_8 0.13 sky130_fd_sc_hd__clkinv_4 0.165 sky130_fd_sc_hd__clkinv_2 0.235}
set clock_balance_tolerance_ns 0.06
# Each cell that the balance moves counts as this much span, to break ties towards fewer changes
set clock_balance_move_cost_ns 0.002
set clock_balance_max_feeds 8
# The outer pad of an item may take a smaller buffer, whose offset the balance measures in place; its
# edge is held under the aim that the tree was built to
set clock_pad_sizes {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set clock_pad_size_slew_ns 0.19
# A branch inside an item that ends this much before its latest sibling may take a smaller cell
set clock_trim_ladders {{sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2} {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}}
set clock_trim_margin_ns 0.03
set clock_trim_slew_ns 0.18
# A round moves nothing unless its choice shrinks the measured span by this much
set clock_balance_min_gain_ns 0.01
# The ECO aims setup 0.6 ns above the fast grade's period. With 0.10 ns, each round that mended the
# slew of long nets across the bank channels lost up to 1 ns of setup and was undone, so the limits
# stayed broken; aiming higher has the same round mend the paths it slows.
set eco_setup_margin 0.60
# The repair's own extraction read hold 0.045 to 0.05 ns better than the stage's final one, and the
# sign-off up to 0.03 ns worse again, so it aims higher. Above 0.08 ns the rounds spent on hold left
# three long nets over the slew limit; a last hold round without the limit repair then aims 0.14 ns.
set eco_hold_margin 0.08
set eco_hold_topup_margin 0.14
set eco_slew_margin 15
set eco_cap_margin 15

# Slew limit of data pins that the ECO holds the design to, under the constraints' 1.0 ns
# The sign-off read up to 6.5% more slew than the ECO's own extraction on the same wires (1.035
# against 0.972 ns), and a repair on extracted wires runs only where a limit is broken.
set eco_max_transition 0.90

# Hold uncertainty at the SRAM clock pins
# The SRAM clocks come late through the bank clock gates, and the sign-off read their hold up to
# 0.16 ns worse than the flow did, so the tree, routing and ECO stages repair these pins with
# 0.25 ns more than the rest. Done in the ECO alone, this put 887 buffers into a routed design.
set macro_hold_uncertainty 0.30

# Pictures
set picture_height_px 900

# Spare cells in the base layers
# Each group is one cluster of restricted-list cells that a metal-only change can rewire: two scan
# registers, gates, repeaters, two tie cells and two antenna diodes, about 205 um2. Eight groups in
# each logic band, one in each eighth of its length, alternating between the band's lower and upper
# half, starting low. Entries are a name inside the group, the master and the count.
set spare_group {
  sdfrtp sky130_fd_sc_hd__sdfrtp_1 2
  nand2  sky130_fd_sc_hd__nand2_1  4
  nor2   sky130_fd_sc_hd__nor2_1   4
  nand3  sky130_fd_sc_hd__nand3_1  1
  nor3   sky130_fd_sc_hd__nor3_1   1
  a21oi  sky130_fd_sc_hd__a21oi_1  2
  o21ai  sky130_fd_sc_hd__o21ai_1  2
  a22oi  sky130_fd_sc_hd__a22oi_1  1
  mux2   sky130_fd_sc_hd__mux2_1   2
  xor2   sky130_fd_sc_hd__xor2_1   2
  inv    sky130_fd_sc_hd__inv_2    2
  buf    sky130_fd_sc_hd__buf_4    2
  tie    sky130_fd_sc_hd__conb_1   2
  diode  sky130_fd_sc_hd__diode_2  2
}
set spare_bands {write read}
set spare_groups_per_band 8
