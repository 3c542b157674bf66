// Partial-sum stage for one partition, in the channel or cap above it. It
// captures its partition's response beat at the pins and lands the beats from
// the stage below, then passes all of them north together once both have come.
// No stage adds, so a cycle holds the crossing of one partition and no logic,
// and the north cap adds the four beats.
module qeq_partial_stage #(
  parameter int LOWER_BEATS = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           pt_valid,
  input  logic [255:0]                   pt_data,
  input  logic                           lower_valid,
  input  logic [256*LOWER_BEATS-1:0]     lower_data,
  output logic                           beats_valid,
  output logic [256*(LOWER_BEATS+1)-1:0] beats_data
);

  logic                       own_valid;
  logic                       own_pending;
  logic [255:0]               own_data;
  logic                       landed_valid;
  logic                       lower_pending;
  logic [256*LOWER_BEATS-1:0] landed_data;

  // Capture at the partition pins
  always_ff @(posedge clk) begin
    if (pt_valid)
      own_data <= pt_data;
  end

  // The beats below stay put until the next command, so they are landed every
  // cycle with no enable, which keeps every gate out of the crossing.
  always_ff @(posedge clk) begin
    landed_data <= lower_data;
  end

  // Wait for both
  assign beats_valid = (own_valid | own_pending) & (landed_valid | lower_pending);
  assign beats_data = {landed_data, own_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid     <= 1'b0;
      own_pending   <= 1'b0;
      landed_valid  <= 1'b0;
      lower_pending <= 1'b0;
    end else begin
      own_valid     <= pt_valid;
      own_pending   <= (own_valid | own_pending) & ~beats_valid;
      landed_valid  <= lower_valid;
      lower_pending <= (landed_valid | lower_pending) & ~beats_valid;
    end
  end

endmodule
