// Result record queue and stream
module result_egress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        record_valid,
  input  logic [63:0] record,
  input  logic        record_block_end,
  output logic [4:0]  space,

  output logic [63:0] res_tdata,
  output logic        res_tlast,
  output logic        res_tvalid,
  input  logic        res_tready,

  // A window peak record left on the result stream at the last edge
  output logic        peak_sent
);

  localparam int DEPTH = 16;

  logic [63:0] entry_record [DEPTH];
  logic        entry_last [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  newest_pointer;
  logic        newest_open;
  logic [4:0]  decided;
  logic        readable;
  logic        load_output;
  logic        pop;
  logic        close_newest;
  logic        close_record;
  logic [4:0]  decided_kept;
  logic [4:0]  decided_popped;
  logic [4:0]  space_kept;
  logic [4:0]  space_popped;
  logic [3:0]  read_pointer_popped;

  // Keep the newest record open until the next record or the block end decides its last flag
  assign newest_pointer = write_pointer - 4'd1;
  assign close_newest = newest_open & (record_valid | record_block_end);
  assign close_record = record_valid & record_block_end;

  always_ff @(posedge clk) begin
    if (record_valid) begin
      entry_record[write_pointer] <= record;
      entry_last[write_pointer] <= record_block_end;
    end
    if (record_block_end & ~record_valid & newest_open) begin
      entry_last[newest_pointer] <= 1'b1;
    end
  end

  // Output register, loaded through the one gate from res_tready
  assign readable = decided != 5'd0;
  assign load_output = res_tready | ~res_tvalid;
  assign pop = load_output & readable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
    end else if (load_output) begin
      res_tvalid <= readable;
      res_tlast <= readable & entry_last[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      res_tdata <= entry_record[read_pointer];
    end
  end

  // Window peak transfer, registered beside the output register so that res_tready reaches registers only here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_sent <= 1'b0;
    end else begin
      peak_sent <= res_tvalid & res_tready & res_tdata[63];
    end
  end

  // Form both next counts ahead of res_tready, so that it only selects between them
  assign decided_kept = decided + 5'(close_newest) + 5'(close_record);
  assign decided_popped = decided_kept - 5'd1;
  assign space_kept = space - 5'(record_valid);
  assign space_popped = space_kept + 5'd1;
  assign read_pointer_popped = read_pointer + 4'd1;

  // Queue pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      newest_open <= 1'b0;
      decided <= '0;
      space <= 5'(DEPTH);
    end else begin
      if (record_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      newest_open <= ~record_block_end & (record_valid | newest_open);
      read_pointer <= pop ? read_pointer_popped : read_pointer;
      decided <= pop ? decided_popped : decided_kept;
      space <= pop ? space_popped : space_kept;
    end
  end

endmodule
