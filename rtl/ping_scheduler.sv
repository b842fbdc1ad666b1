// Ping scheduler: windows, lag ownership, running peaks and records
module ping_scheduler #(
  parameter int LAG_LATENCY = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [31:0]      tx_data,
  input  logic             tx_valid,
  output logic             tx_ready,
  // Bits [28:20] of a depth prediction carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      dp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             dp_valid,
  output logic             dp_ready,

  input  logic [3:0]       code_enable,
  input  logic [3:0][15:0] code_lead,
  input  logic [3:0][15:0] code_length,

  input  logic             block_start,
  input  logic [2:0]       block_channel,
  input  logic [29:0]      block_time,
  input  logic [3:0]       block_codes,
  input  logic             pass_start,
  input  logic [1:0]       pass_code,
  input  logic             lag_valid,
  input  logic [6:0]       lag_offset,
  // Records carry M[30:3], and the lag offsets alone mark the end of a pass
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [30:0]      lag_magnitude,
  input  logic             pass_end,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             block_end,
  output logic             lag_ready,

  output logic             record_valid,
  output logic [63:0]      record,
  output logic             record_block_end,
  input  logic [4:0]       space,

  output logic [7:0]       slot_valid,
  output logic             tx_discard
);

  // Three entries cover two lags of a pass that give two records each with the block end behind
  // them. The fourth covers a pass start that arrives in the cycle of its first lag.
  localparam int QUEUE_DEPTH = 4;

  logic             event_valid;
  logic [31:0]      event_data;
  logic             event_taken;

  logic             depth_ready_seen;
  logic             depth_valid;
  logic [2:0]       depth_channel;
  logic [19:0]      depth_delay;
  logic [7:0][19:0] latest_delay;

  logic             drained;
  logic [3:0]       clear_codes;
  logic [2:0]       window_channel;
  logic [29:0]      window_time;
  logic [7:0][7:0]  window_low;
  logic [7:0][7:0]  window_high;
  logic [7:0]       window_close;
  logic [23:0]      window_order;
  logic [7:0]       close_taken;

  logic [1:0]       current_code;
  logic [1:0]       incoming_code;
  logic [7:0]       holds;
  logic [3:0]       code_holds;
  logic [3:0]       holder;
  logic [7:0][7:0]  beats;
  logic [3:0]       code_owns;
  logic [7:0]       start_closing;
  logic [7:0]       lag_closing;
  logic [7:0]       lag_after;

  logic [QUEUE_DEPTH-1:0] entry_start;
  logic [QUEUE_DEPTH-1:0] entry_start_close;
  logic [QUEUE_DEPTH-1:0] entry_own;
  logic [QUEUE_DEPTH-1:0] entry_lag_close;
  logic [QUEUE_DEPTH-1:0] entry_end;
  logic [1:0]             entry_code [QUEUE_DEPTH];
  logic [6:0]             entry_offset [QUEUE_DEPTH];
  logic [27:0]            entry_magnitude [QUEUE_DEPTH];
  logic [2:0]             queue_count;
  logic                   incoming_start_close;
  logic                   incoming_own;
  logic                   incoming_lag_close;
  logic                   incoming_write;
  logic [2:0]             write_position;

  logic        head_valid;
  logic        op_start;
  logic        op_start_close;
  logic        op_own;
  logic        op_lag_close;
  logic        op_end;
  logic        op_close;
  logic        start_room;
  logic        remaining_start_close;
  logic        remaining_own;
  logic        remaining_lag_close;
  logic        remaining_end;
  logic        head_done;
  logic [QUEUE_DEPTH-1:0] start_kept;
  logic [QUEUE_DEPTH-1:0] start_close_kept;
  logic [QUEUE_DEPTH-1:0] own_kept;
  logic [QUEUE_DEPTH-1:0] lag_close_kept;
  logic [QUEUE_DEPTH-1:0] end_kept;

  logic        running;
  logic [1:0]  running_code;
  logic [4:0]  load_index;
  logic [4:0]  running_index;
  logic        pass_owned;
  logic [27:0] pass_magnitude;
  logic [16:0] pass_time_low;
  logic [12:0] pass_time_high;
  logic        pass_time_known;
  logic        replaces;
  logic [29:0] lag_time;
  logic        earlier_epoch;
  logic [12:0] peak_time_high;

  logic [31:0] peak_owned;
  logic [27:0] peak_magnitude [32];
  logic [16:0] peak_time [32];

  logic [LAG_LATENCY-2:0] ready_history;
  logic [5:0]             reads_in_flight;
  logic [5:0]             queued_records;
  logic [1:0]             closes_left;
  logic [5:0]             records_due;

  // Pair order index of codes i < j, as the snapshot numbers the pairs
  function automatic int pair_index(input int i, input int j);
    return 3 * i - (i * (i - 1)) / 2 + j - i - 1;
  endfunction

  // Ping link and slots
  ping_intake u_intake (
    .clk         (clk),
    .rst_n       (rst_n),
    .tx_data     (tx_data),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .event_valid (event_valid),
    .event_data  (event_data),
    .event_taken (event_taken)
  );

  window_snapshot u_snapshot (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .event_valid    (event_valid),
    .event_data     (event_data),
    .event_taken    (event_taken),
    .code_enable    (code_enable),
    .code_lead      (code_lead),
    .code_length    (code_length),
    .latest_delay   (latest_delay),
    .block_start    (block_start),
    .block_channel  (block_channel),
    .block_time     (block_time),
    .block_codes    (block_codes),
    .drained        (drained),
    .clear_codes    (clear_codes),
    .window_channel (window_channel),
    .window_time    (window_time),
    .window_low     (window_low),
    .window_high    (window_high),
    .window_close   (window_close),
    .window_order   (window_order),
    .close_taken    (close_taken),
    .slot_valid     (slot_valid),
    .tx_discard     (tx_discard)
  );

  // Depth link at the east pins. A prediction counts only if dp_ready was high when it was captured.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_ready <= 1'b0;
      depth_ready_seen <= 1'b0;
      depth_valid <= 1'b0;
    end else begin
      dp_ready <= 1'b1;
      depth_ready_seen <= dp_ready;
      depth_valid <= dp_valid;
    end
  end

  always_ff @(posedge clk) begin
    depth_channel <= dp_data[31:29];
    depth_delay <= dp_data[19:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_delay <= '0;
    end else if (depth_valid & depth_ready_seen) begin
      latest_delay[depth_channel] <= depth_delay;
    end
  end

  // Decide ownership of the arriving lag for the code of its pass. The pass's code is read only
  // under lag_valid, behind the pass start that loads it, so it needs no reset.
  always_ff @(posedge clk) begin
    if (pass_start) begin
      current_code <= pass_code;
    end
  end

  assign incoming_code = pass_start ? pass_code : current_code;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      holds[s] = ({1'b0, lag_offset} >= window_low[s]) && ({1'b0, lag_offset} < window_high[s]);
    end
    for (int k = 0; k < 4; k++) begin
      code_holds[k] = holds[2 * k] | holds[2 * k + 1];
      holder[k] = holds[2 * k + 1];
    end
  end

  // Expand the pair order: beats[a][b] is high when slot a outranks slot b of another code
  always_comb begin
    beats = '0;
    for (int i = 0; i < 3; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        for (int a = 0; a < 2; a++) begin
          for (int b = 0; b < 2; b++) begin
            beats[2 * i + a][2 * j + b] = window_order[4 * pair_index(i, j) + 2 * a + b];
            beats[2 * j + b][2 * i + a] = ~window_order[4 * pair_index(i, j) + 2 * a + b];
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      code_owns[k] = code_holds[k];
      for (int j = 0; j < 4; j++) begin
        if ((j != k) && code_holds[j] && !beats[2 * k + 32'(holder[k])][2 * j + 32'(holder[j])]) begin
          code_owns[k] = 1'b0;
        end
      end
    end
  end

  // Find the closes of the pass's code before its first lag and after this lag
  assign lag_after = {1'b0, lag_offset} + 8'd1;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      start_closing[s] = pass_start && window_close[s] && (window_high[s] == 8'd0) && (2'(s / 2) == pass_code);
      lag_closing[s] = lag_valid && window_close[s] && (window_high[s] == lag_after) && (2'(s / 2) == incoming_code);
    end
  end

  assign close_taken = start_closing | lag_closing;
  assign incoming_start_close = |start_closing;
  assign incoming_own = lag_valid & code_owns[incoming_code];
  assign incoming_lag_close = |lag_closing;
  assign incoming_write = pass_start | incoming_own | incoming_lag_close | block_end;

  // Queue the work of each event, head first. A lag that is neither owned nor closing a window
  // leaves no entry. The queue absorbs the extra cycle of every lag that gives two records.
  assign head_valid = queue_count != 3'd0;
  // A pass's reads do not reserve room for the peak record of a window that ended before its first
  // lag, so that record waits in the head entry until the result queue has a free entry
  assign start_room = space > 5'(record_valid);
  assign op_start = head_valid & entry_start[0];
  assign op_start_close = head_valid & ~entry_start[0] & entry_start_close[0] & start_room;
  assign op_own = head_valid & ~entry_start[0] & ~entry_start_close[0] & entry_own[0];
  assign op_lag_close = head_valid & ~entry_start[0] & ~entry_start_close[0] & ~entry_own[0] & entry_lag_close[0];
  assign op_end = head_valid & ~entry_start[0] & ~entry_start_close[0] & ~entry_own[0] & ~entry_lag_close[0] &
                  entry_end[0];
  assign op_close = op_start_close | op_lag_close;
  assign remaining_start_close = entry_start_close[0] & ~op_start_close;
  assign remaining_own = entry_own[0] & ~op_own;
  assign remaining_lag_close = entry_lag_close[0] & ~op_lag_close;
  assign remaining_end = entry_end[0] & ~op_end;
  assign head_done = head_valid & ~remaining_start_close & ~remaining_own & ~remaining_lag_close & ~remaining_end;
  assign write_position = queue_count - 3'(head_done);

  // Clear the head's finished step in place, or shift the queue when the head is done
  always_comb begin
    start_kept = {entry_start[QUEUE_DEPTH-1:1], 1'b0};
    start_close_kept = {entry_start_close[QUEUE_DEPTH-1:1], remaining_start_close};
    own_kept = {entry_own[QUEUE_DEPTH-1:1], remaining_own};
    lag_close_kept = {entry_lag_close[QUEUE_DEPTH-1:1], remaining_lag_close};
    end_kept = {entry_end[QUEUE_DEPTH-1:1], remaining_end};
    if (head_done) begin
      start_kept = entry_start >> 1;
      start_close_kept = entry_start_close >> 1;
      own_kept = entry_own >> 1;
      lag_close_kept = entry_lag_close >> 1;
      end_kept = entry_end >> 1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      entry_start <= '0;
      entry_start_close <= '0;
      entry_own <= '0;
      entry_lag_close <= '0;
      entry_end <= '0;
    end else begin
      queue_count <= write_position + 3'(incoming_write);
      entry_start <= start_kept;
      entry_start_close <= start_close_kept;
      entry_own <= own_kept;
      entry_lag_close <= lag_close_kept;
      entry_end <= end_kept;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (incoming_write && (write_position == 3'(i))) begin
          entry_start[i] <= pass_start;
          entry_start_close[i] <= incoming_start_close;
          entry_own[i] <= incoming_own;
          entry_lag_close[i] <= incoming_lag_close;
          entry_end[i] <= block_end;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_done) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        entry_code[i] <= entry_code[i + 1];
        entry_offset[i] <= entry_offset[i + 1];
        entry_magnitude[i] <= entry_magnitude[i + 1];
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (incoming_write && (write_position == 3'(i))) begin
        entry_code[i] <= incoming_code;
        entry_offset[i] <= lag_offset;
        entry_magnitude[i] <= lag_magnitude[30:3];
      end
    end
  end

  // Keep the running peak of the pass's code and the block's channel in a working register, and
  // copy it back into the array every cycle of the pass
  assign load_index = {entry_code[0], window_channel};
  assign running_index = {running_code, window_channel};
  assign lag_time = window_time + 30'(entry_offset[0]);
  assign replaces = ~pass_owned | (entry_magnitude[0] > pass_magnitude);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      if (op_start) begin
        running <= 1'b1;
      end
      if (op_end) begin
        running <= 1'b0;
      end
    end
  end

  // Track the pass's peak. Every step of a pass follows its start, which loads these flags, and
  // they are read only in a pass, so they have no reset.
  always_ff @(posedge clk) begin
    if (op_start) begin
      running_code <= entry_code[0];
      pass_owned <= peak_owned[load_index];
      pass_time_known <= 1'b0;
    end
    if (op_own) begin
      pass_owned <= 1'b1;
      if (replaces) begin
        pass_time_known <= 1'b1;
      end
    end
    if (op_close) begin
      pass_owned <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_start) begin
      pass_magnitude <= peak_magnitude[load_index];
      pass_time_low <= peak_time[load_index];
    end
    if (op_own && replaces) begin
      pass_magnitude <= entry_magnitude[0];
      pass_time_low <= lag_time[16:0];
      pass_time_high <= lag_time[29:17];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_owned <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (clear_codes[i / 8]) begin
          peak_owned[i] <= 1'b0;
        end else if (running && (running_index == 5'(i))) begin
          peak_owned[i] <= pass_owned;
        end
      end
    end
  end

  // The running peaks load only while a pass runs, in about one cycle in six of the workload, so
  // their clock runs only then (the clock power figures of the run record Clock power)
  logic peak_clk;

  clock_gate u_peak_clock_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (running) begin
      peak_magnitude[running_index] <= pass_magnitude;
      peak_time[running_index] <= pass_time_low;
    end
  end

  assign drained = (queue_count == 3'd0) & ~running;

  // A peak from an earlier block lies less than 2^17 lags before t0, so its time keeps only the low
  // 17 bits and takes the upper bits from t0
  assign earlier_epoch = pass_time_low >= window_time[16:0];
  assign peak_time_high = pass_time_known ? pass_time_high : (earlier_epoch ? window_time[29:17] - 13'd1 :
                                                                                window_time[29:17]);

  // Form one record a cycle for the result queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_block_end <= 1'b0;
    end else begin
      record_valid <= op_own | (op_close & pass_owned);
      record_block_end <= op_end;
    end
  end

  always_ff @(posedge clk) begin
    if (op_own) begin
      record <= {1'b0, entry_code[0], window_channel, lag_time, entry_magnitude[0]};
    end else if (op_close) begin
      record <= {1'b1, entry_code[0], window_channel, peak_time_high, pass_time_low, pass_magnitude};
    end
  end

  // Let a magnitude read go only if the result queue can take every record still due in the pass:
  // the record being written, the queued work, the lag arriving now, one lag record for each read
  // in flight, the new read, and a peak record for each window of the pass's code that is still to
  // close. The sequencer sets pass_code before the pass's first read and keeps it to its last.
  always_comb begin
    reads_in_flight = 6'(lag_ready);
    for (int i = 0; i < LAG_LATENCY - 1; i++) begin
      reads_in_flight = reads_in_flight + 6'(ready_history[i]);
    end
    queued_records = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queued_records = queued_records + 6'(entry_start_close[i]) + 6'(entry_own[i]) + 6'(entry_lag_close[i]);
    end
    closes_left = 2'(window_close[{pass_code, 1'b0}]) + 2'(window_close[{pass_code, 1'b1}]);
    records_due = 6'(record_valid) + queued_records + 6'(lag_valid) + reads_in_flight + 6'd1 +
                  6'(closes_left);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_history <= '0;
      lag_ready <= 1'b0;
    end else begin
      ready_history <= {ready_history[LAG_LATENCY-3:0], lag_ready};
      lag_ready <= {1'b0, space} >= records_due;
    end
  end

endmodule
