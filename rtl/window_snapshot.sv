// Ping slots and block window snapshot
module window_snapshot (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             event_valid,
  input  logic [31:0]      event_data,
  output logic             event_taken,

  input  logic [3:0]       code_enable,
  input  logic [3:0][15:0] code_lead,
  input  logic [3:0][15:0] code_length,
  input  logic [7:0][19:0] latest_delay,

  input  logic             block_start,
  input  logic [2:0]       block_channel,
  input  logic [29:0]      block_time,
  input  logic [3:0]       block_codes,
  input  logic             drained,

  output logic [3:0]       clear_codes,
  output logic [2:0]       window_channel,
  output logic [29:0]      window_time,
  output logic [7:0][7:0]  window_low,
  output logic [7:0][7:0]  window_high,
  output logic [7:0]       window_close,
  output logic [23:0]      window_order,
  input  logic [7:0]       close_taken,

  output logic [7:0]       slot_valid,
  output logic             tx_discard
);

  typedef enum logic [1:0] {
    JUDGE_NONE,
    JUDGE_LOW,
    JUDGE_HIGH,
    JUDGE_ORDER
  } judge_kind;

  // Slot storage, indexed 2k + s for slot s of code k
  logic [29:0]      slot_transmit [8];
  logic [15:0]      slot_lead [8];
  logic [15:0]      slot_length [8];
  logic [7:0][19:0] slot_delay [8];
  logic [7:0]       slot_closed [8];
  logic [3:0]       newer_slot;

  logic [1:0]  event_code;
  logic        event_enabled;
  logic        low_slot_free;
  logic        high_slot_free;
  logic        event_blocked;
  logic        event_waiting;
  logic        snapshot_done;
  logic        accept;
  logic [2:0]  accept_slot;

  logic        start_pending;
  logic [2:0]  pending_channel;
  logic [29:0] pending_time;
  logic [3:0]  pending_codes;
  logic [3:0]  pending_clear;
  logic        walk_begin;
  logic [3:0]  walk_codes;

  logic        walk_busy;
  logic        walk_issue;
  logic        walk_pairs;
  logic [4:0]  walk_index;
  logic [2:0]  walk_op;
  logic        walk_last;
  logic        walk_pairs_next;
  logic [4:0]  walk_index_next;
  logic [2:0]  walk_op_next;
  logic [3:0]  next_pair_codes;
  logic [2:0]  issue_slot_next;
  logic [2:0]  issue_slot;
  logic [29:0] issue_operand;
  logic        issue_negate;
  logic        issue_first;
  judge_kind   issue_judge;

  logic [29:0] operand;
  logic        operand_carry;
  logic        operand_first;
  judge_kind   operand_judge;
  logic [4:0]  operand_index;
  logic        operand_older;
  logic [29:0] accumulator;
  judge_kind   accumulator_judge;
  logic [4:0]  accumulator_index;
  logic        accumulator_older;

  logic        difference_negative;
  logic        difference_above;
  logic [7:0]  difference_clamped;
  logic [2:0]  judge_slot;
  logic        judge_takes_part;
  logic [7:0]  bound_low;
  logic        bound_valid;
  logic        bound_close;
  logic        bounded;
  logic [7:0]  judged_high;
  logic        judged_close;
  logic [7:0]  closed_after;

  // Codes of each pair index: 0-1, 0-2, 0-3, 1-2, 1-3, 2-3
  function automatic logic [3:0] pair_codes(input logic [2:0] pair);
    unique case (pair)
      3'd0: return {2'd0, 2'd1};
      3'd1: return {2'd0, 2'd2};
      3'd2: return {2'd0, 2'd3};
      3'd3: return {2'd1, 2'd2};
      3'd4: return {2'd1, 2'd3};
      default: return {2'd2, 2'd3};
    endcase
  endfunction

  // Take a ping event into a free slot of its code, or discard it when the code is disabled. An event
  // that finds both slots in use is looked at again only after the next snapshot, which is the
  // only place where slots are released.
  assign event_code = event_data[31:30];
  assign event_enabled = code_enable[event_code];
  assign low_slot_free = ~slot_valid[{event_code, 1'b0}];
  assign high_slot_free = ~slot_valid[{event_code, 1'b1}];
  assign walk_busy = walk_issue | (operand_judge != JUDGE_NONE) | (accumulator_judge != JUDGE_NONE);
  assign event_blocked = block_start | start_pending | walk_busy | event_waiting;
  assign event_taken = event_valid & ~event_blocked & (~event_enabled | low_slot_free | high_slot_free);
  assign snapshot_done = (accumulator_judge == JUDGE_ORDER) && (accumulator_index == 5'd23);
  assign accept = event_taken & event_enabled;
  assign accept_slot = {event_code, ~low_slot_free};

  // The slot storage loads only when a ping is taken, in about one cycle in 39,000 of the workload,
  // so its clock runs only then (the clock power figures of the run record Clock power)
  logic slot_clk;

  clock_gate u_slot_clock_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (accept) begin
      slot_transmit[accept_slot] <= event_data[29:0];
      slot_lead[accept_slot] <= code_lead[event_code];
      slot_length[accept_slot] <= code_length[event_code];
      slot_delay[accept_slot] <= latest_delay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_slot <= '0;
      tx_discard <= 1'b0;
      event_waiting <= 1'b0;
    end else begin
      if (snapshot_done) begin
        event_waiting <= 1'b0;
      end else if (event_valid && !event_blocked && !event_taken) begin
        event_waiting <= 1'b1;
      end
      if (accept) begin
        newer_slot[event_code] <= accept_slot[0];
      end
      tx_discard <= event_taken & ~event_enabled;
    end
  end

  // Hold a block start until the lag pipeline has finished the previous block. A second start can
  // only arrive first behind a block without codes, which clears every code, so the two merge.
  assign walk_begin = start_pending & drained & ~walk_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else begin
      if (block_start) begin
        start_pending <= 1'b1;
      end else if (walk_begin) begin
        start_pending <= 1'b0;
      end
    end
  end

  // Latch the block's fields. The pending clear is read only while a start is pending, and the
  // window fields only from the walk on, so none of them needs a reset.
  always_ff @(posedge clk) begin
    if (block_start) begin
      pending_clear <= (start_pending & ~walk_begin) ? (pending_clear | ~block_codes) : ~block_codes;
      pending_channel <= block_channel;
      pending_time <= block_time;
      pending_codes <= block_codes;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_begin) begin
      window_channel <= pending_channel;
      window_time <= pending_time;
      walk_codes <= pending_codes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_codes <= '0;
    end else begin
      clear_codes <= walk_begin ? pending_clear : 4'd0;
    end
  end

  // Step through five operations for each slot, newer slot of a code first, then two for each
  // pair of slots of different codes
  assign walk_last = walk_pairs ? ((walk_index == 5'd23) && (walk_op == 3'd1)) :
                                  ((walk_index == 5'd7) && (walk_op == 3'd4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_issue <= 1'b0;
    end else if (walk_begin) begin
      walk_issue <= 1'b1;
    end else if (walk_issue && walk_last) begin
      walk_issue <= ~walk_pairs;
    end
  end

  // Count the walk's steps
  always_comb begin
    walk_pairs_next = walk_pairs;
    walk_index_next = walk_index;
    walk_op_next = walk_op;
    if (walk_begin) begin
      walk_pairs_next = 1'b0;
      walk_index_next = '0;
      walk_op_next = '0;
    end else if (walk_issue) begin
      if (walk_last) begin
        walk_pairs_next = ~walk_pairs;
        walk_index_next = '0;
        walk_op_next = '0;
      end else if (walk_op == (walk_pairs ? 3'd1 : 3'd4)) begin
        walk_index_next = walk_index + 5'd1;
        walk_op_next = '0;
      end else begin
        walk_op_next = walk_op + 3'd1;
      end
    end
  end

  // Decode the slot that the next step reads, a cycle ahead of its operand select. No ping is
  // taken during a walk, so newer_slot holds still.
  assign next_pair_codes = pair_codes(walk_index_next[4:2]);

  always_comb begin
    if (!walk_pairs_next) begin
      issue_slot_next = {walk_index_next[2:1], newer_slot[walk_index_next[2:1]] ^ walk_index_next[0]};
    end else if (walk_op_next == 3'd0) begin
      issue_slot_next = {next_pair_codes[3:2], walk_index_next[1]};
    end else begin
      issue_slot_next = {next_pair_codes[1:0], walk_index_next[0]};
    end
  end

  // The counters and the slot are read only while walk_issue is high, and the walk's start loads
  // them, so they have no reset
  always_ff @(posedge clk) begin
    walk_pairs <= walk_pairs_next;
    walk_index <= walk_index_next;
    walk_op <= walk_op_next;
    issue_slot <= issue_slot_next;
  end

  // Select the operand of the step: B = T - lead, S = B + D, S - t0, E - t0 = S - t0 + L

  always_comb begin
    issue_operand = '0;
    issue_negate = 1'b0;
    issue_first = 1'b0;
    issue_judge = JUDGE_NONE;
    if (walk_issue) begin
      if (walk_pairs) begin
        issue_operand = slot_transmit[issue_slot];
        if (walk_op == 3'd0) begin
          issue_first = 1'b1;
        end else begin
          issue_negate = 1'b1;
          issue_judge = JUDGE_ORDER;
        end
      end else begin
        unique case (walk_op)
          3'd0: begin
            issue_operand = slot_transmit[issue_slot];
            issue_first = 1'b1;
          end
          3'd1: begin
            issue_operand = 30'(slot_lead[issue_slot]);
            issue_negate = 1'b1;
          end
          3'd2: begin
            issue_operand = 30'(slot_delay[issue_slot][window_channel]);
          end
          3'd3: begin
            issue_operand = window_time;
            issue_negate = 1'b1;
            issue_judge = JUDGE_LOW;
          end
          default: begin
            issue_operand = 30'(slot_length[issue_slot]);
            issue_judge = JUDGE_HIGH;
          end
        endcase
      end
    end
  end

  // Register the operand, then accumulate with one shared adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_judge <= JUDGE_NONE;
      accumulator_judge <= JUDGE_NONE;
    end else begin
      operand_judge <= issue_judge;
      accumulator_judge <= operand_judge;
    end
  end

  always_ff @(posedge clk) begin
    operand <= issue_negate ? ~issue_operand : issue_operand;
    operand_carry <= issue_negate;
    operand_first <= issue_first;
    operand_index <= walk_pairs ? walk_index : {2'b00, issue_slot};
    operand_older <= walk_index[0];
    accumulator <= (operand_first ? 30'd0 : accumulator) + operand + 30'(operand_carry);
    accumulator_index <= operand_index;
    accumulator_older <= operand_older;
  end

  // Judge the signed difference to t0 against the block's 128 lags
  assign difference_negative = accumulator[29];
  assign difference_above = ~accumulator[29] & ((|accumulator[28:8]) | (accumulator[7] & (|accumulator[6:0])));
  assign difference_clamped = difference_negative ? 8'd0 : (difference_above ? 8'd128 : accumulator[7:0]);

  // The newer window of the code bounds the older one: its end is the earlier of E and the newer S
  assign judge_slot = accumulator_index[2:0];
  assign judge_takes_part = slot_valid[judge_slot] & walk_codes[judge_slot[2:1]] & ~slot_closed[judge_slot][window_channel];
  assign bound_low = window_low[judge_slot ^ 3'd1];
  assign bounded = accumulator_older & bound_valid;
  assign judged_high = (bounded && (bound_low < difference_clamped)) ? bound_low : difference_clamped;
  assign judged_close = ~difference_above | (bounded & bound_close);
  assign closed_after = slot_closed[judge_slot] | (8'd1 << window_channel);

  // Keep the newer slot's bound for the older slot, which is judged after it in every walk
  always_ff @(posedge clk) begin
    if ((accumulator_judge == JUDGE_LOW) && !accumulator_older) begin
      bound_valid <= slot_valid[judge_slot];
      bound_close <= ~difference_above;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_close <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if ((accumulator_judge == JUDGE_HIGH) && (judge_slot == 3'(s))) begin
          window_close[s] <= judge_takes_part & judged_close;
        end else if (close_taken[s]) begin
          window_close[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accumulator_judge == JUDGE_LOW) begin
      window_low[judge_slot] <= judge_takes_part ? difference_clamped : 8'd0;
    end
    if (accumulator_judge == JUDGE_HIGH) begin
      window_high[judge_slot] <= judge_takes_part ? judged_high : 8'd0;
    end
    if (accumulator_judge == JUDGE_ORDER) begin
      window_order[accumulator_index] <= ~accumulator[29];
    end
  end

  // Mark closes at once, release a slot closed on all eight channels, and clear disabled codes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (accept && (accept_slot == 3'(s))) begin
          slot_valid[s] <= 1'b1;
        end else if (walk_begin && pending_clear[s / 2]) begin
          slot_valid[s] <= 1'b0;
        end else if ((accumulator_judge == JUDGE_HIGH) && (judge_slot == 3'(s)) && judge_takes_part && judged_close &&
                     (&closed_after)) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Clear a slot's closes when it takes a ping. They are read only under slot_valid, so they
  // need no reset.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (accept && (accept_slot == 3'(s))) begin
        slot_closed[s] <= '0;
      end else if ((accumulator_judge == JUDGE_HIGH) && (judge_slot == 3'(s)) && judge_takes_part && judged_close) begin
        slot_closed[s] <= closed_after;
      end
    end
  end

endmodule
