// Hand-written test input: a macro late on a two-level clock tree
module clock_target_case (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_root;
  wire clk_leaf;
  wire stage;

  sky130_fd_sc_hd__clkbuf_4 u_root (.A(clk), .X(clk_root));
  sky130_fd_sc_hd__clkbuf_1 u_leaf (.A(clk_root), .X(clk_leaf));
  sky130_fd_sc_hd__dfxtp_1 u_near (.CLK(clk_root), .D(d), .Q(stage));
  sky130_fd_sc_hd__dfxtp_1 u_far (.CLK(clk_leaf), .D(stage), .Q(q));
  sky130_sram_1kbyte_1rw1r_32x256_8 u_bank (.clk0(clk_leaf));
endmodule
