// Charge beats to the east port through a two-entry skid buffer
module qeq_egress_unit (
  input  logic        clk,
  input  logic        rst_n,

  // From the broadcast unit
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  output logic        beat_ready,

  // East port
  output logic        charge_valid,
  input  logic        charge_ready,
  output logic [63:0] charge_data,

  // End of the charge pass
  output logic        charge_done
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        port_free;
  logic        accept;
  logic [6:0]  beats_taken;

  // Ready comes from a flop, so charge_ready stays local to this unit
  assign beat_ready = ~skid_valid;
  assign accept = beat_valid & beat_ready;
  assign port_free = ~charge_valid | charge_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (port_free) begin
      charge_valid <= skid_valid | accept;
      skid_valid   <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free & skid_valid)
      charge_data <= skid_data;
    else if (port_free & accept)
      charge_data <= beat_data;
    if (~port_free & accept)
      skid_data <= beat_data;
  end

  // Count beats to close the step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_taken <= '0;
      charge_done <= 1'b0;
    end else begin
      if (charge_valid & charge_ready)
        beats_taken <= beats_taken + 1'b1;
      charge_done <= charge_valid & charge_ready & (beats_taken == 7'd127);
    end
  end

endmodule
