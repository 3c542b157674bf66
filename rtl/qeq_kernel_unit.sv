// The kernel unit turns each record into a 32-bit list entry. The record's table word
// is read, the coefficient is interpolated in r2 (or taken from the element's
// hardness for an atom record), and the entry is placed into its lane's open list
// word, which is written to the pair list when its last slot fills. Atom records
// also load the element's chi and inverse hardness into the row state.
module qeq_kernel_unit
  import qeq_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         record_valid,
  input  logic [43:0]  record,

  input  logic         table_write,
  input  logic [7:0]   table_address,
  input  logic [63:0]  table_data,

  input  logic [11:0]  lane0_count,
  input  logic [11:0]  lane1_count,
  input  logic         list_full,
  output logic         append,
  output logic         append_lane,
  output logic         drop,
  output logic         idle,

  input  logic         seal_lane0,
  input  logic         seal_lane1,

  output logic [3:0]   list_write,
  output logic [7:0]   list_write_address,
  output logic [127:0] list_write_data,

  output logic         atom_write,
  output logic [5:0]   atom_row,
  output logic [23:0]  atom_chi,
  output logic [21:0]  atom_inv
);

  // Record fields {atom, r2, class, column, local row}
  logic        record_atom;
  logic [23:0] record_r2;
  logic [3:0]  record_class;

  assign record_atom = record[43];
  assign record_r2 = record[42:19];
  assign record_class = record[18:15];

  // Table lookup
  logic        table_enable;
  logic        table_op_write;
  logic [7:0]  table_op_address;
  logic [63:0] table_op_data;
  logic [63:0] table_read_data;
  logic [2:0]  valid;
  logic [2:0]  atom;
  logic [2:0][18:0] fraction;
  logic [2:0][8:0]  column;
  logic [2:0][5:0]  row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_enable <= 1'b0;
      table_op_write <= 1'b0;
      valid <= '0;
    end else begin
      table_enable <= table_write || record_valid;
      table_op_write <= table_write;
      valid <= {valid[1:0], record_valid && !table_write};
    end
    if (table_write) begin
      table_op_address <= table_address;
    end else if (record_atom) begin
      table_op_address <= TABLE_ELEMENT_BASE + {4'd0, record_class};
    end else begin
      table_op_address <= {record_class[2:0], record_r2[23:19]};
    end
    table_op_data <= table_data;
    atom <= {atom[1:0], record_atom};
    fraction[0] <= record_r2[18:0];
    column[0] <= record[14:6];
    row[0] <= record[5:0];
    for (int stage = 1; stage < 3; stage++) begin
      fraction[stage] <= fraction[stage-1];
      column[stage] <= column[stage-1];
      row[stage] <= row[stage-1];
    end
  end

  qeq_sram_256x64 u_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (table_enable),
    .write      (table_op_write),
    .address    (table_op_address),
    .write_data (table_op_data),
    .read_data  (table_read_data)
  );

  // Table word register, used only in the cycle after a lookup
  logic [63:0] table_word;

  always_ff @(posedge clk) begin
    table_word <= table_read_data;
  end

  // Atom records go straight to the row state
  assign atom_write = valid[2] && atom[2];
  assign atom_row = row[2];
  assign atom_chi = table_word[45:22];
  assign atom_inv = table_word[21:0];

  // Interpolation, with base * 2^19 and the rounding constant 2^32 as the addend
  logic signed [52:0] interpolated;
  logic [32:0]        base_rounded;
  logic [1:0]         interpolate_valid;
  logic [1:0]         interpolate_atom;
  logic [1:0][17:0]   hardness;
  logic [1:0][8:0]    interpolate_column;
  logic [1:0][5:0]    interpolate_row;

  assign base_rounded = {1'b0, table_word[63:32]} + 33'd8192;

  qeq_multiplier #(
    .A_WIDTH      (32),
    .B_WIDTH      (19),
    .B_SIGNED     (1'b0),
    .RESULT_WIDTH (53)
  ) u_interpolate (
    .clk     (clk),
    .a       (table_word[31:0]),
    .b       (fraction[2]),
    .addend  ({1'b0, base_rounded, 19'd0}),
    .product (interpolated)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      interpolate_valid <= '0;
    end else begin
      interpolate_valid <= {interpolate_valid[0], valid[2]};
    end
    interpolate_atom <= {interpolate_atom[0], atom[2]};
    hardness[0] <= table_word[63:46];
    hardness[1] <= hardness[0];
    interpolate_column[0] <= column[2];
    interpolate_column[1] <= interpolate_column[0];
    interpolate_row[0] <= row[2];
    interpolate_row[1] <= interpolate_row[0];
  end

  // Coefficient clamped to 0 .. 2^18-1
  logic [17:0] coefficient;
  logic [31:0] new_entry;
  logic        lane;

  always_comb begin
    if (interpolate_atom[1]) begin
      coefficient = hardness[1];
    end else if (interpolated[52]) begin
      coefficient = '0;
    end else if (interpolated[51]) begin
      coefficient = '1;
    end else begin
      coefficient = interpolated[50:33];
    end
  end

  assign lane = interpolate_row[1][0];
  assign new_entry = {coefficient, interpolate_column[1], interpolate_row[1][5:1]};

  // Entry e of a lane goes to its own first macro, then its own second macro, and
  // from e = 2048 on to the other lane's second macro, filled from the top down
  logic [11:0]  entry_index;
  logic         lane_full;
  logic         spill;
  logic [1:0]   slot;
  logic [1:0]   entry_macro;
  logic [7:0]   entry_address;
  logic         word_complete;

  assign entry_index = lane ? lane1_count : lane0_count;
  assign lane_full = list_full || (entry_index == 12'd3072);
  assign append = interpolate_valid[1] && !lane_full;
  assign append_lane = lane;
  assign drop = interpolate_valid[1] && lane_full;
  assign spill = entry_index[11];
  assign slot = spill ? ~entry_index[1:0] : entry_index[1:0];
  assign entry_macro = spill ? {~lane, 1'b1} : {lane, entry_index[10]};
  assign entry_address = spill ? ~entry_index[9:2] : entry_index[9:2];
  assign word_complete = entry_index[1:0] == 2'd3;

  // Open list words, one per lane, written slot by slot
  logic [1:0][3:0][31:0] open_word;

  for (genvar open_lane = 0; open_lane < 2; open_lane++) begin : g_open_lane
    for (genvar open_slot = 0; open_slot < 4; open_slot++) begin : g_open_slot
      logic        slot_clk;
      logic [31:0] slot_entry;

      qeq_clock_gate u_gate (
        .clk       (clk),
        .enable    (append && (lane == open_lane[0]) && (slot == open_slot[1:0])),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_entry <= new_entry;
      end

      assign open_word[open_lane][open_slot] = slot_entry;
    end
  end

  // Where each lane's open word will go, and which of its slots hold entries
  logic [1:0] open_macro [2];
  logic [7:0] open_address [2];
  logic [3:0] open_slots [2];
  logic       open_present [2];
  logic       shared_word;

  always_comb begin
    for (int seal_lane = 0; seal_lane < 2; seal_lane++) begin
      logic [11:0] count;
      count = (seal_lane == 0) ? lane0_count : lane1_count;
      open_present[seal_lane] = count[1:0] != 2'd0;
      if (count[11]) begin
        open_macro[seal_lane] = {~seal_lane[0], 1'b1};
        open_address[seal_lane] = ~count[9:2];
        open_slots[seal_lane] = 4'b1111 << (3'd4 - {1'b0, count[1:0]});
      end else begin
        open_macro[seal_lane] = {seal_lane[0], count[10]};
        open_address[seal_lane] = count[9:2];
        open_slots[seal_lane] = ~(4'b1111 << count[1:0]);
      end
    end
  end

  assign shared_word = open_present[0] && open_present[1] && (open_macro[0] == open_macro[1]) && (open_address[0] == open_address[1]);

  // List writes of completed words and, at seal, of open words
  always_comb begin
    list_write = '0;
    list_write_address = entry_address;
    list_write_data = open_word[lane];

    // Constant slot indices only: Yosys writes a variable part-select on the left
    // side as a shift that simulates wrongly, which breaks the mutant runs
    for (int word_slot = 0; word_slot < 4; word_slot++) begin
      if (slot == word_slot[1:0]) begin
        list_write_data[32*word_slot +: 32] = new_entry;
      end
    end

    if (seal_lane0 && open_present[0]) begin
      list_write[open_macro[0]] = 1'b1;
      list_write_address = open_address[0];
      for (int word_slot = 0; word_slot < 4; word_slot++) begin
        if (shared_word && !open_slots[0][word_slot]) begin
          list_write_data[32*word_slot +: 32] = open_word[1][word_slot];
        end else begin
          list_write_data[32*word_slot +: 32] = open_word[0][word_slot];
        end
      end
    end else if (seal_lane1 && open_present[1] && !shared_word) begin
      list_write[open_macro[1]] = 1'b1;
      list_write_address = open_address[1];
      list_write_data = open_word[1];
    end else if (append && word_complete) begin
      list_write[entry_macro] = 1'b1;
    end
  end

  assign idle = !record_valid && (valid == '0) && (interpolate_valid == '0);

endmodule
