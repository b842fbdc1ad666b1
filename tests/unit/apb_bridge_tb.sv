// APB bridge and register file testbench
module apb_bridge_tb;

  localparam realtime RESET_LENGTH = 160ns;
  localparam realtime SHORT_RESET_LENGTH = 70ns;

  // Clocks and resets as at the top
  logic clk;
  logic pclk;
  logic rst_n_port;
  logic presetn_port;
  logic core_rst_n;
  logic apb_rst_n;

  initial begin
    clk = 1'b0;
    forever #6.5104ns clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.7ns;
    forever #20ns pclk = ~pclk;
  end

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n_port),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn_port),
    .test_mode (1'b0),
    .rst_n_out (apb_rst_n)
  );

  // APB port
  logic [12:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  // Crossing
  logic        request;
  logic        write;
  logic [12:0] address;
  logic [31:0] write_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        error;
  logic        core_ready;
  logic        interrupt;

  // Core side
  logic        replica_request;
  logic        replica_write;
  logic [9:0]  replica_address;
  logic [31:0] replica_write_data;
  logic        replica_done;
  logic [31:0] replica_read_data;
  logic        busy;
  logic [3:0]  running_codes;
  logic [2:0]  running_channel;
  logic [15:0] block_cycles;
  logic        block_done;
  logic [3:0]  code_enable;
  logic [3:0]  product_shift;
  logic [3:0][15:0] code_lead;
  logic [3:0][15:0] code_length;
  logic [7:0]  slot_valid;
  logic        tx_discard;
  logic [29:0] sample_count;
  logic        started;
  logic        sample_stall;
  logic        peak_sent;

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
    .request     (request),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .acknowledge (acknowledge),
    .read_data   (read_data),
    .error       (error),
    .core_ready  (core_ready),
    .interrupt   (interrupt)
  );

  register_file u_register_file (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .request            (request),
    .write              (write),
    .address            (address),
    .write_data         (write_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .error              (error),
    .core_ready         (core_ready),
    .interrupt          (interrupt),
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

  int errors;
  int trials;
  int completed;
  int refused;
  int abandoned;
  int performed;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Replica port of the sequencer: grants after a delay, completes a started access even when the request falls
  typedef enum logic [1:0] {PORT_IDLE, PORT_WAIT, PORT_FINISH, PORT_DONE} port_state_t;

  port_state_t port_state;
  int          port_delay;
  int          finish_delay;
  logic        slow_port;
  logic [31:0] replica_memory [1024];

  // Every access that took effect, with its time
  typedef struct {
    realtime     at;
    logic        replica;
    logic [12:0] address;
    logic [31:0] data;
  } effect_t;

  effect_t effects [$];

  always @(posedge clk) begin
    replica_done <= 1'b0;
    case (port_state)
      PORT_IDLE: begin
        if (replica_request) begin
          port_delay = slow_port ? $urandom_range(100, 140) : $urandom_range(0, 3);
          port_state = PORT_WAIT;
        end
      end
      PORT_WAIT: begin
        if (!replica_request) begin
          port_state = PORT_IDLE;
        end else if (port_delay > 0) begin
          port_delay--;
        end else begin
          if (replica_write) begin
            replica_memory[replica_address] = replica_write_data;
            effects.push_back('{$realtime, 1'b1, {1'b1, replica_address, 2'b00}, replica_write_data});
          end
          replica_read_data <= replica_memory[replica_address];
          finish_delay = $urandom_range(0, 3);
          port_state = PORT_FINISH;
        end
      end
      PORT_FINISH: begin
        if (finish_delay > 0) begin
          finish_delay--;
        end else begin
          replica_done <= 1'b1;
          port_state = PORT_DONE;
        end
      end
      default: begin
        port_state = PORT_IDLE;
      end
    endcase
  end

  // Register writes as the register file performs them
  always @(posedge clk) begin
    if (u_register_file.register_write) begin
      effects.push_back('{$realtime, 1'b0, address, write_data});
    end
  end

  // Protocol checks at the APB port, skipped at an edge where presetn falls because the master drops psel at once
  always @(posedge pclk) begin
    if (presetn_port && pready && !(psel && penable)) begin
      fail("pready outside an access phase");
    end
    if (pready && pslverr && prdata != '0) begin
      fail("prdata not zero with pslverr");
    end
  end

  realtime setup_at;
  int      shortest_access;
  int      longest_access;

  // APB master, which abandons its transfer when presetn is asserted
  task automatic apb_transfer(input logic [12:0] where, input logic is_write, input logic [31:0] data,
                              output logic [31:0] result, output logic refusal, output logic cut);
    result = '0;
    refusal = 1'b0;
    cut = 1'b0;
    while (!presetn_port) begin
      @(posedge pclk);
    end
    #1ns;
    setup_at = $realtime;
    psel = 1'b1;
    penable = 1'b0;
    paddr = where;
    pwrite = is_write;
    pwdata = data;
    @(posedge pclk);
    #1ns;
    penable = 1'b1;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      if (wait_cycles == 2000) begin
        fail($sformatf("transfer at %03x never answered", where));
        break;
      end
      @(posedge pclk or negedge presetn_port);
      if (!presetn_port) begin
        cut = 1'b1;
        break;
      end
      if (pready) begin
        result = prdata;
        refusal = pslverr;
        if (!pslverr) begin
          shortest_access = (wait_cycles + 1 < shortest_access) ? wait_cycles + 1 : shortest_access;
          longest_access = (wait_cycles + 1 > longest_access) ? wait_cycles + 1 : longest_access;
        end
        break;
      end
    end
    if (!cut) begin
      #1ns;
    end
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [12:0] where, input logic [31:0] data, input logic refusal_expected);
    logic [31:0] result;
    logic        refusal;
    logic        cut;
    apb_transfer(where, 1'b1, data, result, refusal, cut);
    if (cut || refusal != refusal_expected || result != '0) begin
      fail($sformatf("write %03x: prdata %08x pslverr %0b, expected pslverr %0b", where, result, refusal,
                     refusal_expected));
    end
  endtask

  task automatic apb_read(input logic [12:0] where, input logic [31:0] wanted, input logic refusal_expected);
    logic [31:0] result;
    logic        refusal;
    logic        cut;
    apb_transfer(where, 1'b0, '0, result, refusal, cut);
    if (cut || refusal != refusal_expected || result != wanted) begin
      fail($sformatf("read %03x: %08x pslverr %0b, expected %08x pslverr %0b",
                     where, result, refusal, wanted, refusal_expected));
    end
  endtask

  // Read a replica word of a running or enabled code, which is performed whatever it holds
  task automatic replica_read(input logic [12:0] where);
    logic [31:0] result;
    logic        refusal;
    logic        cut;
    apb_transfer(where, 1'b0, '0, result, refusal, cut);
    if (cut || refusal) begin
      fail($sformatf("replica read %03x: %08x pslverr %0b cut %0b, expected a completed read", where, result,
                     refusal, cut));
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #1ns;
  endtask

  logic [12:0] holes [6];

  // Register map, reset values, refusals and the same-cycle rules
  task automatic check_register_map();
    holes = '{13'h020, 13'h03C, 13'h060, 13'h0FC, 13'h800, 13'hFFC};
    $display("apb_bridge_tb: register map");
    sample_count = 30'h2345_6789;
    started = 1'b1;
    busy = 1'b1;
    running_codes = 4'b0101;
    running_channel = 3'd6;
    slot_valid = 8'hA5;
    apb_read(13'h000, 32'd0, 1'b0);
    apb_read(13'h004, 32'd15, 1'b0);
    apb_read(13'h008, 32'h2345_6789, 1'b0);
    apb_read(13'h00C, {15'd0, 8'hA5, 3'd6, 4'b0101, 1'b1, 1'b1}, 1'b0);
    apb_read(13'h010, 32'd0, 1'b0);
    apb_read(13'h014, 32'd0, 1'b0);
    apb_read(13'h018, 32'd0, 1'b0);
    apb_read(13'h01C, 32'd0, 1'b0);
    for (int code = 0; code < 4; code++) begin
      apb_read(13'(13'h040 + 8 * code), 32'd0, 1'b0);
      apb_read(13'(13'h044 + 8 * code), 32'd0, 1'b0);
    end

    // Read and write, with unused bits dropped
    apb_write(13'h000, 32'hFFFF_FFF6, 1'b0);
    apb_read(13'h000, 32'h6, 1'b0);
    if (code_enable != 4'h6) begin
      fail("code_enable output");
    end
    apb_write(13'h004, 32'h0000_0013, 1'b0);
    apb_read(13'h004, 32'h3, 1'b0);
    if (product_shift != 4'h3) begin
      fail("product_shift output");
    end
    apb_write(13'h014, 32'hFFFF_FFFF, 1'b0);
    apb_read(13'h014, 32'h1F, 1'b0);
    apb_write(13'h014, 32'h0, 1'b0);
    for (int code = 0; code < 4; code++) begin
      apb_write(13'(13'h040 + 8 * code), 32'hABCD_0000 + 32'(code * 17 + 1), 1'b0);
      apb_write(13'(13'h044 + 8 * code), 32'h1234_0000 + 32'(code * 17 + 2), 1'b0);
    end
    for (int code = 0; code < 4; code++) begin
      apb_read(13'(13'h040 + 8 * code), 32'(code * 17 + 1), 1'b0);
      apb_read(13'(13'h044 + 8 * code), 32'(code * 17 + 2), 1'b0);
      if (code_lead[code] != 16'(code * 17 + 1) || code_length[code] != 16'(code * 17 + 2)) begin
        fail("code window outputs");
      end
    end

    // Read-only registers ignore writes without error
    apb_write(13'h008, 32'h0, 1'b0);
    apb_read(13'h008, 32'h2345_6789, 1'b0);
    apb_write(13'h00C, 32'h0, 1'b0);
    apb_write(13'h018, 32'hFFFF, 1'b0);
    apb_read(13'h018, 32'd0, 1'b0);
    apb_read(13'h010, 32'h0, 1'b0);

    // Holes, each of which sets ACCESS_ERROR until it is cleared
    foreach (holes[index]) begin
      apb_read(holes[index], 32'd0, 1'b1);
      apb_read(13'h010, 32'h10, 1'b0);
      apb_write(13'h010, 32'h10, 1'b0);
      apb_read(13'h010, 32'h0, 1'b0);
      apb_write(holes[index], 32'hFFFF_FFFF, 1'b1);
      apb_read(13'h010, 32'h10, 1'b0);
      apb_write(13'h010, 32'h10, 1'b0);
      apb_read(13'h010, 32'h0, 1'b0);
    end
    apb_read(13'h000, 32'h6, 1'b0);

    // Replica words, refused for enabled codes and codes of the running block
    busy = 1'b1;
    running_codes = 4'b1000;
    apb_write(13'h1000 + 13'(4 * 0), 32'h1111_0000, 1'b0);
    apb_read(13'h010, 32'h0, 1'b0);
    apb_write(13'h1000 + 13'(4 * 257), 32'h2222_0001, 1'b1);
    apb_read(13'h010, 32'h10, 1'b0);
    apb_write(13'h010, 32'h10, 1'b0);
    apb_write(13'h1000 + 13'(4 * 513), 32'h3333_0002, 1'b1);
    apb_read(13'h010, 32'h10, 1'b0);
    apb_write(13'h010, 32'h10, 1'b0);
    apb_write(13'h1000 + 13'(4 * 1023), 32'h4444_0003, 1'b1);
    apb_read(13'h010, 32'h10, 1'b0);
    apb_write(13'h010, 32'h10, 1'b0);
    apb_read(13'h1000 + 13'(4 * 0), 32'h1111_0000, 1'b0);
    replica_read(13'h1000 + 13'(4 * 1023));
    apb_read(13'h010, 32'h0, 1'b0);
    busy = 1'b0;
    apb_write(13'h1000 + 13'(4 * 1023), 32'h4444_0004, 1'b0);
    apb_read(13'h1000 + 13'(4 * 1023), 32'h4444_0004, 1'b0);
    apb_write(13'h000, 32'h0, 1'b0);
    apb_write(13'h1000 + 13'(4 * 257), 32'h2222_0005, 1'b0);
    apb_read(13'h1000 + 13'(4 * 257), 32'h2222_0005, 1'b0);
    if (replica_memory[257] != 32'h2222_0005 || replica_memory[513] === 32'h3333_0002) begin
      fail("replica words");
    end
    apb_read(13'h010, 32'h0, 1'b0);

    // Access error into irq, which rises within one pclk cycle of pready
    apb_write(13'h014, 32'h10, 1'b0);
    clk_cycles(12);
    if (irq) begin
      fail("irq high before the refused access");
    end
    apb_read(13'h020, 32'd0, 1'b1);
    @(posedge pclk);
    #1ns;
    if (!irq) begin
      fail("irq low one pclk cycle after a refused access");
    end

    // Keep ACCESS_ERROR through presetn alone
    presetn_port = 1'b0;
    #RESET_LENGTH;
    if (irq) begin
      fail("irq high while presetn is low");
    end
    presetn_port = 1'b1;
    #200ns;
    if (!irq) begin
      fail("irq low after presetn with ACCESS_ERROR kept");
    end
    apb_read(13'h010, 32'h10, 1'b0);
    apb_read(13'h014, 32'h10, 1'b0);
    apb_write(13'h010, 32'h10, 1'b0);
    apb_read(13'h010, 32'h0, 1'b0);
    clk_cycles(12);
    if (irq) begin
      fail("irq high after ACCESS_ERROR is cleared");
    end
    apb_write(13'h014, 32'h0, 1'b0);

    // Clear ACCESS_ERROR by rst_n alone
    apb_write(13'h0FC, 32'h0, 1'b1);
    apb_read(13'h010, 32'h10, 1'b0);
    rst_n_port = 1'b0;
    #RESET_LENGTH;
    rst_n_port = 1'b1;
    #300ns;
    apb_read(13'h010, 32'h0, 1'b0);
    apb_read(13'h004, 32'd15, 1'b0);

    // Interrupt status and its enable
    apb_write(13'h014, 32'h0, 1'b0);
    @(posedge clk);
    #1ns;
    tx_discard = 1'b1;
    clk_cycles(1);
    tx_discard = 1'b0;
    apb_read(13'h010, 32'h4, 1'b0);
    if (irq) begin
      fail("irq high while disabled");
    end
    apb_write(13'h014, 32'h4, 1'b0);
    clk_cycles(12);
    if (!irq) begin
      fail("irq low while enabled");
    end
    apb_write(13'h010, 32'h4, 1'b0);
    apb_read(13'h010, 32'h0, 1'b0);
    clk_cycles(12);
    if (irq) begin
      fail("irq high after its clear");
    end

    // Window peak from the egress pulse
    peak_sent = 1'b1;
    clk_cycles(1);
    peak_sent = 1'b0;
    apb_read(13'h010, 32'h8, 1'b0);
    apb_write(13'h010, 32'h8, 1'b0);
    apb_read(13'h010, 32'h0, 1'b0);

    // A clear meets a new event, which wins
    sample_stall = 1'b1;
    apb_write(13'h010, 32'h2, 1'b0);
    sample_stall = 1'b0;
    apb_read(13'h010, 32'h2, 1'b0);
    apb_write(13'h010, 32'h2, 1'b0);
    apb_read(13'h010, 32'h0, 1'b0);

    // Block cycles and their maximum
    block_cycles = 16'd1000;
    block_done = 1'b1;
    clk_cycles(1);
    block_done = 1'b0;
    block_cycles = 16'd900;
    block_done = 1'b1;
    clk_cycles(1);
    block_done = 1'b0;
    apb_read(13'h018, 32'd900, 1'b0);
    apb_read(13'h01C, 32'd1000, 1'b0);
    apb_read(13'h010, 32'h1, 1'b0);
    apb_write(13'h01C, 32'h0, 1'b0);
    apb_read(13'h01C, 32'd0, 1'b0);

    // A clear meets an ending block, which wins
    block_cycles = 16'd777;
    block_done = 1'b1;
    apb_write(13'h01C, 32'h0, 1'b0);
    block_done = 1'b0;
    apb_read(13'h01C, 32'd777, 1'b0);
    apb_write(13'h010, 32'h1F, 1'b0);
    apb_read(13'h010, 32'h0, 1'b0);
    apb_write(13'h014, 32'h0, 1'b0);
    busy = 1'b0;
    running_codes = 4'd0;
    effects.delete();
  endtask

  // One access with resets pulsed at an offset from its start
  // A core reset below the minimum length ends before the pclk side lowers its request, which tests the clk side's wait
  typedef enum int {CUT_APB, CUT_CORE, CUT_BOTH, CUT_STAGGERED, CUT_CORE_SHORT} cut_t;

  realtime core_cut_at;

  task automatic pulse_resets(input cut_t kind, input realtime offset, input realtime stagger);
    if (offset > 0) begin
      #offset;
    end
    case (kind)
      CUT_APB: begin
        presetn_port = 1'b0;
        #RESET_LENGTH;
        presetn_port = 1'b1;
      end
      CUT_CORE: begin
        rst_n_port = 1'b0;
        core_cut_at = $realtime;
        #RESET_LENGTH;
        rst_n_port = 1'b1;
      end
      CUT_CORE_SHORT: begin
        rst_n_port = 1'b0;
        core_cut_at = $realtime;
        #SHORT_RESET_LENGTH;
        rst_n_port = 1'b1;
      end
      CUT_BOTH: begin
        presetn_port = 1'b0;
        rst_n_port = 1'b0;
        core_cut_at = $realtime;
        #RESET_LENGTH;
        presetn_port = 1'b1;
        rst_n_port = 1'b1;
      end
      default: begin
        fork
          begin
            if (stagger < 0) begin
              #(-stagger);
            end
            presetn_port = 1'b0;
            #RESET_LENGTH;
            presetn_port = 1'b1;
          end
          begin
            if (stagger > 0) begin
              #stagger;
            end
            rst_n_port = 1'b0;
            core_cut_at = $realtime;
            #RESET_LENGTH;
            rst_n_port = 1'b1;
          end
        join
      end
    endcase
  endtask

  task automatic run_trial(input cut_t kind, input realtime offset, input int access, input logic [31:0] serial);
    logic [12:0] where;
    logic        is_write;
    logic [31:0] result;
    logic        refusal;
    logic        cut;
    int          count;
    logic        late;
    logic        before_cut;
    realtime     started_at;

    case (access)
      0: where = 13'h040 + 13'(8 * (serial % 4));
      1: where = 13'h1000 + 13'(4 * (serial % 1024));
      2: where = 13'h1000 + 13'(4 * (serial % 1024));
      default: where = 13'h044 + 13'(8 * (serial % 4));
    endcase
    is_write = access != 3;
    slow_port = access == 2;
    if (!is_write) begin
      sample_count = 30'(serial);
      where = 13'h008;
    end

    trials++;
    core_cut_at = 0;
    effects.delete();
    fork
      begin
        if (offset < 0) begin
          #(-offset);
        end
        apb_transfer(where, is_write, serial, result, refusal, cut);
        started_at = setup_at;
      end
      pulse_resets(kind, offset, realtime'($urandom_range(0, 120)) * 1ns - 60ns);
    join

    // Let both sides settle before the next access
    #900ns;
    if (slow_port) begin
      #2us;
    end

    // Every effect must be this access, once at most, and never after a core reset that cut it
    count = 0;
    late = 1'b0;
    before_cut = 1'b0;
    foreach (effects[index]) begin
      if (effects[index].address != where || effects[index].data != serial || !is_write) begin
        fail($sformatf("unasked effect at %03x data %08x in trial %0d", effects[index].address,
                       effects[index].data, trials));
      end
      if (core_cut_at != 0 && effects[index].at > core_cut_at && core_cut_at > started_at) begin
        late = 1'b1;
      end
      if (core_cut_at != 0 && effects[index].at < core_cut_at) begin
        before_cut = 1'b1;
      end
      count++;
    end
    if (count > 1) begin
      fail($sformatf("access %03x took effect %0d times in trial %0d", where, count, trials));
    end
    if (late) begin
      fail($sformatf("access %03x took effect after the core reset in trial %0d", where, trials));
    end
    if (cut) begin
      abandoned++;
    end else if (refusal) begin
      refused++;
      if (count == 1 && !before_cut) begin
        fail($sformatf("access %03x refused but left an effect in trial %0d", where, trials));
      end
      if (result != '0) begin
        fail("prdata not zero on a refused read");
      end
    end else begin
      completed++;
      if (is_write && count != 1) begin
        fail($sformatf("access %03x completed but took effect %0d times in trial %0d", where, count, trials));
      end
      if (!is_write && result != {2'b00, 30'(serial)}) begin
        fail($sformatf("read %08x, expected %08x in trial %0d", result, serial, trials));
      end
    end
    performed += count;

    // Expect no ACCESS_ERROR, since no access of the sweep is a hole or a refused replica write
    apb_read(13'h010, 32'h0, 1'b0);
  endtask

  initial begin
    errors = 0;
    trials = 0;
    completed = 0;
    refused = 0;
    abandoned = 0;
    performed = 0;
    port_state = PORT_IDLE;
    slow_port = 1'b0;
    replica_done = 1'b0;
    replica_read_data = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    busy = 1'b0;
    running_codes = '0;
    running_channel = '0;
    block_cycles = '0;
    block_done = 1'b0;
    slot_valid = '0;
    tx_discard = 1'b0;
    sample_count = '0;
    started = 1'b0;
    sample_stall = 1'b0;
    peak_sent = 1'b0;
    // Assert both resets by an edge, so that they also clear a random start state
    rst_n_port = 1'b1;
    presetn_port = 1'b1;
    #1ns;
    rst_n_port = 1'b0;
    presetn_port = 1'b0;
    $display("apb_bridge_tb: start");
    #RESET_LENGTH;
    rst_n_port = 1'b1;
    presetn_port = 1'b1;
    #200ns;

    shortest_access = 1000;
    longest_access = 0;
    check_register_map();
    $display("apb_bridge_tb: register accesses took %0d to %0d pclk cycles in the access phase",
             shortest_access, longest_access);
    if (shortest_access < 3) begin
      fail("access phase shorter than three cycles");
    end

    // Sweep each reset over every cycle of the handshake, for register and replica accesses
    for (int kind = 0; kind < 5; kind++) begin
      for (int access = 0; access < 4; access++) begin
        realtime last;
        realtime step;
        last = (access == 2) ? 2400ns : 600ns;
        step = (access == 2) ? 13.7ns : 4.3ns;
        for (realtime offset = -250ns; offset < last; offset += step) begin
          run_trial(cut_t'(kind), offset, access, 32'h5A00_0000 + 32'(trials));
        end
        $display("apb_bridge_tb: reset kind %0d, access kind %0d: %0d trials, %0d completed, %0d refused, %0d abandoned, %0d effects",
                 kind, access, trials, completed, refused, abandoned, performed);
      end
    end

    $display("apb_bridge_tb: %0d trials, %0d completed, %0d refused, %0d abandoned, %0d effects",
             trials, completed, refused, abandoned, performed);
    if (completed == 0 || refused == 0 || abandoned == 0) begin
      fail("sweep did not reach every outcome");
    end
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
