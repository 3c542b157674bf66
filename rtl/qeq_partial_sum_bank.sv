// Partial sums of one lane's 32 rows, both systems, accumulated in place. The row
// of the next term is known a cycle ahead, so its value is selected into a register
// then, and the add only has that register and the term in front of it. The new sum
// is registered and written into its row a cycle later, so the add does not drive
// all 32 rows. A row still being added or written is forwarded into the selection.
module qeq_partial_sum_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        next_valid,
  input  logic [4:0]  next_row,
  input  logic [31:0] term_s,
  input  logic [31:0] term_t,
  output logic [63:0] row_data
);

  logic [31:0] row_select;
  logic [4:0]  current_row;
  logic        accumulate;
  logic        clearing;
  logic [63:0] sums [32];
  logic [63:0] selected;
  logic [32:0] total_s;
  logic [32:0] total_t;
  logic [63:0] next_sum;
  logic        writing;
  logic [4:0]  written_row;
  logic [31:0] written_select;
  logic [63:0] written_sum;

  // Row and operation, one cycle ahead of the add
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accumulate <= 1'b0;
      clearing <= 1'b0;
    end else begin
      accumulate <= next_valid;
      clearing <= clear;
    end
    row_select <= 32'd1 << next_row;
    current_row <= next_row;
  end

  // Selected row, with the sums being added and written forwarded
  always_ff @(posedge clk) begin
    if (clearing) begin
      selected <= '0;
    end else if (accumulate && (next_row == current_row)) begin
      selected <= next_sum;
    end else if (writing && (next_row == written_row)) begin
      selected <= written_sum;
    end else begin
      selected <= sums[next_row];
    end
  end

  assign row_data = selected;

  // Saturating add
  assign total_s = {selected[31], selected[31:0]} + {term_s[31], term_s};
  assign total_t = {selected[63], selected[63:32]} + {term_t[31], term_t};

  always_comb begin
    next_sum[31:0] = total_s[31:0];
    if (total_s[32] != total_s[31]) begin
      next_sum[31:0] = {total_s[32], {31{~total_s[32]}}};
    end
    next_sum[63:32] = total_t[31:0];
    if (total_t[32] != total_t[31]) begin
      next_sum[63:32] = {total_t[32], {31{~total_t[32]}}};
    end
  end

  // Write stage
  // A clear in the cycle of the write wins, as it came later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writing <= 1'b0;
    end else begin
      writing <= accumulate & ~clearing;
    end
    written_row <= current_row;
    written_select <= row_select;
    written_sum <= next_sum;
  end

  // Rows, each behind its own clock gate
  for (genvar row = 0; row < 32; row++) begin : g_row
    logic        row_clk;
    logic [63:0] sum;

    qeq_clock_gate u_gate (
      .clk       (clk),
      .enable    (clearing | (writing & written_select[row])),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      sum <= clearing ? 64'd0 : written_sum;
    end

    assign sums[row] = sum;
  end

endmodule
