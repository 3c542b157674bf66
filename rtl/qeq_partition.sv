// A Damselfly-QEq partition holds the pair lists, matrix lanes and row state of 64 rows.
// Records become list entries in the kernel unit during build, the two lanes form
// q = H * p (or H * x0) from the lists and the direction copies, and the update unit
// runs the per-row passes. Every port except scan_en is registered at the edge.
module qeq_partition
  import qeq_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pr_valid,
  input  logic [43:0]  pr_data,

  input  logic         sc_valid,
  input  logic [3:0]   sc_command,
  input  logic [63:0]  sc_data,

  output logic         pt_valid,
  output logic [255:0] pt_data,

  input  logic         db_valid,
  input  logic [1:0]   db_own,
  input  logic         db_kind,
  input  logic [7:0]   db_address,
  input  logic [127:0] db_data,

  output logic         rv_valid,
  input  logic         rv_ready,
  output logic [5:0]   rv_row,
  output logic [63:0]  rv_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Only the two-lane partition is built, so any other LANES value stops elaboration here
  if (LANES != 2) begin : g_lanes_must_be_two
    qeq_partition_supports_only_two_lanes u_unsupported_lanes ();
  end

  // Scan chains are stitched after synthesis. scan_en reaches the SRAM wrappers and
  // clock gates unregistered, since a flop on it would itself shift in scan mode.
  assign scan_out = '0;

  // Reset, registered at the edge and once more per unit
  logic             reset_edge_n;
  logic             reset_control_n;
  logic             reset_kernel_n;
  logic             reset_update_n;
  logic [LANES-1:0] reset_lane_n;

  always_ff @(posedge clk) begin
    reset_edge_n <= rst_n;
    reset_control_n <= reset_edge_n;
    reset_kernel_n <= reset_edge_n;
    reset_update_n <= reset_edge_n;
    reset_lane_n <= {LANES{reset_edge_n}};
  end

  // Input registers
  logic         record_valid;
  logic [43:0]  record;
  logic         command_valid;
  logic [3:0]   command_code;
  logic [63:0]  command_value;
  logic         bus_valid;
  logic [1:0]   bus_own;
  logic         bus_kind;
  logic [7:0]   bus_address;
  logic [127:0] bus_data;
  logic         ready;

  always_ff @(posedge clk) begin
    if (!reset_edge_n) begin
      record_valid <= 1'b0;
      command_valid <= 1'b0;
      bus_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      record_valid <= pr_valid;
      command_valid <= sc_valid;
      bus_valid <= db_valid;
      ready <= rv_ready;
    end
    record <= pr_data;
    if (sc_valid) begin
      command_code <= sc_command;
      command_value <= sc_data;
    end
    bus_own <= db_own;
    bus_kind <= db_kind;
    bus_address <= db_address;
    bus_data <= db_data;
  end

  logic copy_write;
  logic table_write;
  logic home_write;

  assign copy_write = bus_valid && (bus_kind == DB_COPY_WORD);
  assign table_write = bus_valid && (bus_kind == DB_TABLE_WORD);
  assign home_write = copy_write && (bus_own != 2'b00);

  // Control
  logic [11:0]  lane0_count;
  logic [11:0]  lane1_count;
  logic         list_full;
  logic         append;
  logic         append_lane;
  logic         drop;
  logic         kernel_idle;
  logic         seal_lane0;
  logic         seal_lane1;
  logic         lane_start;
  logic [1:0]   lane_finished;
  logic         build_clear;
  logic         pass_start;
  command_t     pass_command;
  logic         pass_done;
  logic [255:0] pass_sums;

  qeq_partition_control u_control (
    .clk             (clk),
    .reset_n         (reset_control_n),
    .command_valid   (command_valid),
    .command_code    (command_code),
    .kernel_idle     (kernel_idle),
    .append          (append),
    .append_lane     (append_lane),
    .drop            (drop),
    .lane0_count     (lane0_count),
    .lane1_count     (lane1_count),
    .list_full       (list_full),
    .seal_lane0      (seal_lane0),
    .seal_lane1      (seal_lane1),
    .lane_start      (lane_start),
    .lane_finished   (lane_finished),
    .build_clear     (build_clear),
    .pass_start      (pass_start),
    .pass_command    (pass_command),
    .pass_done       (pass_done),
    .pass_sums       (pass_sums),
    .pt_valid        (pt_valid),
    .pt_data         (pt_data)
  );

  // Kernel unit
  logic [3:0]   list_write;
  logic [7:0]   list_write_address;
  logic [127:0] list_write_data;
  logic         atom_write;
  logic [5:0]   atom_row;
  logic [23:0]  atom_chi;
  logic [21:0]  atom_inv;

  qeq_kernel_unit u_kernel (
    .clk                (clk),
    .reset_n            (reset_kernel_n),
    .scan_en            (scan_en),
    .record_valid       (record_valid),
    .record             (record),
    .table_write        (table_write),
    .table_address      (bus_address),
    .table_data         (bus_data[63:0]),
    .lane0_count        (lane0_count),
    .lane1_count        (lane1_count),
    .list_full          (list_full),
    .append             (append),
    .append_lane        (append_lane),
    .drop               (drop),
    .idle               (kernel_idle),
    .seal_lane0         (seal_lane0),
    .seal_lane1         (seal_lane1),
    .list_write         (list_write),
    .list_write_address (list_write_address),
    .list_write_data    (list_write_data),
    .atom_write         (atom_write),
    .atom_row           (atom_row),
    .atom_chi           (atom_chi),
    .atom_inv           (atom_inv)
  );

  // Matrix lanes, lane l owning list macros 2l and 2l + 1
  wire [LANES-1:0][11:0] entry_count;
  wire [LANES-1:0]       spill_read;
  wire [LANES-1:0][7:0]  spill_address;
  wire [LANES-1:0][1:0]  spill_slot;
  wire [LANES-1:0][31:0] serve_entry;
  wire [LANES-1:0][63:0] direction;
  wire [LANES-1:0][63:0] bank_data;
  logic [4:0]   bank_read_row;
  logic         x0_read;
  logic [7:0]   x0_address;
  logic         x0_half;

  assign entry_count[0] = lane0_count;
  assign entry_count[1] = lane1_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int OTHER = LANES - 1 - lane;

    // The init pass reads x0 through lane 0's copy only
    wire lane_x0_read = (lane == 0) && x0_read;

    qeq_matrix_lane u_lane (
      .clk                (clk),
      .reset_n            (reset_lane_n[lane]),
      .scan_en            (scan_en),
      .start              (lane_start),
      .entry_count        (entry_count[lane]),
      .finished           (lane_finished[lane]),
      .list_write         (list_write[2*lane +: 2]),
      .list_write_address (list_write_address),
      .list_write_data    (list_write_data),
      .spill_read         (spill_read[lane]),
      .spill_address      (spill_address[lane]),
      .spill_slot         (spill_slot[lane]),
      .spill_entry        (serve_entry[OTHER]),
      .serve_read         (spill_read[OTHER]),
      .serve_address      (spill_address[OTHER]),
      .serve_slot         (spill_slot[OTHER]),
      .serve_entry        (serve_entry[lane]),
      .copy_write         (copy_write),
      .copy_address       (bus_address),
      .copy_data          (bus_data),
      .x0_read            (lane_x0_read),
      .x0_address         (x0_address),
      .x0_half            (x0_half),
      .direction          (direction[lane]),
      .bank_read_row      (bank_read_row),
      .bank_read_data     (bank_data[lane])
    );
  end

  // Update unit
  qeq_update_unit u_update (
    .clk           (clk),
    .reset_n       (reset_update_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .pass_command  (pass_command),
    .pass_value    (command_value),
    .pass_done     (pass_done),
    .sums          (pass_sums),
    .build_clear   (build_clear),
    .atom_write    (atom_write),
    .atom_row      (atom_row),
    .atom_chi      (atom_chi),
    .atom_inv      (atom_inv),
    .home_write    (home_write),
    .home_slot_in  ({bus_address[0], bus_own[1]}),
    .bank_read_row (bank_read_row),
    .bank0_data    (bank_data[0]),
    .bank1_data    (bank_data[1]),
    .x0_read       (x0_read),
    .x0_address    (x0_address),
    .x0_half       (x0_half),
    .x0_data       (direction[0]),
    .rv_ready      (ready),
    .rv_valid      (rv_valid),
    .rv_row        (rv_row),
    .rv_data       (rv_data)
  );

endmodule
