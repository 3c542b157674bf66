// Partial-sum stage for one partition, in the channel or cap above it. It
// captures its partition's response beat at the pins and lands the partial
// sum from the stage below, then offers both once both have come. The
// channel stage adds them in bytes on the way to the next crossing
// (qeq_channel_stage), and the north cap resolves the last sum.
module qeq_partial_stage #(
  // The partial sum from below: byte sums in bits 255:0 and byte carries in
  // bits 287:256 (qeq_channel_stage)
  parameter int PARTIAL_W = 256 + 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pt_valid,
  input  logic [255:0]           pt_data,
  input  logic                   lower_valid,
  input  logic [PARTIAL_W-1:0]   lower_data,
  output logic                   both_valid,
  output logic [255:0]           own_data,
  output logic [PARTIAL_W-1:0]   landed_data
);

  logic own_valid;
  logic own_pending;
  logic landed_valid;
  logic lower_pending;

  // Capture at the partition pins
  always_ff @(posedge clk) begin
    if (pt_valid)
      own_data <= pt_data;
  end

  // The sum below stays put until the next command, so it is landed every
  // cycle with no enable, which keeps every gate out of the crossing.
  always_ff @(posedge clk) begin
    landed_data <= lower_data;
  end

  // Wait for both
  assign both_valid = (own_valid | own_pending) & (landed_valid | lower_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid     <= 1'b0;
      own_pending   <= 1'b0;
      landed_valid  <= 1'b0;
      lower_pending <= 1'b0;
    end else begin
      own_valid     <= pt_valid;
      own_pending   <= (own_valid | own_pending) & ~both_valid;
      landed_valid  <= lower_valid;
      lower_pending <= (landed_valid | lower_pending) & ~both_valid;
    end
  end

endmodule
