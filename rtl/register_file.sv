// Configuration registers, clk side of the APB bridge
module register_file (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             request,
  input  logic             write,
  // The byte offset in address[1:0] is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]      address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      write_data,
  output logic             acknowledge,
  output logic [31:0]      read_data,
  output logic             error,

  output logic             core_ready,
  // The unit interface names this port interrupt, which Verilator also knows as a C++ word
  /* verilator lint_off SYMRSVDWORD */
  output logic             interrupt,
  /* verilator lint_on SYMRSVDWORD */

  output logic             replica_request,
  output logic             replica_write,
  output logic [9:0]       replica_address,
  output logic [31:0]      replica_write_data,
  input  logic             replica_done,
  input  logic [31:0]      replica_read_data,

  input  logic             busy,
  input  logic [3:0]       running_codes,
  input  logic [2:0]       running_channel,
  input  logic [15:0]      block_cycles,
  input  logic             block_done,
  output logic [3:0]       code_enable,
  output logic [3:0]       product_shift,

  output logic [3:0][15:0] code_lead,
  output logic [3:0][15:0] code_length,
  input  logic [7:0]       slot_valid,
  input  logic             tx_discard,

  input  logic [29:0]      sample_count,
  input  logic             started,
  input  logic             sample_stall,
  input  logic             peak_sent
);

  localparam logic [10:0] CODE_ENABLE      = 11'h000;
  localparam logic [10:0] PRODUCT_SHIFT    = 11'h001;
  localparam logic [10:0] SAMPLE_COUNT     = 11'h002;
  localparam logic [10:0] STATUS           = 11'h003;
  localparam logic [10:0] IRQ_STATUS       = 11'h004;
  localparam logic [10:0] IRQ_ENABLE       = 11'h005;
  localparam logic [10:0] BLOCK_CYCLES     = 11'h006;
  localparam logic [10:0] BLOCK_CYCLES_MAX = 11'h007;
  localparam logic [10:0] CODE_WINDOW      = 11'h010;

  logic        request_seen;
  logic        request_trusted;
  logic        request_was_low;
  logic        perform;
  logic        replica_access;
  logic [10:0] word;
  logic [1:0]  replica_code;
  logic        replica_refused;
  logic        window_register;
  logic [1:0]  window_code;
  logic        hole;
  logic        access_error;
  logic        register_write;
  logic [31:0] register_value;

  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_event;
  logic [4:0]  irq_clear;
  logic [15:0] max_block_cycles;
  logic        max_clear;

  // Core reset state for the pclk side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Act only on a request that rose after this side left reset
  // The synchronizer shows its reset value for two cycles, so the request is trusted to be low only after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_trusted <= 1'b0;
      request_was_low <= 1'b0;
    end else begin
      request_trusted <= core_ready;
      if (request_trusted & ~request_seen) begin
        request_was_low <= 1'b1;
      end
    end
  end

  assign perform = request_seen & request_was_low & ~acknowledge & ~replica_request;

  // Decode the word address
  assign word = address[12:2];
  assign replica_access = address[12];
  assign replica_code = address[11:10];
  assign replica_refused = write & (code_enable[replica_code] | (busy & running_codes[replica_code]));
  assign window_register = word[10:3] == CODE_WINDOW[10:3];
  assign window_code = word[2:1];
  assign hole = ~replica_access & ~window_register & (word > BLOCK_CYCLES_MAX);
  assign register_write = perform & write & ~replica_access & ~hole;
  assign access_error = perform & (hole | (replica_access & replica_refused));

  always_comb begin
    register_value = '0;
    if (window_register) begin
      register_value[15:0] = word[0] ? code_length[window_code] : code_lead[window_code];
    end else begin
      case (word)
        CODE_ENABLE:      register_value[3:0] = code_enable;
        PRODUCT_SHIFT:    register_value[3:0] = product_shift;
        SAMPLE_COUNT:     register_value[29:0] = sample_count;
        STATUS:           register_value[16:0] = {slot_valid, running_channel, running_codes, started, busy};
        IRQ_STATUS:       register_value[4:0] = irq_status;
        IRQ_ENABLE:       register_value[4:0] = irq_enable;
        BLOCK_CYCLES:     register_value[15:0] = block_cycles;
        BLOCK_CYCLES_MAX: register_value[15:0] = max_block_cycles;
        default:          register_value = '0;
      endcase
    end
  end

  // Handshake and replica request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      replica_request <= 1'b0;
    end else begin
      acknowledge <= request_seen & (acknowledge | (perform & ~(replica_access & ~replica_refused)) | (replica_request & replica_done));
      replica_request <= request_seen & ~replica_done & (replica_request | (perform & replica_access & ~replica_refused));
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      replica_write <= write;
      replica_address <= address[11:2];
      replica_write_data <= write_data;
      read_data <= (write | hole | (replica_access & replica_refused)) ? '0 : register_value;
      error <= hole | (replica_access & replica_refused);
    end else if (replica_request & replica_done) begin
      read_data <= replica_write ? '0 : replica_read_data;
    end
  end

  // Configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_enable <= '0;
      product_shift <= 4'd15;
      irq_enable <= '0;
      code_lead <= '0;
      code_length <= '0;
    end else if (register_write) begin
      if (window_register) begin
        if (word[0]) begin
          code_length[window_code] <= write_data[15:0];
        end else begin
          code_lead[window_code] <= write_data[15:0];
        end
      end
      if (word == CODE_ENABLE) begin
        code_enable <= write_data[3:0];
      end
      if (word == PRODUCT_SHIFT) begin
        product_shift <= write_data[3:0];
      end
      if (word == IRQ_ENABLE) begin
        irq_enable <= write_data[4:0];
      end
    end
  end

  // Interrupt status, where a new event wins over a clear
  assign irq_event = {access_error, peak_sent, tx_discard, sample_stall, block_done};
  assign irq_clear = (register_write && word == IRQ_STATUS) ? write_data[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      interrupt <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      interrupt <= |(irq_status & irq_enable);
    end
  end

  // Largest block cycle count, where the ending block wins over a clear
  assign max_clear = register_write && word == BLOCK_CYCLES_MAX;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_block_cycles <= '0;
    end else if (block_done) begin
      if (max_clear || block_cycles > max_block_cycles) begin
        max_block_cycles <= block_cycles;
      end
    end else if (max_clear) begin
      max_block_cycles <= '0;
    end
  end

endmodule
