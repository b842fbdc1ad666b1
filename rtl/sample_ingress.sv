// Sample stream intake
module sample_ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] smp_tdata,
  input  logic [2:0]  smp_tid,
  input  logic        smp_tvalid,
  output logic        smp_tready,

  input  logic [7:0]  hold,

  output logic        ring_write,
  output logic [1:0]  ring_select,
  output logic [8:0]  ring_address,
  output logic [31:0] ring_data,

  output logic        boundary,
  output logic [2:0]  boundary_channel,
  output logic [29:0] boundary_time,

  output logic [29:0] sample_count,
  output logic        started,
  output logic        sample_stall
);

  logic        pin_valid;
  logic        pin_taken;
  logic [31:0] pin_data;
  logic [2:0]  pin_channel;
  logic        push;

  logic [31:0] entry_data [2];
  logic [2:0]  entry_channel [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  stored;
  logic        head_valid;
  logic [31:0] head_data;
  logic [2:0]  head_channel;

  logic        awake;
  logic        held_before;
  logic [29:0] count [8];
  logic [7:1]  counting;
  logic [7:0]  channel_counting;

  logic [29:0] head_count;
  logic [29:0] head_count_next;
  logic [7:0]  filled;
  logic        head_held;
  logic        head_write;
  logic        head_discard;
  logic        pop;
  logic [2:0]  outstanding;
  logic        ready_next;
  logic [29:7] boundary_high;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_taken <= 1'b0;
    end else begin
      pin_valid <= smp_tvalid;
      pin_taken <= smp_tready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= smp_tdata;
    pin_channel <= smp_tid;
  end

  assign push = pin_valid & pin_taken;

  // Skid buffer of two entries behind the pin registers
  // Entries are written only by a push, so that the hold decision does not reach the data registers' enables.
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_slot] <= pin_data;
      entry_channel[write_slot] <= pin_channel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      stored <= '0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
      stored <= stored + 2'(push) - 2'(pop);
    end
  end

  assign head_valid = stored != 2'd0;
  assign head_data = entry_data[read_slot];
  assign head_channel = entry_channel[read_slot];

  // Process the head beat. A channel's count is used only once the channel has counted a sample.
  assign channel_counting = {counting, started};
  assign head_count = channel_counting[head_channel] ? count[head_channel] : '0;
  assign head_count_next = head_count + 30'd1;
  assign head_held = hold[head_channel] | (boundary & (boundary_channel == head_channel));
  assign head_discard = head_valid & ~started & (head_channel != 3'd0);
  assign head_write = head_valid & ~head_discard & ~head_held;
  assign pop = head_discard | head_write;

  // Raise ready only while the buffer can take every beat that may still arrive
  assign outstanding = 3'(stored) + 3'(push) + 3'(smp_tready) - 3'(pop);
  assign ready_next = awake & (outstanding <= 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
      smp_tready <= 1'b0;
    end else begin
      awake <= 1'b1;
      smp_tready <= ready_next;
    end
  end

  // Sample counters and time base
  // The counts have no reset. Each is read only under its channel's flag (started for channel 0),
  // which the reset clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= '0;
      started <= 1'b0;
    end else if (head_write) begin
      for (int channel = 1; channel < 8; channel++) begin
        if (head_channel == 3'(channel)) begin
          counting[channel] <= 1'b1;
        end
      end
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_write) begin
      count[head_channel] <= head_count_next;
    end
  end

  assign sample_count = started ? count[0] : '0;

  // Mark channels whose history holds 256 samples
  // A flag and not the count itself, so that blocks go on when the 30-bit count wraps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (head_write & head_count_next[8]) begin
      filled[head_channel] <= 1'b1;
    end
  end

  // Ring write and block boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= 1'b0;
      boundary <= 1'b0;
    end else begin
      ring_write <= head_write;
      boundary <= head_write & (head_count_next[6:0] == {head_channel, 4'd0}) & (filled[head_channel] | head_count_next[8]);
    end
  end

  // Load the write fields every cycle, since ring_write and boundary qualify them
  always_ff @(posedge clk) begin
    ring_select <= head_count[1:0];
    ring_address <= {head_channel, head_count[7:2]};
    ring_data <= head_data;
    boundary_high <= head_count[29:7];
  end

  // Form the boundary time, the count less 255, behind the registers. At a boundary the count's
  // low seven bits are 16 times the channel less one (127 for channel 0), so the time ends in the
  // channel and four zero bits, and its upper bits are the count's less two (less one for channel 0).
  assign boundary_channel = ring_address[8:6];
  assign boundary_time = {boundary_high - ((ring_address[8:6] == 3'd0) ? 23'd1 : 23'd2), ring_address[8:6], 4'd0};

  // Report a held beat once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_before <= 1'b0;
      sample_stall <= 1'b0;
    end else begin
      held_before <= head_valid & head_held & ~head_discard;
      sample_stall <= head_valid & head_held & ~head_discard & ~held_before;
    end
  end

endmodule
