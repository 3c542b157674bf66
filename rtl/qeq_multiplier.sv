// Two-stage signed multiplier that also adds a constant (a * b + addend)
module qeq_multiplier #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 32,
  parameter bit B_SIGNED = 1'b1,
  parameter int CHUNK_WIDTH = 8,
  parameter int RESULT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                           clk,
  input  logic signed [A_WIDTH-1:0]      a,
  input  logic        [B_WIDTH-1:0]      b,
  input  logic signed [RESULT_WIDTH-1:0] addend,
  output logic signed [RESULT_WIDTH-1:0] product
);

  localparam int CHUNKS = (B_WIDTH + CHUNK_WIDTH - 1) / CHUNK_WIDTH;
  localparam int PADDED_WIDTH = CHUNKS * CHUNK_WIDTH;
  localparam int PARTIAL_WIDTH = A_WIDTH + CHUNK_WIDTH + 1;

  logic        [PADDED_WIDTH-1:0]  b_padded;
  logic [CHUNKS-1:0][CHUNK_WIDTH:0]     slice;
  logic [CHUNKS-1:0][PARTIAL_WIDTH-1:0] partial;
  logic signed [RESULT_WIDTH-1:0]  addend_stage;
  logic signed [RESULT_WIDTH-1:0]  total;

  // Slices of b
  if (B_SIGNED) begin : g_signed_b
    assign b_padded = PADDED_WIDTH'($signed(b));
  end else begin : g_unsigned_b
    assign b_padded = PADDED_WIDTH'(b);
  end

  // Only the top slice of a signed b carries the sign
  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_slice
    if (B_SIGNED && chunk == CHUNKS - 1) begin : g_top
      assign slice[chunk] = {b_padded[PADDED_WIDTH-1], b_padded[chunk*CHUNK_WIDTH +: CHUNK_WIDTH]};
    end else begin : g_plain
      assign slice[chunk] = {1'b0, b_padded[chunk*CHUNK_WIDTH +: CHUNK_WIDTH]};
    end
  end

  // Partial products
  always_ff @(posedge clk) begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      partial[chunk] <= a * $signed(slice[chunk]);
    end
    addend_stage <= addend;
  end

  // Weighted sum
  always_comb begin
    total = addend_stage;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      total = total + (RESULT_WIDTH'($signed(partial[chunk])) <<< (chunk * CHUNK_WIDTH));
    end
  end

  always_ff @(posedge clk) begin
    product <= total;
  end

endmodule
