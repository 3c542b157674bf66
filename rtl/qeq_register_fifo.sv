// First-in first-out queue in flip-flops
module qeq_register_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               not_empty,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    if (pointer == POINTER_W'(DEPTH - 1))
      return '0;
    return pointer + 1'b1;
  endfunction

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= advance(write_pointer);
      if (pop)
        read_pointer <= advance(read_pointer);
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_data;
  end

  assign not_empty = (count != '0);
  assign head = entry[read_pointer];

endmodule
