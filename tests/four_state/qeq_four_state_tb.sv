// Four-state reset testbench: control outputs stay known after reset
`timescale 1ns / 1ps

module qeq_four_state_tb;

  localparam int RESET_CYCLES = 16;
  localparam int LEAVE_RESET = 12;
  localparam int GRANT_START = 34;
  localparam int LINK_DEPTH = 8;
  localparam int REDUCE_WAIT = 16;
  localparam int DRAIN_CYCLES = 100;
  localparam int SIGNALS = 14;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pair_valid;
  logic         pair_ready;
  logic [63:0]  pair_data;
  logic         charge_valid;
  logic         charge_ready;
  logic [63:0]  charge_data;
  logic         link_in_valid;
  logic [127:0] link_in_data;
  logic         link_in_credit;
  logic         link_out_valid;
  logic [127:0] link_out_data;
  logic         link_out_credit;
  logic         reduce_out_valid;
  logic [255:0] reduce_out_data;
  logic         reduce_in_valid;
  logic [255:0] reduce_in_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // A netlist with one port per bit is reached through a bus wrapper
`ifdef NETLIST
  damselfly_qeq_ports dut (
`else
  damselfly_qeq dut (
`endif
    .clk              (clk),
    .rst_n            (rst_n),
    .pair_valid       (pair_valid),
    .pair_ready       (pair_ready),
    .pair_data        (pair_data),
    .charge_valid     (charge_valid),
    .charge_ready     (charge_ready),
    .charge_data      (charge_data),
    .link_in_valid    (link_in_valid),
    .link_in_data     (link_in_data),
    .link_in_credit   (link_in_credit),
    .link_out_valid   (link_out_valid),
    .link_out_data    (link_out_data),
    .link_out_credit  (link_out_credit),
    .reduce_out_valid (reduce_out_valid),
    .reduce_out_data  (reduce_out_data),
    .reduce_in_valid  (reduce_in_valid),
    .reduce_in_data   (reduce_in_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Watched controls. A synthesized top keeps the partitions as instances but not the
  // sequencer, so there its command valid is read where it enters partition 0.
  logic [SIGNALS-1:0] watched;
  string names [SIGNALS];
  string windows [2];

`ifdef NETLIST
  `define DESIGN dut.core
  wire command_valid = `DESIGN.u_partition_0.sc_valid;
`else
  `define DESIGN dut
  wire command_valid = `DESIGN.u_sequencer.sc_valid;
`endif

  assign watched = {command_valid,
                    `DESIGN.u_partition_3.rv_valid, `DESIGN.u_partition_2.rv_valid,
                    `DESIGN.u_partition_1.rv_valid, `DESIGN.u_partition_0.rv_valid,
                    `DESIGN.u_partition_3.pt_valid, `DESIGN.u_partition_2.pt_valid,
                    `DESIGN.u_partition_1.pt_valid, `DESIGN.u_partition_0.pt_valid,
                    reduce_out_valid, link_in_credit, link_out_valid, charge_valid, pair_ready};

  initial begin
    names[0] = "pair_ready";
    names[1] = "charge_valid";
    names[2] = "link_out_valid";
    names[3] = "link_in_credit";
    names[4] = "reduce_out_valid";
    for (int p = 0; p < 4; p++) begin
      names[5 + p] = $sformatf("u_partition_%0d.pt_valid", p);
      names[9 + p] = $sformatf("u_partition_%0d.rv_valid", p);
    end
    names[13] = "sequencer sc_valid";
    windows[0] = "idle";
    windows[1] = "traffic";
  end

  // Run settings
  int idle_cycles = 300;
  int traffic_cycles = 6000;
  string x_input = "";

  // Configuration packet: two kernel table words, the iteration limit, then enable
  localparam int CONFIG_FLITS = 5;
  logic [127:0] config_flits [CONFIG_FLITS];
  localparam int RECORDS = 9;
  logic [63:0] records [RECORDS];

  function automatic logic [127:0] config_word(bit register, logic [7:0] index, logic [63:0] value);
    return {55'd0, register, index, value};
  endfunction

  function automatic logic [63:0] record(int row, int column, int class_code, int r2);
    return {19'd0, 24'(r2), 4'(class_code), 9'(column), 8'(row)};
  endfunction

  // Segment 0 of class 0 is a flat 0.25, element 0 has hardness 2, chi 1 and inverse 0.5.
  // Rows 0 to 3 get atom records and pair up as 0-1 and 2-3 at 2 square angstroms.
  initial begin
    config_flits[0] = {4'd2, 8'd4, 116'd0};
    config_flits[1] = config_word(1'b0, 8'd0, {32'h0400_0000, 32'h0});
    config_flits[2] = config_word(1'b0, 8'd224, {18'h0_8000, 24'h08_0000, 22'h20_0000});
    config_flits[3] = config_word(1'b1, 8'd2, 64'd2);
    config_flits[4] = config_word(1'b1, 8'd0, 64'd1);
    for (int row = 0; row < 4; row++) begin
      records[row] = record(row, row, 0, 0);
      records[4 + row] = record(row, row ^ 1, 0, 2 << 17);
    end
    records[8] = record(0, 0, 15, 8);
  end

  // Clock
  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  // Bench state
  int cycle = 0;
  int rise_count = 0;
  int phase = 0;
  int checked [2];
  int unknown_count [SIGNALS][2];
  int first_unknown [SIGNALS][2];
  int credits = 0;
  int credits_granted = 0;
  int config_index = 0;
  int record_index = 0;
  int payload_left = 0;
  bit status_packet = 1'b0;
  bit credit_owed = 1'b0;
  int grant_left = 0;
  bit reduce_pending = 1'b0;
  int reduce_due = 0;
  logic [255:0] reduce_beat;
  int charges = 0;
  int beats_up = 0;
  int finish_cycle = -1;

  task automatic check_controls();
    checked[phase]++;
    for (int s = 0; s < SIGNALS; s++) begin
      if ($isunknown(watched[s])) begin
        if (unknown_count[s][phase] == 0)
          first_unknown[s][phase] = rise_count;
        unknown_count[s][phase]++;
      end
    end
  endtask

  // Tile router: grants its buffer once and returns a credit for every flit it takes
  task automatic router_step();
    link_out_credit = 1'b0;
    if (rise_count == GRANT_START)
      grant_left = LINK_DEPTH;
    if (link_out_valid === 1'b1) begin
      if (payload_left == 0) begin
        payload_left = int'(link_out_data[123:116]);
        status_packet = link_out_data[127:124] == 4'd3;
      end else begin
        payload_left--;
        if (status_packet && finish_cycle < 0)
          finish_cycle = rise_count;
      end
      credit_owed = 1'b1;
    end
    if (grant_left > 0) begin
      link_out_credit = 1'b1;
      grant_left--;
    end else if (credit_owed) begin
      link_out_credit = 1'b1;
      credit_owed = 1'b0;
    end

    // Configuration flits on the block's credits
    if (link_in_credit === 1'b1) begin
      credits++;
      credits_granted++;
    end
    link_in_valid = 1'b0;
    if (phase == 1 && config_index < CONFIG_FLITS && credits > 0) begin
      link_in_valid = 1'b1;
      link_in_data = config_flits[config_index];
      config_index++;
      credits--;
    end
  endtask

  // Neighbor-list source, after the configuration has gone
  task automatic source_step();
    if (pair_valid === 1'b1 && pair_ready === 1'b1)
      record_index++;
    pair_valid = 1'b0;
    if (phase == 1 && config_index == CONFIG_FLITS && record_index < RECORDS) begin
      pair_valid = 1'b1;
      pair_data = records[record_index];
    end
  endtask

  // Reduction tree of a one-tile chip
  task automatic reduce_step();
    reduce_in_valid = 1'b0;
    if (reduce_out_valid === 1'b1) begin
      beats_up++;
      reduce_pending = 1'b1;
      reduce_due = cycle + REDUCE_WAIT;
      reduce_beat = reduce_out_data;
    end
    if (reduce_pending && cycle >= reduce_due) begin
      reduce_in_valid = 1'b1;
      reduce_in_data = reduce_beat;
      reduce_pending = 1'b0;
    end
  endtask

  // One control input left unknown shows that the check catches an X
  task automatic inject_unknown();
    if (x_input == "pair_valid")
      pair_valid = 1'bx;
    else if (x_input == "charge_ready")
      charge_ready = 1'bx;
    else if (x_input == "link_in_valid")
      link_in_valid = 1'bx;
    else if (x_input == "link_out_credit")
      link_out_credit = 1'bx;
    else if (x_input == "reduce_in_valid")
      reduce_in_valid = 1'bx;
  endtask

  // Outputs are judged and inputs driven half a cycle after each rising edge
  always @(negedge clk) begin
    cycle++;
    if (rst_n)
      rise_count++;

    if (rise_count == LEAVE_RESET + idle_cycles)
      phase = 1;
    if (rise_count >= LEAVE_RESET)
      check_controls();

    if (rise_count > 0) begin
      router_step();
      source_step();
      reduce_step();
      if (charge_valid === 1'b1)
        charges++;
    end
    inject_unknown();

    if (finish_cycle >= 0 && rise_count == finish_cycle + DRAIN_CYCLES)
      finish_run();
    if (rise_count == LEAVE_RESET + idle_cycles + traffic_cycles - 1)
      finish_run();
  end

  task automatic finish_run();
    $display("NOTE configuration flits sent %0d of %0d, records taken %0d of %0d", config_index, CONFIG_FLITS,
             record_index, RECORDS);
    $display("NOTE link_in_credit pulses %0d, reduce_out beats %0d, charge beats %0d", credits_granted,
             beats_up, charges);
    if (finish_cycle >= 0)
      $display("NOTE status packet at cycle %0d after rst_n rose", finish_cycle);
    else
      $display("NOTE no status packet within %0d cycles of traffic", traffic_cycles);
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SIGNALS; s++)
        $display("XCHECK %s %s checked %0d unknown %0d first %0d", windows[p], names[s], checked[p],
                 unknown_count[s][p], first_unknown[s][p]);
    end
    $display("FOUR-STATE END cycle %0d", rise_count);
    $finish;
  endtask

  // Reset from power-up, every flip-flop and memory unknown
  initial begin
    if ($value$plusargs("idle_cycles=%d", idle_cycles))
      $display("NOTE idle window of %0d cycles", idle_cycles);
    if ($value$plusargs("traffic_cycles=%d", traffic_cycles))
      $display("NOTE traffic window of at most %0d cycles", traffic_cycles);
    if ($value$plusargs("x_input=%s", x_input))
      $display("NOTE input %s held unknown throughout", x_input);

    pair_valid = 1'b0;
    pair_data = '0;
    charge_ready = 1'b1;
    link_in_valid = 1'b0;
    link_in_data = '0;
    link_out_credit = 1'b0;
    reduce_in_valid = 1'b0;
    reduce_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    inject_unknown();

    repeat (RESET_CYCLES) @(negedge clk);
    #0.333 rst_n = 1'b1;
  end

endmodule
