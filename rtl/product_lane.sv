// Spectral product lane
module product_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] spectrum,
  input  logic [31:0] replica,
  input  logic [3:0]  shift,
  output logic        out_valid,
  output logic [31:0] product
);

  localparam logic signed [32:0] LIMIT = 33'sd32767;

  logic                operand_valid;
  logic                tree_valid;
  logic                sum_valid;
  logic                lane_clk;
  logic [31:0]         spectrum_q;
  logic [31:0]         replica_q;
  logic [3:0]          shift_q;
  logic [32:0]         rounding;
  logic signed [32:0]  product_imag;
  logic signed [32:0]  product_real;

  // Shift right with the rounding already added, then limit to -32767..32767
  function automatic logic [15:0] scale(input logic signed [32:0] value, input logic [3:0] amount);
    logic signed [32:0] shifted;
    shifted = value >>> amount;
    if (shifted > LIMIT) begin
      return LIMIT[15:0];
    end
    if (shifted < -LIMIT) begin
      return 16'(-LIMIT);
    end
    return shifted[15:0];
  endfunction

  // Track the product through the operand register, the multiplier and the scaling stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      tree_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      tree_valid <= operand_valid;
      sum_valid <= tree_valid;
      out_valid <= sum_valid;
    end
  end

  // Run the datapath clock only while a product is in flight
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | operand_valid | tree_valid | sum_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Register the operands and a copy of the shift beside the recoding. The shift only changes between
  // blocks, with no product in flight, so the copy taken with the operands serves the scaling stage too.
  // These registers load on every edge of the free clock: on the lane's gated clock they pulled its
  // domain across both bands to the macros' read data, and its clock branches lost their balance.
  always_ff @(posedge clk) begin
    spectrum_q <= spectrum;
    replica_q <= replica;
    shift_q <= shift;
  end

  // Decode the rounding row 2^(h-1) from the shift h; h = 0 adds nothing
  assign rounding = (33'd1 << shift_q) >> 1;

  // Multiply S by H with its halves swapped, (H_im, H_re). Then the real output is
  // S_re H_im - S_im H_re = Im(conj(S) H) and the imaginary output is S_re H_re + S_im H_im =
  // Re(conj(S) H), so the conjugate needs no negation of S_im.
  complex_multiplier u_complex_multiplier (
    .clk    (lane_clk),
    .rst_n  (rst_n),
    .a_re   (spectrum_q[15:0]),
    .a_im   (spectrum_q[31:16]),
    .b_re   (replica_q[31:16]),
    .b_im   (replica_q[15:0]),
    .addend (rounding),
    .p_re   (product_imag),
    .p_im   (product_real)
  );

  // Scale and saturate both parts
  always_ff @(posedge lane_clk) begin
    product <= {scale(product_imag, shift_q), scale(product_real, shift_q)};
  end

endmodule
