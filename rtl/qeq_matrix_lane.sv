// A matrix lane streams its list entries through the direction copy and the
// multipliers into its partial-sum bank. Entries are read in order, one a cycle, with
// one list word read every fourth cycle. Entries past 2,048 live in the other lane's
// second macro, so they are fetched through that lane two cycles earlier, and that
// lane serves the word from its own list output register.
module qeq_matrix_lane
  import qeq_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [11:0]  entry_count,
  output logic         finished,

  input  logic [1:0]   list_write,
  input  logic [7:0]   list_write_address,
  input  logic [127:0] list_write_data,

  output logic         spill_read,
  output logic [7:0]   spill_address,
  output logic [1:0]   spill_slot,
  input  logic [31:0]  spill_entry,

  input  logic         serve_read,
  input  logic [7:0]   serve_address,
  input  logic [1:0]   serve_slot,
  output logic [31:0]  serve_entry,

  input  logic         copy_write,
  input  logic [7:0]   copy_address,
  input  logic [127:0] copy_data,

  input  logic         x0_read,
  input  logic [7:0]   x0_address,
  input  logic         x0_half,
  output logic [63:0]  direction,

  input  logic [4:0]   bank_read_row,
  output logic [63:0]  bank_read_data
);

  // Read sequencing
  logic        running;
  logic [11:0] read_index;
  logic [12:0] ahead_index;
  logic        reading;
  logic        own_read;
  logic        spill_next;
  logic        pipeline_busy;

  assign ahead_index = {1'b0, read_index} + 13'd2;
  assign reading = running && (read_index < entry_count);
  assign own_read = reading && (read_index[1:0] == 2'd0) && !read_index[11];
  assign spill_next = running && (ahead_index < {1'b0, entry_count}) && (ahead_index[1:0] == 2'd0) && ahead_index[11];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      finished <= 1'b0;
      spill_read <= 1'b0;
    end else begin
      finished <= running && !reading && !pipeline_busy;
      if (start) begin
        running <= 1'b1;
      end else if (running && !reading && !pipeline_busy) begin
        running <= 1'b0;
      end
      spill_read <= spill_next;
    end
    if (start) begin
      read_index <= '0;
    end else if (reading) begin
      read_index <= read_index + 12'd1;
    end
    spill_address <= ~ahead_index[9:2];
  end

  // List macros
  logic         first_enable;
  logic         first_write;
  logic [7:0]   first_address;
  logic [127:0] first_data;
  logic [127:0] first_read_data;
  logic         second_enable;
  logic         second_write;
  logic [7:0]   second_address;
  logic [127:0] second_data;
  logic [127:0] second_read_data;
  logic         first_reading;
  logic         second_reading;
  logic         first_data_clk;
  logic         second_data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_enable <= 1'b0;
      first_write <= 1'b0;
      second_enable <= 1'b0;
      second_write <= 1'b0;
      first_reading <= 1'b0;
      second_reading <= 1'b0;
    end else begin
      first_enable <= list_write[0] || (own_read && !read_index[10]);
      first_write <= list_write[0];
      second_enable <= list_write[1] || serve_read || (own_read && read_index[10]);
      second_write <= list_write[1];
      first_reading <= first_enable && !first_write;
      second_reading <= second_enable && !second_write;
    end
    first_address <= list_write[0] ? list_write_address : read_index[9:2];
    if (list_write[1]) begin
      second_address <= list_write_address;
    end else if (serve_read) begin
      second_address <= serve_address;
    end else begin
      second_address <= read_index[9:2];
    end
  end

  // Write data registers sit on their own gates, so the two macros keep separate copies
  qeq_clock_gate u_first_data_gate (
    .clk       (clk),
    .enable    (list_write[0]),
    .scan_en   (scan_en),
    .gated_clk (first_data_clk)
  );

  qeq_clock_gate u_second_data_gate (
    .clk       (clk),
    .enable    (list_write[1]),
    .scan_en   (scan_en),
    .gated_clk (second_data_clk)
  );

  always_ff @(posedge first_data_clk) begin
    first_data <= list_write_data;
  end

  always_ff @(posedge second_data_clk) begin
    second_data <= list_write_data;
  end

  qeq_sram_256x128 u_list_first (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (first_enable),
    .write      (first_write),
    .address    (first_address),
    .write_data (first_data),
    .read_data  (first_read_data)
  );

  qeq_sram_256x128 u_list_second (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (second_enable),
    .write      (second_write),
    .address    (second_address),
    .write_data (second_data),
    .read_data  (second_read_data)
  );

  // List output register, loaded only after a read
  logic [127:0] list_word;
  logic         list_word_clk;

  qeq_clock_gate u_list_word_gate (
    .clk       (clk),
    .enable    (first_reading | second_reading),
    .scan_en   (scan_en),
    .gated_clk (list_word_clk)
  );

  always_ff @(posedge list_word_clk) begin
    list_word <= first_reading ? first_read_data : second_read_data;
  end

  // The other lane's spill words pass through this register too. They arrive only
  // after this lane has used its last own entry, because both lanes start together
  // and the two counts add up to at most 4,096.
  assign serve_entry = list_word[32*serve_slot +: 32];

  // Entry select, three cycles after the read stage
  logic [2:0]  stage_valid;
  logic [2:0]  stage_spill;
  logic [2:0][1:0] stage_slot;
  logic [31:0] spill_word;
  logic        entry_valid;
  logic [31:0] entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      entry_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], reading};
      entry_valid <= stage_valid[2];
    end
    stage_spill <= {stage_spill[1:0], read_index[11]};
    stage_slot[0] <= read_index[11] ? ~read_index[1:0] : read_index[1:0];
    stage_slot[1] <= stage_slot[0];
    stage_slot[2] <= stage_slot[1];
    spill_word <= spill_entry;
    entry <= stage_spill[2] ? spill_word : list_word[32*stage_slot[2] +: 32];
  end

  assign spill_slot = stage_slot[1];

  // Direction copy
  logic         copy_enable;
  logic         copy_op_write;
  logic [7:0]   copy_op_address;
  logic [127:0] copy_op_data;
  logic [127:0] copy_read_data;
  logic         copy_data_clk;
  logic         address_valid;
  logic         macro_valid;
  logic [17:0]  address_coef;
  logic [17:0]  macro_coef;
  logic [4:0]   address_row;
  logic [4:0]   macro_row;
  logic         address_half;
  logic         macro_half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_enable <= 1'b0;
      copy_op_write <= 1'b0;
      address_valid <= 1'b0;
      macro_valid <= 1'b0;
    end else begin
      copy_enable <= copy_write || entry_valid || x0_read;
      copy_op_write <= copy_write;
      address_valid <= entry_valid && !copy_write;
      macro_valid <= address_valid;
    end
    if (copy_write) begin
      copy_op_address <= copy_address;
    end else if (entry_valid) begin
      copy_op_address <= entry[13:6];
    end else begin
      copy_op_address <= x0_address;
    end
    address_half <= entry_valid ? entry[5] : x0_half;
    address_coef <= entry[31:14];
    address_row <= entry[4:0];
    macro_half <= address_half;
    macro_coef <= address_coef;
    macro_row <= address_row;
  end

  qeq_clock_gate u_copy_data_gate (
    .clk       (clk),
    .enable    (copy_write),
    .scan_en   (scan_en),
    .gated_clk (copy_data_clk)
  );

  always_ff @(posedge copy_data_clk) begin
    copy_op_data <= copy_data;
  end

  qeq_sram_256x128 u_copy (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (copy_enable),
    .write      (copy_op_write),
    .address    (copy_op_address),
    .write_data (copy_op_data),
    .read_data  (copy_read_data)
  );

  // Direction register {t, s} of the entry's column
  logic        direction_valid;
  logic [17:0] direction_coef;
  logic [4:0]  direction_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      direction_valid <= 1'b0;
    end else begin
      direction_valid <= macro_valid;
    end
    direction <= macro_half ? copy_read_data[127:64] : copy_read_data[63:0];
    direction_coef <= macro_coef;
    direction_row <= macro_row;
  end

  // Products coef * p, both systems, rounded at bit 14
  logic signed [49:0] product_s;
  logic signed [49:0] product_t;
  logic               multiply_valid;
  logic               product_valid;
  logic               term_valid;
  logic [4:0]         multiply_row;
  logic [4:0]         product_row;

  qeq_multiplier #(
    .A_WIDTH      (32),
    .B_WIDTH      (18),
    .B_SIGNED     (1'b0),
    .RESULT_WIDTH (50)
  ) u_multiply_s (
    .clk     (clk),
    .a       (direction[31:0]),
    .b       (direction_coef),
    .addend  (50'sd8192),
    .product (product_s)
  );

  qeq_multiplier #(
    .A_WIDTH      (32),
    .B_WIDTH      (18),
    .B_SIGNED     (1'b0),
    .RESULT_WIDTH (50)
  ) u_multiply_t (
    .clk     (clk),
    .a       (direction[63:32]),
    .b       (direction_coef),
    .addend  (50'sd8192),
    .product (product_t)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      multiply_valid <= 1'b0;
      product_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      multiply_valid <= direction_valid;
      product_valid <= multiply_valid;
      term_valid <= product_valid;
    end
    multiply_row <= direction_row;
    product_row <= multiply_row;
  end

  // Terms saturated to 32 bits and registered, so that the bank's add starts
  // from flip-flops
  logic [31:0] term_s;
  logic [31:0] term_t;

  always_ff @(posedge clk) begin
    term_s <= product_s[45:14];
    if (product_s[49:45] != {5{product_s[45]}}) begin
      term_s <= {product_s[49], {31{~product_s[49]}}};
    end
    term_t <= product_t[45:14];
    if (product_t[49:45] != {5{product_t[45]}}) begin
      term_t <= {product_t[49], {31{~product_t[49]}}};
    end
  end

  // Partial-sum bank, read by the update unit while the lane is idle
  qeq_partial_sum_bank u_bank (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .clear      (start),
    .next_valid (product_valid),
    .next_row   (running ? product_row : bank_read_row),
    .term_s     (term_s),
    .term_t     (term_t),
    .row_data   (bank_read_data)
  );

  assign pipeline_busy = (|stage_valid) || entry_valid || address_valid || macro_valid || direction_valid || multiply_valid || product_valid || term_valid;

endmodule
