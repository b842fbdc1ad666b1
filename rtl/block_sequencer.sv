// Block sequencer
module block_sequencer #(
  parameter int LANES = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  // Block boundaries and the hold rule
  input  logic             boundary,
  input  logic [2:0]       boundary_channel,
  input  logic [29:0]      boundary_time,
  output logic [7:0]       hold,

  // History ring load port
  output logic             load_request,
  output logic [8:0]       load_address,
  input  logic             load_grant,
  input  logic [31:0]      load_data [4],

  // Work bank ports
  output logic [3:0]       bank_read_enable,
  output logic [7:0]       bank_read_address [4],
  input  logic [31:0]      bank_read_data [4],
  output logic [3:0]       bank_write_enable,
  output logic [7:0]       bank_write_address [4],
  output logic [31:0]      bank_write_data [4],

  // Transform engine
  output logic             engine_start,
  output logic [1:0]       engine_buffer,
  input  logic             engine_done,
  input  logic [3:0]       engine_read_enable,
  input  logic [7:0]       engine_read_address [4],
  input  logic [3:0]       engine_write_enable,
  input  logic [7:0]       engine_write_address [4],
  input  logic [31:0]      engine_write_data [4],

  // Product lanes
  output logic [LANES-1:0] lane_in_valid,
  output logic [31:0]      lane_spectrum [LANES],
  output logic [31:0]      lane_replica [LANES],
  output logic [3:0]       lane_shift,
  input  logic [LANES-1:0] lane_out_valid,
  input  logic [31:0]      lane_product [LANES],

  // Magnitude unit
  output logic             magnitude_in_valid,
  output logic [31:0]      magnitude_in_word,
  input  logic             magnitude_out_valid,
  input  logic [30:0]      magnitude_out,

  // Replica macros
  output logic [1:0]       replica_macro_enable,
  output logic [1:0]       replica_macro_write,
  output logic [8:0]       replica_macro_address [2],
  output logic [31:0]      replica_macro_write_data,
  input  logic [31:0]      replica_macro_read_data [2],

  // Replica access from APB
  input  logic             replica_request,
  input  logic             replica_write,
  input  logic [9:0]       replica_address,
  input  logic [31:0]      replica_write_data,
  output logic             replica_done,
  output logic [31:0]      replica_read_data,

  // Ping scheduler
  output logic             block_start,
  output logic [2:0]       block_channel,
  output logic [29:0]      block_time,
  output logic [3:0]       block_codes,
  output logic             pass_start,
  output logic [1:0]       pass_code,
  output logic             lag_valid,
  output logic [6:0]       lag_offset,
  output logic [30:0]      lag_magnitude,
  output logic             pass_end,
  output logic             block_end,
  input  logic             lag_ready,

  // Register file
  output logic             busy,
  output logic [3:0]       running_codes,
  output logic [2:0]       running_channel,
  output logic [15:0]      block_cycles,
  output logic             block_done,
  input  logic [3:0]       code_enable,
  input  logic [3:0]       product_shift
);

  localparam int ISSUE_CYCLES = 256 / LANES;

  // Hold the load for 64 reads and 8 cycles, and the product for its reads and 9 cycles, the phase
  // lengths of the block sequence. The last write of either is presented at least two cycles before
  // the engine can read it back.
  localparam logic [8:0] LOAD_LAST = 9'd71;
  localparam logic [8:0] PRODUCT_LAST = 9'(ISSUE_CYCLES + 8);

  typedef enum logic [2:0] {
    IDLE,
    EMPTY,
    LOAD,
    FORWARD,
    PRODUCT,
    INVERSE,
    MAGNITUDE,
    FINISH
  } phase_t;

  // Block queue
  logic [2:0]  queue_channel [8];
  logic [29:0] queue_time [8];
  logic [15:0] queue_stamp [8];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_pop;
  logic [15:0] cycle_count;
  logic [15:0] block_stamp;
  logic [7:0]  hold_next;

  // Phase order
  phase_t      phase;
  phase_t      phase_next;
  logic [8:0]  phase_count;
  logic [8:0]  count_next;
  logic [3:0]  codes_left;
  logic [1:0]  code;
  logic [1:0]  buffer;
  logic        entering_product;
  logic        block_finish;

  // Load
  logic        load_taken;
  logic        load_last;
  logic [2:0]  load_returning;
  logic [5:0]  load_word;
  logic [1:0]  load_rotation;
  logic [1:0]  load_ring [4];

  // Product and magnitude reads
  logic        product_issue;
  logic        magnitude_read;
  logic [7:0]  issue_bin;
  logic [1:0]  issue_bank;
  logic [7:0]  lag_position;
  logic [1:0]  lag_bank;
  logic [7:0]  sequencer_read_address;
  logic [3:0]  sequencer_read;
  logic [2:0]  product_returning;
  logic [2:0]  lag_returning;
  logic [1:0]  bank_returning [3];
  logic        returning_macro;

  // Product writes
  logic [7:0]  product_word;
  logic [7:0]  write_bin [LANES];
  logic [1:0]  write_bank [LANES];
  logic [7:0]  write_address [LANES];
  logic [3:0]  product_write;
  logic [7:0]  product_write_address [4];
  logic [31:0] product_write_data [4];

  // Replica sharing
  logic [1:0]  lane_replica_read;
  logic        apb_macro;
  logic        replica_pending;
  logic        replica_grant;
  logic [1:0]  replica_returning;

  // Lags
  logic        lag_last;

  // Sum the four base-4 digits of a position modulo 4, which gives its bank
  function automatic logic [1:0] digit_sum(input logic [7:0] position);
    return position[1:0] + position[3:2] + position[5:4] + position[7:6];
  endfunction

  // Pick the lowest code of a set; code 3 when none of codes 0 to 2 is in it
  function automatic logic [1:0] first_code(input logic [2:0] codes);
    if (codes[0]) begin
      return 2'd0;
    end
    if (codes[1]) begin
      return 2'd1;
    end
    if (codes[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // Count cycles for the block cycle figure
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // Queue blocks in boundary order. A channel is held while its block waits or loads, so the
  // queue never holds more than one block of a channel and eight entries always suffice.
  assign queue_pop = (phase == IDLE) && (queue_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (boundary) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(boundary) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      queue_channel[queue_tail] <= boundary_channel;
      queue_time[queue_tail] <= boundary_time;
      queue_stamp[queue_tail] <= cycle_count;
    end
  end

  // Hold a channel from its boundary until the last ring read of its load is granted
  assign load_last = load_taken && (phase_count[5:0] == 6'd63);

  always_comb begin
    hold_next = hold;
    if (load_last || (phase == EMPTY)) begin
      hold_next[block_channel] = 1'b0;
    end
    if (boundary) begin
      hold_next[boundary_channel] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= hold_next;
    end
  end

  // Take the block snapshot at its start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_channel <= '0;
    end else if (queue_pop) begin
      block_channel <= queue_channel[queue_head];
    end
  end

  // Leave the rest of the snapshot without reset. The scheduler takes it only with block_start, the
  // running codes are masked by busy, and the lanes read the shift only under their valid bits.
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      block_time <= queue_time[queue_head];
      block_stamp <= queue_stamp[queue_head];
      block_codes <= code_enable;
      lane_shift <= product_shift;
    end
  end

  // Step through the phases of a block
  always_comb begin
    phase_next = phase;
    count_next = phase_count;
    unique case (phase)
      IDLE: begin
        if (queue_pop) begin
          phase_next = (code_enable == 4'd0) ? EMPTY : LOAD;
        end
      end
      EMPTY: begin
        phase_next = IDLE;
      end
      LOAD: begin
        if (load_taken || phase_count[6]) begin
          count_next = phase_count + 9'd1;
        end
        if (phase_count == LOAD_LAST) begin
          phase_next = FORWARD;
        end
      end
      FORWARD: begin
        if (engine_done) begin
          phase_next = PRODUCT;
        end
      end
      PRODUCT: begin
        count_next = phase_count + 9'd1;
        if (phase_count == PRODUCT_LAST) begin
          phase_next = INVERSE;
        end
      end
      INVERSE: begin
        if (engine_done) begin
          phase_next = MAGNITUDE;
        end
      end
      MAGNITUDE: begin
        if (lag_ready) begin
          count_next = phase_count + 9'd1;
          if (phase_count[6:0] == 7'd127) begin
            phase_next = (codes_left != 4'd0) ? PRODUCT : FINISH;
          end
        end
      end
      FINISH: begin
        if (lag_last) begin
          phase_next = IDLE;
        end
      end
    endcase
    if (phase_next != phase) begin
      count_next = '0;
    end
  end

  assign entering_product = (phase_next == PRODUCT) && (phase != PRODUCT);
  assign block_finish = (phase == EMPTY) || ((phase == FINISH) && lag_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      phase_count <= '0;
      engine_start <= 1'b0;
      block_start <= 1'b0;
      pass_start <= 1'b0;
      pass_end <= 1'b0;
      block_end <= 1'b0;
    end else begin
      phase <= phase_next;
      phase_count <= count_next;
      engine_start <= ((phase_next == FORWARD) || (phase_next == INVERSE)) && (phase_next != phase);
      block_start <= queue_pop;
      pass_start <= (phase_next == MAGNITUDE) && (phase != MAGNITUDE);
      pass_end <= lag_last;
      block_end <= block_finish;
    end
  end

  // Take the codes of the block in increasing order, each into the next of buffers 1 to 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codes_left <= '0;
      buffer <= 2'd1;
    end else if (queue_pop) begin
      codes_left <= code_enable;
      buffer <= 2'd1;
    end else if (entering_product) begin
      codes_left <= codes_left & ~(4'd1 << first_code(codes_left[2:0]));
      if (phase == MAGNITUDE) begin
        buffer <= (buffer == 2'd3) ? 2'd1 : buffer + 2'd1;
      end
    end
  end

  // Set the code of each pass before its first replica read, and keep it to the pass's last read. The
  // scheduler reads it in every cycle to reserve room for the pass's peak records, so it has a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
    end else if (entering_product) begin
      code <= first_code(codes_left[2:0]);
    end
  end

  assign engine_buffer = (phase == INVERSE) ? buffer : 2'd0;
  assign pass_code = code;

  // Read word j of the channel from each ring, samples t0 + 4j to t0 + 4j + 3
  assign load_request = (phase == LOAD) && (phase_count[8:6] == 3'd0);
  assign load_taken = load_request && load_grant;
  assign load_address = {block_channel, block_time[7:2] + phase_count[5:0]};

  // Write the returning words to buffer 0 at rev(4j + r), bank (ds(j) + r) mod 4
  // The rotation ds(j) is registered with j, so that the path into the bank write registers starts at a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_returning <= '0;
      load_word <= '0;
      load_rotation <= '0;
    end else begin
      load_returning <= {load_returning[1:0], load_taken};
      if (load_returning[2]) begin
        load_word <= load_word + 6'd1;
        load_rotation <= digit_sum({2'b00, load_word + 6'd1});
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_load_ring
    assign load_ring[b] = 2'(b) - load_rotation;
  end

  // Issue the product reads of bins LANES m + j and the magnitude reads of lags 0 to 127
  assign product_issue = (phase == PRODUCT) && (phase_count < 9'(ISSUE_CYCLES));
  assign magnitude_read = (phase == MAGNITUDE) && lag_ready;
  assign issue_bin = 8'(phase_count * 9'(LANES));
  assign issue_bank = digit_sum(issue_bin);
  assign lag_position = {1'b0, phase_count[6:0]};
  assign lag_bank = digit_sum(lag_position);

  // Bins LANES m + j of one cycle lie in banks ds(LANES m) + j, all different
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sequencer_read[b] = magnitude_read && (lag_bank == 2'(b));
      for (int j = 0; j < LANES; j++) begin
        if (product_issue && (issue_bank + 2'(j) == 2'(b))) begin
          sequencer_read[b] = 1'b1;
        end
      end
    end
  end

  assign sequencer_read_address = (phase == PRODUCT) ? {2'b00, issue_bin[7:2]} : {buffer, lag_position[7:2]};

  // Follow each read to its data, three cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_returning <= '0;
      lag_returning <= '0;
    end else begin
      product_returning <= {product_returning[1:0], product_issue};
      lag_returning <= {lag_returning[1:0], magnitude_read};
    end
  end

  always_ff @(posedge clk) begin
    bank_returning[0] <= (phase == PRODUCT) ? issue_bank : lag_bank;
    bank_returning[1] <= bank_returning[0];
    bank_returning[2] <= bank_returning[1];
  end

  // Follow the replica macro of lane 0's bin, which alternates with one lane and is macro 0 with two
  if (LANES == 1) begin : g_one_lane
    logic [2:0] parity_returning;

    always_ff @(posedge clk) begin
      parity_returning <= {parity_returning[1:0], issue_bin[0]};
    end

    assign returning_macro = parity_returning[2];
  end else begin : g_two_lanes
    assign returning_macro = 1'b0;
  end

  // Select each lane's spectrum and replica words as they return. The lanes register them beside their
  // multipliers, on their own gated clocks.
  assign lane_in_valid = {LANES{product_returning[2]}};

  for (genvar j = 0; j < LANES; j++) begin : g_lane_input
    assign lane_spectrum[j] = bank_read_data[bank_returning[2] + 2'(j)];
    assign lane_replica[j] = replica_macro_read_data[returning_macro ^ 1'(j)];
  end

  // Select the lag word into a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_in_valid <= 1'b0;
    end else begin
      magnitude_in_valid <= lag_returning[2];
    end
  end

  always_ff @(posedge clk) begin
    if (lag_returning[2]) begin
      magnitude_in_word <= bank_read_data[bank_returning[2]];
    end
  end

  // Write product P'[b] of the code's buffer at rev(b), in the bank of b
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_word <= '0;
    end else if (lane_out_valid[0]) begin
      product_word <= product_word + 8'(LANES);
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane_write
    assign write_bin[j] = product_word | 8'(j);
    assign write_bank[j] = digit_sum(write_bin[j]);
    assign write_address[j] = {buffer, write_bin[j][1:0], write_bin[j][3:2], write_bin[j][5:4]};
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      product_write[b] = 1'b0;
      product_write_address[b] = write_address[0];
      product_write_data[b] = lane_product[0];
      for (int j = 0; j < LANES; j++) begin
        if (lane_out_valid[j] && (write_bank[j] == 2'(b))) begin
          product_write[b] = 1'b1;
          product_write_address[b] = write_address[j];
          product_write_data[b] = lane_product[j];
        end
      end
    end
  end

  // Select the user of each bank port by phase
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read_enable[b] = sequencer_read[b];
      bank_read_address[b] = sequencer_read_address;
      bank_write_enable[b] = 1'b0;
      bank_write_address[b] = product_write_address[b];
      bank_write_data[b] = product_write_data[b];
      unique case (phase)
        LOAD: begin
          bank_write_enable[b] = load_returning[2];
          bank_write_address[b] = {2'b00, load_ring[b], load_word[1:0], load_word[3:2]};
          bank_write_data[b] = load_data[load_ring[b]];
        end
        FORWARD, INVERSE: begin
          bank_read_enable[b] = engine_read_enable[b];
          bank_read_address[b] = engine_read_address[b];
          bank_write_enable[b] = engine_write_enable[b];
          bank_write_address[b] = engine_write_address[b];
          bank_write_data[b] = engine_write_data[b];
        end
        PRODUCT: begin
          bank_write_enable[b] = product_write[b];
        end
        default: begin
        end
      endcase
    end
  end

  // Give each replica macro to the lanes first and otherwise to a waiting APB access. With one
  // lane a macro is free every other cycle of the product phase, so the access waits at most one.
  for (genvar m = 0; m < 2; m++) begin : g_lane_replica
    assign lane_replica_read[m] = product_issue && ((LANES == 2) || (issue_bin[0] == 1'(m)));
  end

  assign apb_macro = replica_address[0];
  assign replica_pending = (replica_returning != 2'd0) || replica_done;
  assign replica_grant = replica_request && !replica_pending && !lane_replica_read[apb_macro];

  for (genvar m = 0; m < 2; m++) begin : g_replica_port
    assign replica_macro_enable[m] = lane_replica_read[m] || (replica_grant && (apb_macro == 1'(m)));
    assign replica_macro_write[m] = replica_write && !lane_replica_read[m];
    assign replica_macro_address[m] = lane_replica_read[m] ? {code, issue_bin[7:1]}
                                                           : {replica_address[9:8], replica_address[7:1]};
  end

  assign replica_macro_write_data = replica_write_data;

  // Answer the access when its read data return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_returning <= '0;
      replica_done <= 1'b0;
    end else begin
      replica_returning <= {replica_returning[0], replica_grant};
      replica_done <= replica_returning[1];
    end
  end

  assign replica_read_data = replica_macro_read_data[apb_macro];

  // Number the lags of each pass as the magnitude unit returns them
  assign lag_valid = magnitude_out_valid;
  assign lag_magnitude = magnitude_out;
  assign lag_last = magnitude_out_valid && (lag_offset == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_offset <= '0;
    end else if (magnitude_out_valid) begin
      lag_offset <= lag_offset + 7'd1;
    end
  end

  // Report the block's cycles from its boundary to its last lag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cycles <= '0;
    end else if (block_finish) begin
      block_cycles <= cycle_count - block_stamp;
    end
  end

  assign block_done = block_end;
  assign busy = (phase != IDLE);
  assign running_codes = busy ? block_codes : 4'd0;
  assign running_channel = block_channel;

endmodule
