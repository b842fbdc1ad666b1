// Folded squaring magnitude unit
module magnitude_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_word,
  output logic        out_valid,
  output logic [30:0] magnitude
);

  localparam int ROWS = 17;

  // The complemented sign pairs of each square leave -(2^31 - 2^16), so both squares together
  // leave 2^17 modulo 2^31
  localparam logic [30:0] SIGN_CONSTANT = 31'd1 << 17;

  logic [7:0][30:0] real_rows;
  logic [7:0][30:0] imag_rows;
  logic [30:0] rows [ROWS];
  logic [30:0] level_1 [12];
  logic [30:0] level_2 [8];
  logic [30:0] level_3 [6];
  logic [30:0] level_4 [4];
  logic [30:0] level_5 [3];
  logic [30:0] tree_sum;
  // Bits 5 to 0 of the last carry row are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] tree_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        tree_valid;
  logic [30:0] sum_q;
  logic [30:6] carry_q;

  // Form the pair product x_i x_j; pairs with the sign bit carry negative weight and enter complemented
  function automatic logic pair(input logic low, input logic high, input logic negative);
    return negative ? ~(low & high) : (low & high);
  endfunction

  // Fold the square of a signed part into eight rows, after the squaring array of the section
  // Chen's Method in A Survey of Simultaneous Multiplication Techniques. Each pair x_i x_j with
  // i < j appears once, at column i + j + 1. Row 0 holds the diagonal x_i at column 2i, merged with
  // the neighbour pair x_(i-1) x_i of the same column into two bits, x_i & ~x_(i-1) at 2i and
  // x_(i-1) x_i at 2i + 1. Row m holds the pairs at distances 2m and 2m + 1, which interleave.
  function automatic logic [7:0][30:0] square_rows(input logic [15:0] x);
    logic [7:0][30:0] row;
    row = '0;
    row[0][0] = x[0];
    for (int i = 1; i < 15; i++) begin
      row[0][2*i] = x[i] & ~x[i-1];
      row[0][2*i+1] = x[i-1] & x[i];
    end

    // Column 30 holds x_15 and the complemented pair x_14 x_15, whose sum modulo 2^31 is one bit
    row[0][30] = ~x[15] | x[14];

    for (int m = 1; m < 8; m++) begin
      for (int i = 0; i + 2*m < 16; i++) begin
        row[m][2*i+2*m+1] = pair(x[i], x[i+2*m], i + 2*m == 15);
      end
      for (int i = 0; i + 2*m + 1 < 16; i++) begin
        row[m][2*i+2*m+2] = pair(x[i], x[i+2*m+1], i + 2*m + 1 == 15);
      end
    end
    return row;
  endfunction

  // Add three rows in carry-save form, modulo 2^31
  function automatic logic [61:0] carry_save(input logic [30:0] x, input logic [30:0] y, input logic [30:0] z);
    logic [30:0] sum;
    logic [30:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {sum, carry};
  endfunction

  // Gather both squares and the sign constant in one array
  assign real_rows = square_rows(in_word[15:0]);
  assign imag_rows = square_rows(in_word[31:16]);

  for (genvar m = 0; m < 8; m++) begin : g_rows
    assign rows[m] = real_rows[m];
    assign rows[8+m] = imag_rows[m];
  end
  assign rows[16] = SIGN_CONSTANT;

  // Reduce 17 rows to two in six levels of carry-save adders
  for (genvar g = 0; g < 5; g++) begin : g_level_1
    assign {level_1[2*g], level_1[2*g+1]} = carry_save(rows[3*g], rows[3*g+1], rows[3*g+2]);
  end
  assign level_1[10] = rows[15];
  assign level_1[11] = rows[16];

  for (genvar g = 0; g < 4; g++) begin : g_level_2
    assign {level_2[2*g], level_2[2*g+1]} = carry_save(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level_3
    assign {level_3[2*g], level_3[2*g+1]} = carry_save(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
  end
  assign level_3[4] = level_2[6];
  assign level_3[5] = level_2[7];

  for (genvar g = 0; g < 2; g++) begin : g_level_4
    assign {level_4[2*g], level_4[2*g+1]} = carry_save(level_3[3*g], level_3[3*g+1], level_3[3*g+2]);
  end

  assign {level_5[0], level_5[1]} = carry_save(level_4[0], level_4[1], level_4[2]);
  assign level_5[2] = level_4[3];

  assign {tree_sum, tree_carry} = carry_save(level_5[0], level_5[1], level_5[2]);

  // Track the lag through both stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      tree_valid <= in_valid;
      out_valid <= tree_valid;
    end
  end

  // Hold the tree result in carry-save form. The tree reduces columns 0 to 5 to a single row, so
  // their carry bits are always zero and are left out.
  // Both stages load every cycle without an enable. The magnitude is read only under out_valid, and the
  // sequencer holds in_word between lag reads, so the registers toggle no more than with an enable.
  always_ff @(posedge clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry[30:6];
  end

  // Add the two rows
  always_ff @(posedge clk) begin
    magnitude <= sum_q + {carry_q, 6'd0};
  end

endmodule
