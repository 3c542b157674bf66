// Reduction-link latency probe around the top-level testbench
module qeq_latency_tb;

  import qeq_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  damselfly_qeq_tb bench ();

  int cycle = 0;
  command_t last_command [4];
  logic [3:0] partial_seen = '0;
  int last_partial_cycle = 0;
  command_t partial_command = CMD_NONE;
  command_t beat_command = CMD_NONE;
  bit total_pending = 1'b0;
  int total_cycle = 0;
  command_t total_command = CMD_NONE;

  function automatic string occurrence(command_t command);
    case (command)
      CMD_INIT: return "init";
      CMD_PRODUCT: return "product";
      CMD_UPDATE: return "update";
      CMD_SUM: return "finish";
      default: return "other";
    endcase
  endfunction

  function automatic bit goes_north(command_t command);
    return command inside {CMD_INIT, CMD_PRODUCT, CMD_UPDATE, CMD_SUM};
  endfunction

  // Commands as they reach each partition
  task automatic note_command(int partition, logic valid, logic [3:0] code);
    if (valid)
      last_command[partition] = command_t'(code);
  endtask

  // A partial at a pt_ port; seal responses stay in the north cap
  task automatic note_partial(int partition, logic valid);
    if (valid && goes_north(last_command[partition])) begin
      partial_seen[partition] = 1'b1;
      last_partial_cycle = cycle;
      partial_command = last_command[partition];
    end
  endtask

  // Every probe reads the values held before the rising edge, so a signal seen here
  // at cycle N was high in cycle N. Hierarchical names are read directly in this
  // block, not through continuous assignments, to keep that order.
  always @(posedge bench.clk) begin
    cycle++;
    if (!bench.rst_n) begin
      partial_seen = '0;
      total_pending = 1'b0;
      beat_command = CMD_NONE;
      foreach (last_command[p])
        last_command[p] = CMD_NONE;
    end else begin
      note_command(0, bench.dut.u_partition_0.sc_valid, bench.dut.u_partition_0.sc_command);
      note_command(1, bench.dut.u_partition_1.sc_valid, bench.dut.u_partition_1.sc_command);
      note_command(2, bench.dut.u_partition_2.sc_valid, bench.dut.u_partition_2.sc_command);
      note_command(3, bench.dut.u_partition_3.sc_valid, bench.dut.u_partition_3.sc_command);

      note_partial(0, bench.dut.u_partition_0.pt_valid);
      note_partial(1, bench.dut.u_partition_1.pt_valid);
      note_partial(2, bench.dut.u_partition_2.pt_valid);
      note_partial(3, bench.dut.u_partition_3.pt_valid);

      // Up leg
      if (bench.dut.reduce_out_valid) begin
        if (partial_seen != 4'hf)
          $display("PROBE ERROR cycle %0d reduce_out_valid with partials from partitions %b only", cycle,
                   partial_seen);
        else
          $display("LEG up %s %0d at %0d", occurrence(partial_command), cycle - last_partial_cycle, cycle);
        beat_command = partial_command;
        partial_seen = '0;
      end

      // Totals back
      if (bench.reduce_in_valid) begin
        total_pending = 1'b1;
        total_cycle = cycle;
        total_command = beat_command;
      end

      // Down leg, ending with the cycle of first use after partition 3's input register
      if (total_pending && cycle > total_cycle && bench.dut.u_partition_3.command_valid) begin
        $display("LEG down %s %0d at %0d command %0d", occurrence(total_command), cycle - total_cycle + 1,
                 cycle, bench.dut.u_partition_3.command_code);
        total_pending = 1'b0;
      end
    end
  end

  final
    $display("PROBE END cycle %0d", cycle);

endmodule
