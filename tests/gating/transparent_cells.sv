// Transparent model of the clock gate cell for the gating check: the gated clock is the clock.
// Given before the cell library, it replaces the latch-and-AND model of the cell, so every register
// behind a gate is clocked on every edge and a missing load shows as a change while the enable is low.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  assign GCLK = CLK;
endmodule
