// North-cap end of the reduction: partition 0's stage, the last sum and the
// north link registers. Partition 0's beat, the byte sums from c01 and their
// carries are compressed to a sum and a carry vector, and the low half of
// each 64-bit sum is added in one cycle and the high halves in the next,
// because a 64-bit carry chain does not fit in one cycle.
module qeq_reduction_unit #(
  // The partial sum from c01: byte sums in bits 255:0 and byte carries in
  // bits 287:256 (qeq_channel_stage)
  localparam int PARTIAL_W = 256 + 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // Partition 0 and the stage in c01
  input  logic         pt_valid,
  input  logic [255:0] pt_data,
  input  logic                 lower_valid,
  input  logic [PARTIAL_W-1:0] lower_data,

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

  logic                 beats_valid;
  logic [255:0]         own_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTIAL_W-1:0] landed_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0]         byte_carry;
  logic [255:0]         second_sum;
  logic [255:0]         second_majority;
  logic [255:0]         second_carry;
  logic          low_valid;
  logic [127:0]  low_sum;
  logic [3:0]    low_carry;
  logic [127:0]  high_sum;
  logic [127:0]  high_carry;
  logic [255:0]  sum;
  logic          in_valid;
  logic          reset_n_previous;

  qeq_partial_stage #(
    .PARTIAL_W (PARTIAL_W)
  ) u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .pt_valid    (pt_valid),
    .pt_data     (pt_data),
    .lower_valid (lower_valid),
    .lower_data  (lower_data),
    .both_valid  (beats_valid),
    .own_data    (own_data),
    .landed_data (landed_data)
  );

  // The byte carries from c01 as a vector: each enters the lowest bit of the
  // byte above it in its 64-bit lane, and a lane's top carry leaves it
  always_comb begin
    byte_carry = '0;
    for (int k = 0; k < 32; k++)
      if (k % 8 != 7)
        byte_carry[8*k + 8] = landed_data[256 + k];
  end

  // The beat, the byte sums and the byte carries to a sum and a carry vector,
  // one full-adder level, with each carry shifted up within its own lane
  assign second_sum = own_data ^ landed_data[255:0] ^ byte_carry;
  assign second_majority = (own_data & landed_data[255:0]) | (own_data & byte_carry)
                         | (landed_data[255:0] & byte_carry);

  always_comb begin
    for (int n = 0; n < 4; n++)
      second_carry[64*n +: 64] = {second_majority[64*n +: 63], 1'b0};
  end

  // Low halves
  always_ff @(posedge clk) begin
    if (beats_valid) begin
      for (int n = 0; n < 4; n++) begin
        {low_carry[n], low_sum[32*n +: 32]} <= {1'b0, second_sum[64*n +: 32]} + {1'b0, second_carry[64*n +: 32]};
        high_sum[32*n +: 32] <= second_sum[64*n + 32 +: 32];
        high_carry[32*n +: 32] <= second_carry[64*n + 32 +: 32];
      end
    end
  end

  // High halves
  always_comb begin
    for (int n = 0; n < 4; n++)
      sum[64*n +: 64] = {high_sum[32*n +: 32] + high_carry[32*n +: 32] + 32'(low_carry[n]),
                         low_sum[32*n +: 32]};
  end

  // Output register at the pins
  // It takes every sum, the seal response's too, so the sequencer reads the
  // drop count from here instead of from the adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid        <= 1'b0;
      reduce_out_valid <= 1'b0;
      sum_valid        <= 1'b0;
    end else begin
      low_valid        <= beats_valid;
      reduce_out_valid <= low_valid & forward;
      sum_valid        <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (low_valid)
      reduce_out_data <= sum;
  end

  assign seal_sum = reduce_out_data[63:0];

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
