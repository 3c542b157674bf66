// Leading-zero count as a binary tree, for a power-of-two width
module qeq_leading_zero_count #(
  parameter int WIDTH = 64,
  localparam int COUNT_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   value,
  output logic [COUNT_W-1:0] count
);

  // An all-zero value gives WIDTH-1, so callers that can see zero append a
  // sentinel one below the field they count.
  logic [WIDTH-1:0]   found [COUNT_W+1];
  logic [COUNT_W-1:0] zeros [COUNT_W+1][WIDTH];

  always_comb begin
    for (int level = 0; level <= COUNT_W; level++) begin
      found[level] = '0;
      for (int group = 0; group < WIDTH; group++) begin
        zeros[level][group] = '0;
      end
    end

    found[0] = value;

    // Merge neighbouring groups
    for (int level = 1; level <= COUNT_W; level++) begin
      for (int group = 0; group < (WIDTH >> level); group++) begin
        found[level][group] = found[level-1][2*group+1] | found[level-1][2*group];
        if (found[level-1][2*group+1]) begin
          zeros[level][group] = zeros[level-1][2*group+1];
        end else begin
          zeros[level][group] = zeros[level-1][2*group];
          zeros[level][group][level-1] = 1'b1;
        end
      end
    end

    count = zeros[COUNT_W][0];
  end

endmodule
