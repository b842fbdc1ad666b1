// Booth-recoded complex multiplier
module complex_multiplier #(
  // Low bits of p_re and p_im that the user drops, which read as zero and take no register
  parameter int DROPPED_BITS = 0,
  // Low columns, at most DROPPED_BITS, that are added in the tree cycle, leaving only their carry
  parameter int EARLY_BITS = 0
) (
  input  logic               clk,
  // Every register here is a datapath pipeline register, so the common unit reset is left unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed [32:0] addend,
  output logic signed [32:0] p_re,
  output logic signed [32:0] p_im
);

  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 2;
  localparam int REAL = 0;
  localparam int IMAG = 1;

  // Sign extension of all 16 rows, -sum(2^(18 + 2i)) modulo 2^33
  localparam logic [32:0] SIGN_CONSTANT = 33'd10923 << 18;

  // Lowest column of the carry row that is held, bit 0 being always zero
  localparam int CARRY_LOW = (EARLY_BITS > 0) ? EARLY_BITS : 1;

  logic [16:0] a_re_scan;
  logic [16:0] a_im_scan;
  logic [DIGITS-1:0] re_one;
  logic [DIGITS-1:0] re_two;
  logic [DIGITS-1:0] re_negative;
  logic [DIGITS-1:0] im_one;
  logic [DIGITS-1:0] im_two;
  logic [DIGITS-1:0] im_negative;
  logic [DIGITS-1:0] im_negated;
  logic [DIGITS-1:0] re_previous;
  logic [DIGITS-1:0] im_previous;
  logic [DIGITS-1:0] im_negated_previous;

  logic [32:0] rows [2][ROWS];
  logic [32:0] tree_sum [2];
  logic [32:0] tree_carry [2];
  logic [32:EARLY_BITS] sum_q [2];
  logic [32:CARRY_LOW] carry_q [2];
  logic [32:EARLY_BITS] total [2];
  logic [32:DROPPED_BITS] result_q [2];

  // Select 0, b or 2b as a 17-bit two's complement word
  function automatic logic [16:0] multiple(input logic [15:0] multiplicand, input logic one, input logic two);
    logic [16:0] result;
    result = '0;
    if (one) begin
      result = {multiplicand[15], multiplicand};
    end
    if (two) begin
      result = {multiplicand, 1'b0};
    end
    return result;
  endfunction

  // Form the partial product row of a digit. A negative digit complements the selected multiple, the
  // sign bit is inverted and the sign extension is gathered in SIGN_CONSTANT. The +1 that completes
  // the complement of the previous digit goes in the free column 2i - 2 of this row.
  function automatic logic [32:0] booth_row(input logic [16:0] selected, input logic negative,
                                            input logic previous_negative, input int digit);
    logic [17:0] complemented;
    logic [32:0] row;
    complemented = {selected[16], selected} ^ {18{negative}};
    row = {15'd0, ~complemented[17], complemented[16:0]} << (2 * digit);
    if (digit > 0) begin
      row[2 * digit - 2] = previous_negative;
    end
    return row;
  endfunction

  // Form the sign extension constant with the sum of two complement bits of column 14
  function automatic logic [32:0] constant_row(input logic first, input logic second);
    logic [32:0] row;
    row = SIGN_CONSTANT;
    row[14] = first ^ second;
    row[15] = first & second;
    return row;
  endfunction

  // Add three rows in carry-save form, modulo 2^33
  function automatic logic [65:0] carry_save(input logic [32:0] x, input logic [32:0] y, input logic [32:0] z);
    logic [32:0] sum;
    logic [32:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {sum, carry};
  endfunction

  // Recode a_re and a_im in radix 4 by overlapped scans of three bits, after Table 1 of the section
  // The Wallace Multiplier in A Survey of Simultaneous Multiplication Techniques
  assign a_re_scan = {a_re, 1'b0};
  assign a_im_scan = {a_im, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_recode
    assign re_one[i] = a_re_scan[2*i+1] ^ a_re_scan[2*i];
    assign re_two[i] = (a_re_scan[2*i+2] ^ a_re_scan[2*i+1]) & ~re_one[i];
    assign re_negative[i] = a_re_scan[2*i+2];
    assign im_one[i] = a_im_scan[2*i+1] ^ a_im_scan[2*i];
    assign im_two[i] = (a_im_scan[2*i+2] ^ a_im_scan[2*i+1]) & ~im_one[i];
    assign im_negative[i] = a_im_scan[2*i+2];

    // Negate the digits of a_im for -a_im b_im, where a zero digit stays zero either way
    assign im_negated[i] = ~a_im_scan[2*i+2];
  end

  // Pass each complement bit on to the row of the next digit
  assign re_previous = {re_negative[DIGITS-2:0], 1'b0};
  assign im_previous = {im_negative[DIGITS-2:0], 1'b0};
  assign im_negated_previous = {im_negated[DIGITS-2:0], 1'b0};

  // Build the bit matrices of a_re b_re - a_im b_im and a_re b_im + a_im b_re
  for (genvar i = 0; i < DIGITS; i++) begin : g_rows
    assign rows[REAL][i] = booth_row(multiple(b_re, re_one[i], re_two[i]), re_negative[i], re_previous[i], i);
    assign rows[REAL][DIGITS+i] = booth_row(multiple(b_im, im_one[i], im_two[i]), im_negated[i],
                                            im_negated_previous[i], i);
    assign rows[IMAG][i] = booth_row(multiple(b_im, re_one[i], re_two[i]), re_negative[i], re_previous[i], i);
    assign rows[IMAG][DIGITS+i] = booth_row(multiple(b_re, im_one[i], im_two[i]), im_negative[i],
                                            im_previous[i], i);
  end

  // Place the two last complement bits, both of column 14, as their sum in the constant row
  assign rows[REAL][2*DIGITS] = constant_row(re_negative[DIGITS-1], im_negated[DIGITS-1]);
  assign rows[IMAG][2*DIGITS] = constant_row(re_negative[DIGITS-1], im_negative[DIGITS-1]);

  assign rows[REAL][2*DIGITS+1] = addend;
  assign rows[IMAG][2*DIGITS+1] = addend;

  // Reduce each matrix of 18 rows (two products of eight rows, the constant and the addend) to two
  // in six levels of full-word carry-save adders, as in the section The Wallace Multiplier
  // (Figure 10) of the same survey
  for (genvar part = 0; part < 2; part++) begin : g_tree
    logic [32:0] level_1 [12];
    logic [32:0] level_2 [8];
    logic [32:0] level_3 [6];
    logic [32:0] level_4 [4];
    logic [32:0] level_5 [3];

    for (genvar g = 0; g < 6; g++) begin : g_level_1
      assign {level_1[2*g], level_1[2*g+1]} = carry_save(rows[part][3*g], rows[part][3*g+1], rows[part][3*g+2]);
    end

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

    assign {tree_sum[part], tree_carry[part]} = carry_save(level_5[0], level_5[1], level_5[2]);
  end

  if (EARLY_BITS == 0) begin : g_full_columns
    // Hold both parts in carry-save form, leaving out bit 0 of the carry row, which is always zero
    for (genvar part = 0; part < 2; part++) begin : g_carry_save_register
      always_ff @(posedge clk) begin
        sum_q[part] <= tree_sum[part];
        carry_q[part] <= tree_carry[part][32:1];
      end

      // Add each pair in one carry-propagate adder
      assign total[part] = sum_q[part] + {carry_q[part], 1'b0};
    end
  end else begin : g_early_columns
    // Add the low columns in the tree cycle, because their few rows settle well before the high columns
    for (genvar part = 0; part < 2; part++) begin : g_carry_save_register
      logic [EARLY_BITS:0] low_total;
      logic low_carry_q;

      assign low_total = {1'b0, tree_sum[part][EARLY_BITS-1:0]} + {1'b0, tree_carry[part][EARLY_BITS-1:0]};

      // Hold the high columns in carry-save form with the carry out of the low columns
      always_ff @(posedge clk) begin
        sum_q[part] <= tree_sum[part][32:EARLY_BITS];
        carry_q[part] <= tree_carry[part][32:EARLY_BITS];
        low_carry_q <= low_total[EARLY_BITS];
      end

      // Add each pair in one carry-propagate adder, with the low carry as its carry in
      assign total[part] = sum_q[part] + carry_q[part] + (33 - EARLY_BITS)'(low_carry_q);
    end
  end

  always_ff @(posedge clk) begin
    result_q[REAL] <= total[REAL][32:DROPPED_BITS];
    result_q[IMAG] <= total[IMAG][32:DROPPED_BITS];
  end

  if (DROPPED_BITS > 0) begin : g_dropped
    assign p_re = {result_q[REAL], DROPPED_BITS'(0)};
    assign p_im = {result_q[IMAG], DROPPED_BITS'(0)};
  end else begin : g_full
    assign p_re = result_q[REAL];
    assign p_im = result_q[IMAG];
  end

endmodule
