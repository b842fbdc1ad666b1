// Pulse-compression correlator
module pulse_correlator #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [31:0] smp_tdata,
  input  logic [2:0]  smp_tid,
  input  logic        smp_tvalid,
  output logic        smp_tready,

  input  logic [31:0] tx_data,
  input  logic        tx_valid,
  output logic        tx_ready,

  input  logic [31:0] dp_data,
  input  logic        dp_valid,
  output logic        dp_ready,

  output logic [63:0] res_tdata,
  output logic        res_tlast,
  output logic        res_tvalid,
  input  logic        res_tready,

  input  logic [12:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reset_sync_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Configuration path
  logic        cfg_request;
  logic        cfg_write;
  logic [12:0] cfg_address;
  logic [31:0] cfg_write_data;
  logic        cfg_acknowledge;
  logic [31:0] cfg_read_data;
  logic        cfg_error;
  logic        core_ready;
  logic        core_interrupt;

  apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .request     (cfg_request),
    .write       (cfg_write),
    .address     (cfg_address),
    .write_data  (cfg_write_data),
    .acknowledge (cfg_acknowledge),
    .read_data   (cfg_read_data),
    .error       (cfg_error),
    .core_ready  (core_ready),
    .interrupt   (core_interrupt)
  );

  logic             replica_request;
  logic             replica_write;
  logic [9:0]       replica_address;
  logic [31:0]      replica_write_data;
  logic             replica_done;
  logic [31:0]      replica_read_data;
  logic             busy;
  logic [3:0]       running_codes;
  logic [2:0]       running_channel;
  logic [15:0]      block_cycles;
  logic             block_done;
  logic [3:0]       code_enable;
  logic [3:0]       product_shift;
  logic [3:0][15:0] code_lead;
  logic [3:0][15:0] code_length;
  logic [7:0]       slot_valid;
  logic             tx_discard;
  logic [29:0]      sample_count;
  logic             started;
  logic             sample_stall;
  logic             peak_sent;

  register_file u_register_file (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .request            (cfg_request),
    .write              (cfg_write),
    .address            (cfg_address),
    .write_data         (cfg_write_data),
    .acknowledge        (cfg_acknowledge),
    .read_data          (cfg_read_data),
    .error              (cfg_error),
    .core_ready         (core_ready),
    .interrupt          (core_interrupt),
    .replica_request    (replica_request),
    .replica_write      (replica_write),
    .replica_address    (replica_address),
    .replica_write_data (replica_write_data),
    .replica_done       (replica_done),
    .replica_read_data  (replica_read_data),
    .busy               (busy),
    .running_codes      (running_codes),
    .running_channel    (running_channel),
    .block_cycles       (block_cycles),
    .block_done         (block_done),
    .code_enable        (code_enable),
    .product_shift      (product_shift),
    .code_lead          (code_lead),
    .code_length        (code_length),
    .slot_valid         (slot_valid),
    .tx_discard         (tx_discard),
    .sample_count       (sample_count),
    .started            (started),
    .sample_stall       (sample_stall),
    .peak_sent          (peak_sent)
  );

  // Sample intake and history
  logic [7:0]  hold;
  logic        ring_write;
  logic [1:0]  ring_select;
  logic [8:0]  ring_address;
  logic [31:0] ring_data;
  logic        boundary;
  logic [2:0]  boundary_channel;
  logic [29:0] boundary_time;

  sample_ingress u_sample_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .smp_tdata        (smp_tdata),
    .smp_tid          (smp_tid),
    .smp_tvalid       (smp_tvalid),
    .smp_tready       (smp_tready),
    .hold             (hold),
    .ring_write       (ring_write),
    .ring_select      (ring_select),
    .ring_address     (ring_address),
    .ring_data        (ring_data),
    .boundary         (boundary),
    .boundary_channel (boundary_channel),
    .boundary_time    (boundary_time),
    .sample_count     (sample_count),
    .started          (started),
    .sample_stall     (sample_stall)
  );

  logic             load_request;
  logic [8:0]       load_address;
  logic             load_grant;
  logic [3:0][31:0] ring_load_data;
  logic [31:0]      load_data [4];

  history_ring u_history_ring (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ring_write   (ring_write),
    .ring_select  (ring_select),
    .ring_address (ring_address),
    .ring_data    (ring_data),
    .load_request (load_request),
    .load_address (load_address),
    .load_grant   (load_grant),
    .load_data    (ring_load_data)
  );

  // Work banks
  logic [3:0]  bank_read_enable;
  logic [7:0]  bank_read_address [4];
  logic [31:0] bank_read_data [4];
  logic [3:0]  bank_write_enable;
  logic [7:0]  bank_write_address [4];
  logic [31:0] bank_write_data [4];

  sram_256x32 u_bank_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0])
  );

  sram_256x32 u_bank_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1])
  );

  sram_256x32 u_bank_2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2])
  );

  sram_256x32 u_bank_3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3])
  );

  // Replica spectra
  logic [1:0]  replica_macro_enable;
  logic [1:0]  replica_macro_write;
  logic [8:0]  replica_macro_address [2];
  logic [31:0] replica_macro_write_data;
  logic [31:0] replica_macro_read_data [2];

  sram_512x32 u_replica_0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (replica_macro_enable[0]),
    .write      (replica_macro_write[0]),
    .address    (replica_macro_address[0]),
    .write_data (replica_macro_write_data),
    .read_data  (replica_macro_read_data[0])
  );

  sram_512x32 u_replica_1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (replica_macro_enable[1]),
    .write      (replica_macro_write[1]),
    .address    (replica_macro_address[1]),
    .write_data (replica_macro_write_data),
    .read_data  (replica_macro_read_data[1])
  );

  // Transform engine
  logic        engine_start;
  logic [1:0]  engine_buffer;
  logic        engine_done;
  logic [3:0]  engine_read_enable;
  logic [7:0]  engine_read_address [4];
  logic [3:0]  engine_write_enable;
  logic [7:0]  engine_write_address [4];
  logic [31:0] engine_write_data [4];

  transform_engine u_transform_engine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (engine_start),
    .buffer        (engine_buffer),
    .done          (engine_done),
    .read_enable   (engine_read_enable),
    .read_address  (engine_read_address),
    .read_data     (bank_read_data),
    .write_enable  (engine_write_enable),
    .write_address (engine_write_address),
    .write_data    (engine_write_data)
  );

  // Product lanes
  logic [LANES-1:0] lane_in_valid;
  logic [31:0]      lane_spectrum [LANES];
  logic [31:0]      lane_replica [LANES];
  logic [3:0]       lane_shift;
  logic [LANES-1:0] lane_out_valid;
  logic [31:0]      lane_product [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    product_lane u_product_lane (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (lane_in_valid[lane]),
      .spectrum  (lane_spectrum[lane]),
      .replica   (lane_replica[lane]),
      .shift     (lane_shift),
      .out_valid (lane_out_valid[lane]),
      .product   (lane_product[lane])
    );
  end

  // Magnitude unit
  logic        magnitude_in_valid;
  logic [31:0] magnitude_in_word;
  logic        magnitude_out_valid;
  logic [30:0] magnitude_out;

  magnitude_unit u_magnitude_unit (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (magnitude_in_valid),
    .in_word   (magnitude_in_word),
    .out_valid (magnitude_out_valid),
    .magnitude (magnitude_out)
  );

  // Block sequencer
  logic        block_start;
  logic [2:0]  block_channel;
  logic [29:0] block_time;
  logic [3:0]  block_codes;
  logic        pass_start;
  logic [1:0]  pass_code;
  logic        lag_valid;
  logic [6:0]  lag_offset;
  logic [30:0] lag_magnitude;
  logic        pass_end;
  logic        block_end;
  logic        lag_ready;

  for (genvar ring = 0; ring < 4; ring++) begin : gen_load_data
    assign load_data[ring] = ring_load_data[ring];
  end

  block_sequencer #(
    .LANES (LANES)
  ) u_block_sequencer (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .boundary                 (boundary),
    .boundary_channel         (boundary_channel),
    .boundary_time            (boundary_time),
    .hold                     (hold),
    .load_request             (load_request),
    .load_address             (load_address),
    .load_grant               (load_grant),
    .load_data                (load_data),
    .bank_read_enable         (bank_read_enable),
    .bank_read_address        (bank_read_address),
    .bank_read_data           (bank_read_data),
    .bank_write_enable        (bank_write_enable),
    .bank_write_address       (bank_write_address),
    .bank_write_data          (bank_write_data),
    .engine_start             (engine_start),
    .engine_buffer            (engine_buffer),
    .engine_done              (engine_done),
    .engine_read_enable       (engine_read_enable),
    .engine_read_address      (engine_read_address),
    .engine_write_enable      (engine_write_enable),
    .engine_write_address     (engine_write_address),
    .engine_write_data        (engine_write_data),
    .lane_in_valid            (lane_in_valid),
    .lane_spectrum            (lane_spectrum),
    .lane_replica             (lane_replica),
    .lane_shift               (lane_shift),
    .lane_out_valid           (lane_out_valid),
    .lane_product             (lane_product),
    .magnitude_in_valid       (magnitude_in_valid),
    .magnitude_in_word        (magnitude_in_word),
    .magnitude_out_valid      (magnitude_out_valid),
    .magnitude_out            (magnitude_out),
    .replica_macro_enable     (replica_macro_enable),
    .replica_macro_write      (replica_macro_write),
    .replica_macro_address    (replica_macro_address),
    .replica_macro_write_data (replica_macro_write_data),
    .replica_macro_read_data  (replica_macro_read_data),
    .replica_request          (replica_request),
    .replica_write            (replica_write),
    .replica_address          (replica_address),
    .replica_write_data       (replica_write_data),
    .replica_done             (replica_done),
    .replica_read_data        (replica_read_data),
    .block_start              (block_start),
    .block_channel            (block_channel),
    .block_time               (block_time),
    .block_codes              (block_codes),
    .pass_start               (pass_start),
    .pass_code                (pass_code),
    .lag_valid                (lag_valid),
    .lag_offset               (lag_offset),
    .lag_magnitude            (lag_magnitude),
    .pass_end                 (pass_end),
    .block_end                (block_end),
    .lag_ready                (lag_ready),
    .busy                     (busy),
    .running_codes            (running_codes),
    .running_channel          (running_channel),
    .block_cycles             (block_cycles),
    .block_done               (block_done),
    .code_enable              (code_enable),
    .product_shift            (product_shift)
  );

  // Ping scheduler
  logic        record_valid;
  logic [63:0] record;
  logic        record_block_end;
  logic [4:0]  egress_space;

  ping_scheduler u_ping_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .dp_data          (dp_data),
    .dp_valid         (dp_valid),
    .dp_ready         (dp_ready),
    .code_enable      (code_enable),
    .code_lead        (code_lead),
    .code_length      (code_length),
    .block_start      (block_start),
    .block_channel    (block_channel),
    .block_time       (block_time),
    .block_codes      (block_codes),
    .pass_start       (pass_start),
    .pass_code        (pass_code),
    .lag_valid        (lag_valid),
    .lag_offset       (lag_offset),
    .lag_magnitude    (lag_magnitude),
    .pass_end         (pass_end),
    .block_end        (block_end),
    .lag_ready        (lag_ready),
    .record_valid     (record_valid),
    .record           (record),
    .record_block_end (record_block_end),
    .space            (egress_space),
    .slot_valid       (slot_valid),
    .tx_discard       (tx_discard)
  );

  // Result stream
  result_egress u_result_egress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .record_valid     (record_valid),
    .record           (record),
    .record_block_end (record_block_end),
    .space            (egress_space),
    .res_tdata        (res_tdata),
    .res_tlast        (res_tlast),
    .res_tvalid       (res_tvalid),
    .res_tready       (res_tready),
    .peak_sent        (peak_sent)
  );

  // Scan outputs until the chains are stitched
  assign scan_out = 8'b0;

endmodule
