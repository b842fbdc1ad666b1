// Product lane testbench
module product_lane_tb;

  localparam int RANDOM_GROUPS = 640;
  localparam int GROUP_SIZE = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] spectrum = '0;
  logic [31:0] replica = '0;
  logic [3:0]  shift = '0;
  logic        out_valid;
  logic [31:0] product;

  logic [103:0] vectors [4096];
  logic [31:0]  expected [$];
  logic [3:0]   presented = '0;
  longint       checks = 0;
  longint       errors = 0;
  longint       model_count;
  string        vector_file;
  int           gated_edges = 0;

  product_lane u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .spectrum  (spectrum),
    .replica   (replica),
    .shift     (shift),
    .out_valid (out_valid),
    .product   (product)
  );

  always #5 clk = ~clk;

  // Count the edges of the lane's gated clock
  always @(posedge u_dut.lane_clk) begin
    gated_edges++;
  end

  // Check every product against the pair presented four cycles before, and no product without one
  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid !== presented[3]) begin
        errors++;
        $display("product_lane_tb: out_valid %b where %b was due", out_valid, presented[3]);
      end
      if (out_valid === 1'b1) begin
        checks++;
        if (product !== expected[0]) begin
          errors++;
          if (errors <= 10) begin
            $display("product_lane_tb: mismatch, got %h, expected %h", product, expected[0]);
          end
        end
        void'(expected.pop_front());
      end
      presented <= {presented[2:0], in_valid};
    end
  end

  // Scale one exact part: round, shift right by h and saturate
  function automatic logic [15:0] scale(input longint value, input int amount);
    longint shifted;
    shifted = value;
    if (amount > 0) begin
      shifted = (value + (64'sd1 <<< (amount - 1))) >>> amount;
    end
    if (shifted > 32767) begin
      shifted = 32767;
    end
    if (shifted < -32767) begin
      shifted = -32767;
    end
    return shifted[15:0];
  endfunction

  // Form sat((conj(S) H + 2^(h-1)) >> h) exactly
  function automatic logic [31:0] exact(input logic [31:0] s, input logic [31:0] h, input logic [3:0] amount);
    longint s_re;
    longint s_im;
    longint h_re;
    longint h_im;
    s_re = longint'($signed(s[15:0]));
    s_im = longint'($signed(s[31:16]));
    h_re = longint'($signed(h[15:0]));
    h_im = longint'($signed(h[31:16]));
    return {scale(s_re * h_im - s_im * h_re, int'(amount)), scale(s_re * h_re + s_im * h_im, int'(amount))};
  endfunction

  // Present one pair with its expected product
  task automatic present(input logic [31:0] s, input logic [31:0] h, input logic [31:0] value);
    @(negedge clk);
    in_valid = 1'b1;
    spectrum = s;
    replica = h;
    expected.push_back(value);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      spectrum = $urandom();
      replica = $urandom();
    end
  endtask

  // Change the shift only with no product in flight, as a block does
  task automatic set_shift(input logic [3:0] amount);
    idle(3);
    shift = amount;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/unit_product_lane/vectors.hex";
    end
    vectors[0] = 'x;
    $readmemh(vector_file, vectors);
    if ($isunknown(vectors[0])) begin
      $fatal(1, "product_lane_tb: FAIL, no vectors in %s", vector_file);
    end
    model_count = longint'(vectors[0]);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    $display("product_lane_tb: %0d model vectors from %s, grouped by shift", model_count, vector_file);
    for (int amount = 0; amount < 16; amount++) begin
      set_shift(4'(amount));
      for (int index = 1; index <= int'(model_count); index++) begin
        if (vectors[index][99:96] == 4'(amount)) begin
          present(vectors[index][95:64], vectors[index][63:32], vectors[index][31:0]);
        end
      end
    end
    idle(5);
    $display("product_lane_tb: %0d checks, %0d errors", checks, errors);

    $display("product_lane_tb: gated clock while idle, in function and in scan shift");
    gated_edges = 0;
    idle(16);
    if (gated_edges != 0) begin
      errors++;
      $display("product_lane_tb: %0d gated clock edges in 16 idle cycles", gated_edges);
    end
    scan_en = 1'b1;
    gated_edges = 0;
    idle(16);
    if (gated_edges < 15) begin
      errors++;
      $display("product_lane_tb: only %0d gated clock edges in 16 cycles of scan shift", gated_edges);
    end
    scan_en = 1'b0;

    $display("product_lane_tb: %0d random groups with gaps, a quarter of them in scan shift", RANDOM_GROUPS);
    for (int group = 0; group < RANDOM_GROUPS; group++) begin
      set_shift(4'($urandom()));
      scan_en = (group % 4 == 3);
      for (int index = 0; index < GROUP_SIZE; index++) begin
        logic [31:0] s;
        logic [31:0] h;
        s = $urandom();
        h = $urandom();
        if (index % 8 == 0) begin
          s = {16'sd32767, -16'sd32768};
        end
        present(s, h, exact(s, h, shift));
        if ($urandom_range(3) == 0) begin
          idle(int'($urandom_range(4, 1)));
        end
      end
    end
    idle(5);
    scan_en = 1'b0;

    $display("product_lane_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks == model_count + longint'(RANDOM_GROUPS * GROUP_SIZE) && expected.size() == 0) begin
      $display("product_lane_tb: PASS");
    end else begin
      $display("product_lane_tb: FAIL");
      $fatal(1, "product_lane_tb: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
