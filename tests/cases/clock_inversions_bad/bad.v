// Hand-written test input: the inverter clock tree of good.v with tap clk_tap_1 fed one stage early, so its flops see an odd count
module clock_inversion_case (clk,
    gate_enable,
    scan_en,
    q,
    d);
 input clk;
 input gate_enable;
 input scan_en;
 output q;
 input [1:0] d;

 wire clk_trunk_0_net;
 wire clk_trunk_1_net;
 wire clk_trunk_2_net;
 wire clk_dist_b_net;
 wire clk_dist_r1_net;
 wire clk_tap_0_net;
 wire clk_tap_0_level_net;
 wire clk_tap_0_leaf_0_net;
 wire clk_tap_0_leaf_1_net;
 wire clk_tap_1_net;
 wire clk_tap_1_level_net;
 wire clk_tap_1_leaf_0_net;
 wire clk_tap_1_leaf_1_net;
 wire gated_clk;
 wire tie_low;
 wire \gen_lane[0].u_stage.q[0] ;
 wire \gen_lane[0].u_stage.q[1] ;
 wire \gen_lane[0].u_stage.q[2] ;
 wire \gen_lane[1].u_stage.q[0] ;
 wire \gen_lane[1].u_stage.q[1] ;
 wire \gen_lane[1].u_stage.q[2] ;
 wire \gen_lane[1].u_stage.q[3] ;
 wire \gen_lane[1].u_stage.q[4] ;
 wire \gen_lane[1].u_stage.q[5] ;
 wire \u_bank.held ;
 wire [31:0] \u_bank.read_data ;

 sky130_fd_sc_hd__clkinv_8 clk_trunk_0 (.A(clk),
    .Y(clk_trunk_0_net));
 sky130_fd_sc_hd__clkinv_8 clk_trunk_1 (.A(clk_trunk_0_net),
    .Y(clk_trunk_1_net));
 sky130_fd_sc_hd__clkinv_8 clk_trunk_2 (.A(clk_trunk_1_net),
    .Y(clk_trunk_2_net));
 sky130_fd_sc_hd__clkinv_8 clk_dist_b (.A(clk_trunk_2_net),
    .Y(clk_dist_b_net));
 sky130_fd_sc_hd__clkinv_8 clk_dist_r1 (.A(clk_dist_b_net),
    .Y(clk_dist_r1_net));
 sky130_fd_sc_hd__clkinv_8 clk_tap_0 (.A(clk_dist_r1_net),
    .Y(clk_tap_0_net));
 sky130_fd_sc_hd__clkinv_8 clk_tap_0_level (.A(clk_tap_0_net),
    .Y(clk_tap_0_level_net));
 sky130_fd_sc_hd__clkinv_4 clk_tap_0_leaf_0 (.A(clk_tap_0_level_net),
    .Y(clk_tap_0_leaf_0_net));
 sky130_fd_sc_hd__clkinv_4 clk_tap_0_leaf_1 (.A(clk_tap_0_level_net),
    .Y(clk_tap_0_leaf_1_net));
 sky130_fd_sc_hd__clkinv_8 clk_tap_1 (.A(clk_dist_b_net),
    .Y(clk_tap_1_net));
 sky130_fd_sc_hd__clkinv_8 clk_tap_1_level (.A(clk_tap_1_net),
    .Y(clk_tap_1_level_net));
 sky130_fd_sc_hd__clkinv_4 clk_tap_1_leaf_0 (.A(clk_tap_1_level_net),
    .Y(clk_tap_1_leaf_0_net));
 sky130_fd_sc_hd__clkinv_4 clk_tap_1_leaf_1 (.A(clk_tap_1_level_net),
    .Y(clk_tap_1_leaf_1_net));
 sky130_fd_sc_hd__dfxtp_1 \gen_lane[0].u_stage.q[0]$_DFF_P_  (.CLK(clk_tap_0_leaf_0_net),
    .D(d[0]),
    .Q(\gen_lane[0].u_stage.q[0] ));
 sky130_fd_sc_hd__dfxtp_1 \gen_lane[0].u_stage.q[1]$_DFF_P_  (.CLK(clk_tap_0_leaf_0_net),
    .D(\gen_lane[0].u_stage.q[0] ),
    .Q(\gen_lane[0].u_stage.q[1] ));
 sky130_fd_sc_hd__dfxtp_1 \gen_lane[0].u_stage.q[2]$_DFF_P_  (.CLK(clk_tap_0_leaf_0_net),
    .D(\gen_lane[0].u_stage.q[1] ),
    .Q(\gen_lane[0].u_stage.q[2] ));
 sky130_fd_sc_hd__sdlclkp_4 \u_bank.u_clock_gate.u_cell  (.CLK(clk_tap_0_leaf_1_net),
    .GATE(gate_enable),
    .SCE(scan_en),
    .GCLK(gated_clk));
 sky130_fd_sc_hd__dfxtp_1 \u_bank.held$_DFF_P_  (.CLK(gated_clk),
    .D(\u_bank.read_data [0]),
    .Q(\u_bank.held ));
 sky130_fd_sc_hd__conb_1 \u_bank.u_macro_tie  (.LO(tie_low));
 sky130_sram_1kbyte_1rw1r_32x256_8 \u_bank.u_macro  (.clk0(clk_tap_0_leaf_1_net),
    .csb0(\gen_lane[0].u_stage.q[2] ),
    .clk1(tie_low),
    .dout0(\u_bank.read_data ));
 sky130_fd_sc_hd__dfxtp_1 \gen_lane[1].u_stage.q[0]$_DFF_P_  (.CLK(clk_tap_1_leaf_0_net),
    .D(d[1]),
    .Q(\gen_lane[1].u_stage.q[0] ));
 sky130_fd_sc_hd__dfxtp_1 \gen_lane[1].u_stage.q[1]$_DFF_P_  (.CLK(clk_tap_1_leaf_0_net),
    .D(\gen_lane[1].u_stage.q[0] ),
    .Q(\gen_lane[1].u_stage.q[1] ));
 sky130_fd_sc_hd__dfxtp_1 \gen_lane[1].u_stage.q[2]$_DFF_P_  (.CLK(clk_tap_1_leaf_0_net),
    .D(\gen_lane[1].u_stage.q[1] ),
    .Q(\gen_lane[1].u_stage.q[2] ));
 sky130_fd_sc_hd__dfxtp_1 \gen_lane[1].u_stage.q[3]$_DFF_P_  (.CLK(clk_tap_1_leaf_1_net),
    .D(\gen_lane[1].u_stage.q[2] ),
    .Q(\gen_lane[1].u_stage.q[3] ));
 sky130_fd_sc_hd__dfxtp_1 \gen_lane[1].u_stage.q[4]$_DFF_P_  (.CLK(clk_tap_1_leaf_1_net),
    .D(\gen_lane[1].u_stage.q[3] ),
    .Q(\gen_lane[1].u_stage.q[4] ));
 sky130_fd_sc_hd__dfxtp_1 \gen_lane[1].u_stage.q[5]$_DFF_P_  (.CLK(clk_tap_1_leaf_1_net),
    .D(\gen_lane[1].u_stage.q[4] ),
    .Q(\gen_lane[1].u_stage.q[5] ));
 sky130_fd_sc_hd__fill_2 FILLER_0_0 ();
 assign q = \gen_lane[1].u_stage.q[5] ;
endmodule
