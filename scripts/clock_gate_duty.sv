// Share of clk cycles in which each candidate group of registers would load
// Bound into the testbench; each candidate is a group of registers that share one load condition,
// and the condition named here is every condition under which a register of the group loads.
// Prints one line per group at the end of the run: DUTY <group> <registers> <cycles high> <cycles>.
module clock_gate_duty;

  localparam int GROUPS = 9;

  string       name [GROUPS];
  int unsigned registers [GROUPS];
  logic [GROUPS-1:0] load;
  longint unsigned high [GROUPS];
  longint unsigned cycles;

  initial begin
    name[0] = "snapshot_slots";       registers[0] = 1776;
    name[1] = "scheduler_peaks";      registers[1] = 1440;
    name[2] = "egress_entries";       registers[2] = 1024;
    name[3] = "sequencer_queue";      registers[3] = 392;
    name[4] = "scheduler_depths";     registers[4] = 160;
    name[5] = "ingress_counts";       registers[5] = 241;
    name[6] = "configuration";        registers[6] = 139;
    name[7] = "magnitude_sums";       registers[7] = 81;
    name[8] = "transform_datapath";   registers[8] = 1141;
    cycles = 0;
    for (int g = 0; g < GROUPS; g++) high[g] = 0;
  end

  // Load conditions, read from the RTL by hierarchical reference
  assign load[0] = pulse_correlator_tb.dut.u_ping_scheduler.u_snapshot.accept;
  assign load[1] = pulse_correlator_tb.dut.u_ping_scheduler.running;
  assign load[2] = pulse_correlator_tb.dut.u_result_egress.record_valid;
  assign load[3] = pulse_correlator_tb.dut.u_block_sequencer.boundary;
  assign load[4] = pulse_correlator_tb.dut.u_ping_scheduler.depth_valid
                 & pulse_correlator_tb.dut.u_ping_scheduler.depth_ready_seen;
  assign load[5] = pulse_correlator_tb.dut.u_sample_ingress.head_write;
  assign load[6] = pulse_correlator_tb.dut.u_register_file.register_write;
  assign load[7] = pulse_correlator_tb.dut.u_magnitude_unit.in_valid
                 | pulse_correlator_tb.dut.u_magnitude_unit.tree_valid;
  assign load[8] = pulse_correlator_tb.dut.u_transform_engine.start
                 | pulse_correlator_tb.dut.u_transform_engine.running;

  always @(posedge pulse_correlator_tb.dut.clk) begin
    if (pulse_correlator_tb.dut.rst_n) begin
      cycles <= cycles + 1;
      for (int g = 0; g < GROUPS; g++) begin
        if (load[g]) high[g] <= high[g] + 1;
      end
    end
  end

  final begin
    for (int g = 0; g < GROUPS; g++) begin
      $display("DUTY %s %0d %0d %0d", name[g], registers[g], high[g], cycles);
    end
  end

endmodule

bind pulse_correlator_tb clock_gate_duty u_clock_gate_duty ();
