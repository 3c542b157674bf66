// Scan shift testbench: pseudo-random streams through every chain with scan_en high
`timescale 1ns / 1ps

module qeq_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int RESET_CYCLES = 16;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DUT and the SRAM enables, written by scripts/scan_shift.py for each level
  `include "scan_shift_dut.svh"

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  int cycles = 1000;
  int seed = 1;
  string trace_name = "shift.trace";
  int trace;
  int cycle = 0;
  logic [31:0] lfsr [CHAINS];

  // One 32-bit Galois LFSR a chain, each from its own seed
  function automatic logic [31:0] step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // scan_in changes half a cycle after each rising edge, and each trace line
  // holds the new scan_in with scan_out and the SRAM enables of that moment
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = step(lfsr[chain]);
      scan_in[chain] = lfsr[chain][0];
    end
    if (rst_n) begin
      if (|sram_enable)
        $display("SRAM ENABLED cycle %0d mask %b", cycle, sram_enable);
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      cycle++;
      if (cycle == cycles) begin
        $fclose(trace);
        $display("SHIFT END cycle %0d", cycle);
        $finish;
      end
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%s", trace_name));
    trace = $fopen(trace_name, "w");
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1234_5677 * (seed + 1) + 32'h9e37_79b9 * (chain + 1);

    // Reset with scan_en already high, then shift
    repeat (RESET_CYCLES) @(negedge clk);
    #1 rst_n = 1'b1;
  end

endmodule
