// North-cap end of the reduction: partition 0's add, the north link registers
module qeq_reduction_unit (
  input  logic         clk,
  input  logic         rst_n,

  // Partition 0 and the stage in c01
  input  logic         pt_valid,
  input  logic [255:0] pt_data,
  input  logic         lower_valid,
  input  logic [255:0] lower_data,

  // Sequencer side
  input  logic         forward,
  output logic         sum_valid,
  output logic [63:0]  seal_sum,
  output logic         total_valid,
  output logic [255:0] total_data,

  // North link
  output logic         reduce_out_valid,
  output logic [255:0] reduce_out_data,
  input  logic         reduce_in_valid,
  input  logic [255:0] reduce_in_data
);

  logic         in_valid;
  logic [255:0] sum_data;
  logic reset_n_previous;

  qeq_partial_adder u_adder (
    .clk         (clk),
    .rst_n       (rst_n),
    .pt_valid    (pt_valid),
    .pt_data     (pt_data),
    .lower_valid (lower_valid),
    .lower_data  (lower_data),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data)
  );

  assign seal_sum = sum_data[63:0];

  // Output register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      reduce_out_valid <= 1'b0;
    else
      reduce_out_valid <= sum_valid & forward;
  end

  always_ff @(posedge clk) begin
    if (sum_valid & forward)
      reduce_out_data <= sum_data;
  end

  // The input register takes the pins as they are, because the 600 ps budget
  // leaves no room for a gate in front of it. A beat captured in the last
  // cycle of reset is dropped behind the register instead.
  always_ff @(posedge clk) begin
    in_valid         <= reduce_in_valid;
    total_data       <= reduce_in_data;
    reset_n_previous <= rst_n;
  end

  assign total_valid = in_valid & rst_n & reset_n_previous;

endmodule
