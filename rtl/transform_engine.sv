// Radix-4 in-place transform engine
module transform_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  buffer,
  output logic        done,
  output logic [3:0]  read_enable,
  output logic [7:0]  read_address [4],
  input  logic [31:0] read_data [4],
  output logic [3:0]  write_enable,
  output logic [7:0]  write_address [4],
  output logic [31:0] write_data [4]
);

  localparam logic [6:0] LAST_STEP = 7'd73;
  localparam logic [1:0] LAST_PASS = 2'd3;

  // Rounding constant of round(v) = (v + 2^14) >> 15
  localparam logic [32:0] ROUNDING = 33'd16384;

  // Sequencer
  logic       running;
  logic [1:0] pass;
  logic [6:0] step;
  logic [1:0] buffer_held;
  logic       running_next;
  logic [1:0] pass_next;
  logic [6:0] step_next;
  logic [1:0] buffer_next;

  // Butterflies in cycles 2 and 7 of the pipeline
  logic [5:0] lookup_index;
  logic [6:0] writeback_index;

  // Read side
  logic       read_issue;
  logic [5:0] read_word [4];
  logic [1:0] read_rotation;
  logic [5:0] exponent_next;
  logic [5:0] exponent;
  logic [7:0] exponent_triple;
  logic [31:0] leg [4];
  logic [31:0] leg_0_delay [2];

  // Twiddles and products
  logic signed [15:0] twiddle_re [1:3];
  logic signed [15:0] twiddle_im [1:3];
  logic signed [32:0] product_re [1:3];
  logic signed [32:0] product_im [1:3];
  logic [7:0] twiddle_exponent [1:3];

  // Butterfly outputs
  logic signed [15:0] z_re [4];
  logic signed [15:0] z_im [4];

  // Write side
  logic       write_issue;
  logic [5:0] write_word [4];
  logic [1:0] write_rotation;

  // Sum the three base-4 digits of a butterfly index modulo 4
  function automatic logic [1:0] digit_sum(input logic [5:0] index);
    return index[1:0] + index[3:2] + index[5:4];
  endfunction

  // Insert the leg digit at position stage into the three digits of index, and drop the low digit
  function automatic logic [5:0] word_address(input logic [5:0] index, input logic [1:0] stage,
                                              input logic [1:0] digit);
    case (stage)
      2'd0: return index;
      2'd1: return {index[5:2], digit};
      2'd2: return {index[5:4], digit, index[3:2]};
      default: return {digit, index[5:2]};
    endcase
  endfunction

  // Form the twiddle exponent (b mod 4^s) 4^(3 - s) from the low digits of the index
  function automatic logic [5:0] twiddle_base(input logic [5:0] index, input logic [1:0] stage);
    case (stage)
      2'd0: return 6'd0;
      2'd1: return {index[1:0], 4'd0};
      2'd2: return {index[3:0], 2'd0};
      default: return index;
    endcase
  endfunction

  // Step through four passes of 74 cycles, from the beginning at every start
  always_comb begin
    running_next = running;
    pass_next = pass;
    step_next = step;
    buffer_next = buffer_held;
    if (start) begin
      running_next = 1'b1;
      pass_next = 2'd0;
      step_next = 7'd0;
      buffer_next = buffer;
    end else if (running) begin
      step_next = step + 7'd1;
      if (step == LAST_STEP) begin
        step_next = 7'd0;
        pass_next = pass + 2'd1;
        running_next = (pass != LAST_PASS);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass <= 2'd0;
      step <= 7'd0;
      buffer_held <= 2'd0;
      done <= 1'b0;
    end else begin
      running <= running_next;
      pass <= pass_next;
      step <= step_next;
      buffer_held <= buffer_next;

      // Raise done in the last cycle of pass 3, two cycles after its last write
      done <= running && (pass == LAST_PASS) && (step == LAST_STEP - 7'd1);
    end
  end

  // Issue the reads of butterfly step_next from registers, one word of each bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
    end else begin
      read_issue <= running_next && !step_next[6];
    end
  end

  // The buffer bits come from buffer_held, which loads buffer_next at the same edge
  for (genvar b = 0; b < 4; b++) begin : g_read_address
    always_ff @(posedge clk) begin
      read_word[b] <= word_address(step_next[5:0], pass_next, 2'(b) - digit_sum(step_next[5:0]));
    end

    assign read_address[b] = {buffer_held, read_word[b]};
  end

  assign read_enable = {4{read_issue}};

  // Prepare the crossbar rotation and the twiddle exponents of the butterfly that reaches cycle 3 next
  assign lookup_index = step[5:0] - 6'd2;

  assign exponent_next = twiddle_base(lookup_index, pass);

  always_ff @(posedge clk) begin
    read_rotation <= digit_sum(lookup_index);
    exponent <= exponent_next;
    exponent_triple <= {2'd0, exponent_next} + {1'b0, exponent_next, 1'b0};
  end

  // Route the word of bank (k + digit sum) mod 4 to leg k
  for (genvar k = 0; k < 4; k++) begin : g_read_crossbar
    always_ff @(posedge clk) begin
      leg[k] <= read_data[2'(k) + read_rotation];
    end
  end

  // Look up W(e), W(2e) and W(3e) in parallel with the crossbar
  assign twiddle_exponent[1] = {2'd0, exponent};
  assign twiddle_exponent[2] = {1'b0, exponent, 1'b0};
  assign twiddle_exponent[3] = exponent_triple;

  for (genvar k = 1; k < 4; k++) begin : g_twiddle
    twiddle_rom u_twiddle_rom (
      .clk      (clk),
      .rst_n    (rst_n),
      .exponent (twiddle_exponent[k]),
      .w_re     (twiddle_re[k]),
      .w_im     (twiddle_im[k])
    );

    complex_multiplier #(
      .DROPPED_BITS (15),
      .EARLY_BITS   (6)
    ) u_complex_multiplier (
      .clk    (clk),
      .rst_n  (rst_n),
      .a_re   (leg[k][15:0]),
      .a_im   (leg[k][31:16]),
      .b_re   (twiddle_re[k]),
      .b_im   (twiddle_im[k]),
      .addend (ROUNDING),
      .p_re   (product_re[k]),
      .p_im   (product_im[k])
    );
  end

  // Delay leg 0 by the two cycles of the multipliers
  always_ff @(posedge clk) begin
    leg_0_delay[0] <= leg[0];
    leg_0_delay[1] <= leg_0_delay[0];
  end

  // Combine the legs, taking bits [32:15] of each rounded product
  radix4_butterfly u_radix4_butterfly (
    .clk   (clk),
    .rst_n (rst_n),
    .x0_re (leg_0_delay[1][15:0]),
    .x0_im (leg_0_delay[1][31:16]),
    .x1_re (product_re[1][32:15]),
    .x1_im (product_im[1][32:15]),
    .x2_re (product_re[2][32:15]),
    .x2_im (product_im[2][32:15]),
    .x3_re (product_re[3][32:15]),
    .x3_im (product_im[3][32:15]),
    .y0_re (z_re[0]),
    .y0_im (z_im[0]),
    .y1_re (z_re[1]),
    .y1_im (z_im[1]),
    .y2_re (z_re[2]),
    .y2_im (z_im[2]),
    .y3_re (z_re[3]),
    .y3_im (z_im[3])
  );

  // Prepare the writes of the butterfly that reaches cycle 8 next, at the positions it was read from
  assign writeback_index = step - 7'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_issue <= 1'b0;
    end else begin
      write_issue <= running && !writeback_index[6];
    end
  end

  always_ff @(posedge clk) begin
    write_rotation <= digit_sum(writeback_index[5:0]);
  end

  for (genvar b = 0; b < 4; b++) begin : g_write_address
    always_ff @(posedge clk) begin
      write_word[b] <= word_address(writeback_index[5:0], pass, 2'(b) - digit_sum(writeback_index[5:0]));
    end

    assign write_address[b] = {buffer_held, write_word[b]};
  end

  assign write_enable = {4{write_issue}};

  // Route leg (b - digit sum) mod 4 back to bank b
  for (genvar b = 0; b < 4; b++) begin : g_write_crossbar
    assign write_data[b] = {z_im[2'(b) - write_rotation], z_re[2'(b) - write_rotation]};
  end

endmodule
