// Registers in one channel between two partitions: buses passing through,
// the reset pipeline, and the partial-sum stage for the partition below.
// Every north-south bus crosses a partition on M7 in one cycle and is caught
// here. The stages in c12 and c01 add their own partition's beat to the
// partial sum landed from below, byte by byte, on the way to the next
// crossing: each byte's carry travels beside the sums and enters the byte
// above in the next stage, so no carry runs further than a byte in a cycle
// that also crosses a partition. Partition 3 drives its beat from a register
// at its pins, so c23 passes it straight on and c12 lands it after one
// crossing.
module qeq_channel_stage
  import qeq_pkg::*;
#(
  parameter int NORTH_PARTITIONS = 1,
  parameter bit LOWER = 1'b1,
  parameter int SOUTH_CONTROL_W = 1,
  parameter int NORTH_CONTROL_W = 1,
  // A partial sum on its way north: four 64-bit lanes held as 32 byte sums
  // in bits 255:0 and the carry out of each byte in bits 287:256
  localparam int PARTIAL_W = 256 + 32
) (
  input  logic clk,

  // Reset pipeline
  input  logic reset_n_in,
  output logic reset_n_out,

  // Records and commands, travelling south
  input  logic [3:NORTH_PARTITIONS] pr_valid_in,
  input  logic [PR_W-1:0]           pr_data_in,
  input  logic                      sc_valid_in,
  input  command_t                  sc_command_in,
  input  logic [63:0]               sc_data_in,
  output logic [3:NORTH_PARTITIONS] pr_valid_out,
  output logic [PR_W-1:0]           pr_data_out,
  output logic                      sc_valid_out,
  output command_t                  sc_command_out,
  output logic [63:0]               sc_data_out,

  // Direction bus, travelling north
  input  logic                                db_valid_in,
  input  logic                                db_kind_in,
  input  logic [7:0]                          db_address_in,
  input  logic [127:0]                        db_data_in,
  input  logic [NORTH_PARTITIONS-1:0][1:0]    db_own_in,
  output logic                                db_valid_out,
  output logic                                db_kind_out,
  output logic [7:0]                          db_address_out,
  output logic [127:0]                        db_data_out,
  output logic [NORTH_PARTITIONS-1:0][1:0]    db_own_out,

  // Row values south, their ready north
  input  logic [NORTH_PARTITIONS-1:0]         rv_valid_in,
  input  logic [NORTH_PARTITIONS-1:0][63:0]   rv_data_in,
  output logic [NORTH_PARTITIONS-1:0]         rv_valid_out,
  output logic [NORTH_PARTITIONS-1:0][63:0]   rv_data_out,
  input  logic [NORTH_PARTITIONS-1:0]         rv_ready_in,
  output logic [NORTH_PARTITIONS-1:0]         rv_ready_out,

  // Partial sums, travelling north
  input  logic                 pt_valid,
  input  logic [255:0]         pt_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 lower_valid,
  input  logic [PARTIAL_W-1:0] lower_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 beats_valid,
  output logic [PARTIAL_W-1:0] beats_data,

  // Control between the caps
  input  logic [SOUTH_CONTROL_W-1:0] south_control_in,
  output logic [SOUTH_CONTROL_W-1:0] south_control_out,
  input  logic [NORTH_CONTROL_W-1:0] north_control_in,
  output logic [NORTH_CONTROL_W-1:0] north_control_out
);

  // Reset pipeline
  always_ff @(posedge clk) begin
    reset_n_out <= reset_n_in;
  end

  // Qualifiers
  always_ff @(posedge clk) begin
    if (!reset_n_out) begin
      pr_valid_out <= '0;
      sc_valid_out <= 1'b0;
      db_valid_out <= 1'b0;
      rv_valid_out <= '0;
      rv_ready_out <= '0;
    end else begin
      pr_valid_out <= pr_valid_in;
      sc_valid_out <= sc_valid_in;
      db_valid_out <= db_valid_in;
      rv_valid_out <= rv_valid_in;
      rv_ready_out <= rv_ready_in;
    end
  end

  // Payloads
  always_ff @(posedge clk) begin
    if (|pr_valid_in)
      pr_data_out <= pr_data_in;
    if (sc_valid_in) begin
      sc_command_out <= sc_command_in;
      sc_data_out    <= sc_data_in;
    end
    if (db_valid_in) begin
      db_kind_out    <= db_kind_in;
      db_address_out <= db_address_in;
      db_data_out    <= db_data_in;
      db_own_out     <= db_own_in;
    end
    for (int p = 0; p < NORTH_PARTITIONS; p++) begin
      if (rv_valid_in[p])
        rv_data_out[p] <= rv_data_in[p];
    end
  end

  // Control buses carry levels and pulses, so they have no enable
  always_ff @(posedge clk) begin
    if (!reset_n_out) begin
      south_control_out <= '0;
      north_control_out <= '0;
    end else begin
      south_control_out <= south_control_in;
      north_control_out <= north_control_in;
    end
  end

  // Partial sums
  // Each byte adds the beat's byte, the landed sum's byte and the carry that
  // the landed sum holds out of the byte below in the same 64-bit lane. The
  // carry out of a lane's top byte leaves the lane, since every sum is
  // taken modulo 2^64 in its lane, and nothing reads it.
  if (LOWER) begin : g_stage
    logic                 both_valid;
    logic [255:0]         own_data;
    logic [PARTIAL_W-1:0] landed_data;

    qeq_partial_stage #(
      .PARTIAL_W (PARTIAL_W)
    ) u_stage (
      .clk         (clk),
      .rst_n       (reset_n_out),
      .pt_valid    (pt_valid),
      .pt_data     (pt_data),
      .lower_valid (lower_valid),
      .lower_data  (lower_data),
      .both_valid  (both_valid),
      .own_data    (own_data),
      .landed_data (landed_data)
    );

    always_comb begin
      for (int k = 0; k < 32; k++) begin
        {beats_data[256 + k], beats_data[8*k +: 8]} =
            {1'b0, own_data[8*k +: 8]} + {1'b0, landed_data[8*k +: 8]}
            + 9'((k % 8 == 0) ? 1'b0 : landed_data[256 + k - 1]);
      end
    end
    assign beats_valid = both_valid;
  end else begin : g_feed
    assign beats_valid = pt_valid;
    assign beats_data = {32'b0, pt_data};
  end

endmodule
