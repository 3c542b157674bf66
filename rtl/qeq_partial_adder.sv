// Holds one partition's response beat and adds it to the sum from the stage below
module qeq_partial_adder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pt_valid,
  input  logic [255:0] pt_data,
  input  logic         lower_valid,
  input  logic [255:0] lower_data,
  output logic         sum_valid,
  output logic [255:0] sum_data
);

  logic         own_valid;
  logic         own_pending;
  logic [255:0] own_data;
  logic         lower_pending;
  logic         fire;

  // Capture at the partition pins
  always_ff @(posedge clk) begin
    if (pt_valid)
      own_data <= pt_data;
  end

  // Wait for both beats
  assign fire = (own_valid | own_pending) & (lower_valid | lower_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid     <= 1'b0;
      own_pending   <= 1'b0;
      lower_pending <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      own_valid     <= pt_valid;
      own_pending   <= (own_valid | own_pending) & ~fire;
      lower_pending <= (lower_valid | lower_pending) & ~fire;
      sum_valid     <= fire;
    end
  end

  // Four 64-bit sums side by side
  always_ff @(posedge clk) begin
    if (fire) begin
      for (int n = 0; n < 4; n++)
        sum_data[64*n +: 64] <= own_data[64*n +: 64] + lower_data[64*n +: 64];
    end
  end

endmodule
