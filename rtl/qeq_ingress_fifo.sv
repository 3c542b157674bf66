// Ingress FIFO of 512 records in two single-port banks, even entries in bank 0.
// A write and a read of the same bank in one cycle let the write go first and
// hold the read for a cycle. Read data lands in a small register queue, so the
// dealer sees one record a cycle while the stream flows.
module qeq_ingress_fifo #(
  localparam int RECORD_W = 45
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // West port
  input  logic                pair_valid,
  output logic                pair_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]         pair_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Dealer side
  output logic                head_valid,
  output logic [RECORD_W-1:0] head_data,
  input  logic                head_take
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRIES = 512;

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  occupancy_next;
  logic        write_request;
  logic        read_request;
  logic [2:0]  queue_count;
  logic        read_stage1;
  logic        read_stage2;
  logic        bank_stage1;
  logic        bank_stage2;

  logic [1:0]          bank_enable;
  logic [1:0]          bank_write;
  logic [1:0][7:0]     bank_address;
  logic [RECORD_W-1:0] write_data;
  logic [1:0][63:0]    read_data;
  logic [RECORD_W-1:0] read_record;

  // Requests
  assign write_request = pair_valid & pair_ready;
  assign read_request = (read_pointer != write_pointer)
                      & (3'(queue_count) + 3'(read_stage1) + 3'(read_stage2) < 3'(QUEUE_DEPTH))
                      & ~(write_request & (write_pointer[0] == read_pointer[0]));

  assign occupancy_next = (write_pointer + 10'(write_request)) - (read_pointer + 10'(read_request));

  // Reserved bits 63:45 are neither stored nor read back

  // Pointers and the ready flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      pair_ready    <= 1'b0;
      read_stage1   <= 1'b0;
      read_stage2   <= 1'b0;
    end else begin
      if (write_request)
        write_pointer <= write_pointer + 1'b1;
      if (read_request)
        read_pointer <= read_pointer + 1'b1;
      pair_ready  <= occupancy_next < 10'(ENTRIES);
      read_stage1 <= read_request;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk) begin
    bank_stage1 <= read_pointer[0];
    bank_stage2 <= bank_stage1;
  end

  // Bank input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_enable[b] <= (write_request & (write_pointer[0] == b[0]))
                        | (read_request & (read_pointer[0] == b[0]));
        bank_write[b]  <= write_request & (write_pointer[0] == b[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_request & (write_pointer[0] == b[0]))
        bank_address[b] <= write_pointer[8:1];
      else if (read_request & (read_pointer[0] == b[0]))
        bank_address[b] <= read_pointer[8:1];
    end
    if (write_request)
      write_data <= pair_data[RECORD_W-1:0];
  end

  // Banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    qeq_sram_256x64 u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data ({19'd0, write_data}),
      .read_data  (read_data[b])
    );
  end

  // Output queue
  assign read_record = bank_stage2 ? read_data[1][RECORD_W-1:0] : read_data[0][RECORD_W-1:0];

  qeq_register_fifo #(
    .WIDTH (RECORD_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (read_stage2),
    .push_data (read_record),
    .pop       (head_take),
    .not_empty (head_valid),
    .head      (head_data),
    .count     (queue_count)
  );

endmodule
