// The update unit runs the row passes over the 64 rows held in the row-state macro.
// A pass issues one row every 1, 2, 3 or 5 cycles, and each row then follows a fixed
// schedule through the two shared 32 x 32 multipliers, keyed by a tag that travels
// down a delay line. Passes that send row values commit each row at one stage. If
// rv_ready is low there, that row and every younger one are dropped and issued again,
// which is safe because nothing is written before the commit.
module qeq_update_unit
  import qeq_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         pass_start,
  input  command_t     pass_command,
  input  logic [63:0]  pass_value,
  output logic         pass_done,
  output logic [255:0] sums,

  input  logic         build_clear,
  input  logic         atom_write,
  input  logic [5:0]   atom_row,
  input  logic [23:0]  atom_chi,
  input  logic [21:0]  atom_inv,

  input  logic         home_write,
  input  logic [1:0]   home_slot_in,

  output logic [4:0]   bank_read_row,
  input  logic [63:0]  bank0_data,
  input  logic [63:0]  bank1_data,

  output logic         x0_read,
  output logic [7:0]   x0_address,
  output logic         x0_half,
  input  logic [63:0]  x0_data,

  input  logic         rv_ready,
  output logic         rv_valid,
  output logic [5:0]   rv_row,
  output logic [63:0]  rv_data
);

  localparam int TAGS = 14;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_R_INV,
    OP_V_INV,
    OP_V_V,
    OP_V_Z,
    OP_DELAYED_Z,
    OP_SCALAR_P,
    OP_SCALAR_Q,
    OP_P_Q,
    OP_X_SUM,
    OP_CHARGE
  } operation_t;

  typedef enum logic [1:0] {
    ROUND_8,
    ROUND_22,
    ROUND_24
  } rounding_t;

  // A value fits in 32 bits when bits 41 to 31 all match
  function automatic logic [31:0] saturate(input logic signed [41:0] value);
    if (value[41:31] != {11{value[41]}}) begin
      return {value[41], {31{~value[41]}}};
    end
    return value[31:0];
  endfunction

  // Pass state
  command_t    pass;
  logic        running;
  logic [6:0]  next_row;
  logic [2:0]  phase;
  logic        waiting;
  logic [63:0] scalar;
  logic [63:0] row_valid;
  logic [1:0]  home_slot;
  logic [TAGS-1:0]      tag_active;
  logic [TAGS-1:0]      tag_valid;
  logic [TAGS-1:0][5:0] tag_row;
  logic [2:0]  period;
  logic [3:0]  last_stage;
  logic [TAGS-2:0] stage_live;
  logic        issue;
  logic        any_active;
  logic        commit_due;
  logic        commit_valid;
  logic        commit;
  logic        squash;
  logic [5:0]  commit_row;

  always_comb begin
    case (pass)
      CMD_INIT: begin
        period = 3'd3;
        last_stage = 4'd10;
      end
      CMD_DIRECTION: begin
        period = 3'd2;
        last_stage = 4'd6;
      end
      CMD_UPDATE: begin
        period = 3'd5;
        last_stage = 4'd13;
      end
      CMD_HISTORY: begin
        period = 3'd1;
        last_stage = 4'd2;
      end
      default: begin
        period = 3'd1;
        last_stage = 4'd5;
      end
    endcase
  end

  assign stage_live = ~({(TAGS-1){1'b1}} << last_stage);

  // Commit point of the passes that send row values
  always_comb begin
    commit_due = 1'b0;
    commit_valid = tag_valid[2];
    commit_row = tag_row[2];
    if (running && pass == CMD_DIRECTION) begin
      commit_due = tag_active[6];
      commit_valid = tag_valid[6];
      commit_row = tag_row[6];
    end else if (running && pass == CMD_CHARGE) begin
      commit_due = tag_active[5];
      commit_valid = tag_valid[5];
      commit_row = tag_row[5];
    end else if (running && pass == CMD_HISTORY) begin
      commit_due = tag_active[2];
    end
  end

  assign commit = commit_due && rv_ready;
  assign squash = commit_due && !rv_ready;
  assign issue = running && !waiting && !next_row[6] && (phase == 3'd0) && !squash;

  assign any_active = |tag_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      pass <= CMD_NONE;
      pass_done <= 1'b0;
      waiting <= 1'b0;
      row_valid <= '0;
      home_slot <= '0;
      tag_active <= '0;
    end else begin
      pass_done <= running && next_row[6] && !any_active;
      if (pass_start) begin
        running <= 1'b1;
        pass <= pass_command;
      end else if (next_row[6] && !any_active) begin
        running <= 1'b0;
      end

      // A dropped row is issued again once rv_ready is back
      if (pass_start) begin
        waiting <= 1'b0;
      end else if (squash) begin
        waiting <= 1'b1;
      end else if (rv_ready) begin
        waiting <= 1'b0;
      end

      if (build_clear) begin
        row_valid <= '0;
      end else if (atom_write) begin
        row_valid[atom_row] <= 1'b1;
      end

      if (home_write) begin
        home_slot <= home_slot_in;
      end

      // A row leaves the delay line after its pass's last event
      tag_active <= {tag_active[TAGS-2:0] & stage_live & {(TAGS-1){!squash}}, issue};
    end

    if (pass_start) begin
      scalar <= pass_value;
      next_row <= '0;
      phase <= '0;
    end else if (squash) begin
      next_row <= {1'b0, commit_row};
      phase <= '0;
    end else if (issue) begin
      next_row <= next_row + 7'd1;
      phase <= period - 3'd1;
    end else if (phase != 3'd0) begin
      phase <= phase - 3'd1;
    end

    tag_valid <= {tag_valid[TAGS-2:0], row_valid[next_row[5:0]]};
    tag_row <= {tag_row[TAGS-2:0], next_row[5:0]};
  end

  // Row state macro. Reads go out at issue, two cycles ahead of the state register.
  logic         state_enable;
  logic         state_write;
  logic [5:0]   state_address;
  logic [63:0]  write_x;
  logic [63:0]  write_r;
  logic [63:0]  write_p;
  logic [21:0]  write_inv;
  logic [23:0]  write_chi;
  logic [255:0] state_read_data;
  logic         write_main;
  logic         write_direction;
  logic         write_main_clk;
  logic         write_direction_clk;
  logic         init_write;
  logic         update_write;

  assign init_write = running && (pass == CMD_INIT) && tag_active[3] && tag_valid[3];
  assign update_write = running && (pass == CMD_UPDATE) && tag_active[6] && tag_valid[6];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_enable <= 1'b0;
      state_write <= 1'b0;
    end else begin
      state_enable <= atom_write || init_write || update_write || (commit && commit_valid && pass == CMD_DIRECTION) || (issue && row_valid[next_row[5:0]]);
      state_write <= atom_write || init_write || update_write || (commit && pass == CMD_DIRECTION);
    end
    if (atom_write) begin
      state_address <= atom_row;
    end else if (init_write) begin
      state_address <= tag_row[3];
    end else if (update_write || (commit && pass == CMD_DIRECTION)) begin
      state_address <= tag_row[6];
    end else begin
      state_address <= next_row[5:0];
    end
  end

  // Row state fields, loaded only after a read
  logic [31:0] state_x_s;
  logic [31:0] state_x_t;
  logic [31:0] state_r_s;
  logic [31:0] state_r_t;
  logic [31:0] state_p_s;
  logic [31:0] state_p_t;
  logic [21:0] state_inv;
  logic [23:0] state_chi;
  logic [63:0] carried_x;
  logic [63:0] carried_r;
  logic [21:0] carried_inv;
  logic [23:0] carried_chi;
  logic        state_clk;
  logic        carried_clk;

  qeq_sram_64x256 u_row_state (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data ({18'd0, write_chi, write_inv, write_p, write_r, write_x}),
    .read_data  (state_read_data)
  );

  qeq_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (tag_active[1] & tag_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state_x_s <= state_read_data[31:0];
    state_x_t <= state_read_data[63:32];
    state_r_s <= state_read_data[95:64];
    state_r_t <= state_read_data[127:96];
    state_p_s <= state_read_data[159:128];
    state_p_t <= state_read_data[191:160];
    state_inv <= state_read_data[213:192];
    state_chi <= state_read_data[237:214];
  end

  // The direction pass writes a row back after the next row has been read, so the
  // fields it does not change are copied aside in the row's second cycle
  qeq_clock_gate u_carried_gate (
    .clk       (clk),
    .enable    (tag_active[3]),
    .scan_en   (scan_en),
    .gated_clk (carried_clk)
  );

  always_ff @(posedge carried_clk) begin
    carried_x <= {state_x_t, state_x_s};
    carried_r <= {state_r_t, state_r_s};
    carried_inv <= state_inv;
    carried_chi <= state_chi;
  end

  // Bank and x0 reads, issued one cycle after the row
  logic [63:0] q_word;

  assign bank_read_row = tag_row[0][5:1];
  assign x0_read = running && (pass == CMD_INIT) && tag_active[0] && tag_valid[0];
  assign x0_address = {1'b0, tag_row[0], home_slot[1]};
  assign x0_half = home_slot[0];

  always_ff @(posedge clk) begin
    q_word <= tag_row[1][0] ? bank1_data : bank0_data;
  end

  // Operand selection
  operation_t  operation;
  rounding_t   rounding;
  logic [31:0] operand_a_s;
  logic [31:0] operand_b_s;
  logic [31:0] operand_a_t;
  logic [31:0] operand_b_t;
  logic [63:0] vector;
  logic [63:0] vector_delayed;
  logic [63:0] z_word;

  always_comb begin
    operation = OP_NONE;
    case (pass)
      CMD_DIRECTION: begin
        if (tag_active[2]) begin
          operation = OP_R_INV;
        end else if (tag_active[3]) begin
          operation = OP_SCALAR_P;
        end
      end
      CMD_INIT: begin
        if (tag_active[3]) begin
          operation = OP_V_INV;
        end else if (tag_active[5]) begin
          operation = OP_V_V;
        end else if (tag_active[7]) begin
          operation = OP_DELAYED_Z;
        end
      end
      CMD_UPDATE: begin
        if (tag_active[2]) begin
          operation = OP_SCALAR_Q;
        end else if (tag_active[3]) begin
          operation = OP_SCALAR_P;
        end else if (tag_active[6]) begin
          operation = OP_V_INV;
        end else if (tag_active[9]) begin
          operation = OP_V_V;
        end else if (tag_active[10]) begin
          operation = OP_V_Z;
        end
      end
      CMD_PRODUCT: begin
        if (tag_active[2]) begin
          operation = OP_P_Q;
        end
      end
      CMD_SUM: begin
        if (tag_active[2]) begin
          operation = OP_X_SUM;
        end
      end
      CMD_CHARGE: begin
        if (tag_active[2]) begin
          operation = OP_CHARGE;
        end
      end
      default: begin
        operation = OP_NONE;
      end
    endcase
  end

  always_comb begin
    rounding = ROUND_8;
    operand_a_s = vector[31:0];
    operand_a_t = vector[63:32];
    operand_b_s = vector[31:0];
    operand_b_t = vector[63:32];
    case (operation)
      OP_R_INV: begin
        rounding = ROUND_22;
        operand_a_s = state_r_s;
        operand_a_t = state_r_t;
        operand_b_s = {10'd0, state_inv};
        operand_b_t = {10'd0, state_inv};
      end
      OP_V_INV: begin
        rounding = ROUND_22;
        operand_b_s = {10'd0, state_inv};
        operand_b_t = {10'd0, state_inv};
      end
      OP_V_Z: begin
        operand_b_s = z_word[31:0];
        operand_b_t = z_word[63:32];
      end
      OP_DELAYED_Z: begin
        operand_a_s = vector_delayed[31:0];
        operand_a_t = vector_delayed[63:32];
        operand_b_s = z_word[31:0];
        operand_b_t = z_word[63:32];
      end
      OP_SCALAR_P: begin
        rounding = ROUND_24;
        operand_a_s = scalar[31:0];
        operand_a_t = scalar[63:32];
        operand_b_s = state_p_s;
        operand_b_t = state_p_t;
      end
      OP_SCALAR_Q: begin
        rounding = ROUND_24;
        operand_a_s = scalar[31:0];
        operand_a_t = scalar[63:32];
        operand_b_s = q_word[31:0];
        operand_b_t = q_word[63:32];
      end
      OP_P_Q: begin
        operand_a_s = state_p_s;
        operand_a_t = state_p_t;
        operand_b_s = q_word[31:0];
        operand_b_t = q_word[63:32];
      end
      // x * 2^20 rounded at bit 8 is exactly x * 2^12
      OP_X_SUM: begin
        operand_a_s = state_x_s;
        operand_a_t = state_x_t;
        operand_b_s = 32'h0010_0000;
        operand_b_t = 32'h0010_0000;
      end
      // mu * x_t on the s multiplier; x_s rides through the t multiplier as
      // x_s * 2^24 so that both come out rounded at bit 24 in the same cycle
      OP_CHARGE: begin
        rounding = ROUND_24;
        operand_a_s = scalar[31:0];
        operand_b_s = state_x_t;
        operand_a_t = state_x_s;
        operand_b_t = 32'h0100_0000;
      end
      default: begin
        rounding = ROUND_8;
      end
    endcase
  end

  // Multipliers, with operand registers in front
  logic [31:0]        multiply_a_s;
  logic [31:0]        multiply_b_s;
  logic [31:0]        multiply_a_t;
  logic [31:0]        multiply_b_t;
  rounding_t          multiply_rounding;
  logic signed [63:0] round_constant;
  logic signed [63:0] product_s;
  logic signed [63:0] product_t;

  always_ff @(posedge clk) begin
    multiply_a_s <= operand_a_s;
    multiply_b_s <= operand_b_s;
    multiply_a_t <= operand_a_t;
    multiply_b_t <= operand_b_t;
    multiply_rounding <= rounding;
  end

  always_comb begin
    case (multiply_rounding)
      ROUND_22: round_constant = 64'sd2097152;
      ROUND_24: round_constant = 64'sd8388608;
      default: round_constant = 64'sd128;
    endcase
  end

  qeq_multiplier #(
    .A_WIDTH      (32),
    .B_WIDTH      (32),
    .B_SIGNED     (1'b1),
    .RESULT_WIDTH (64)
  ) u_multiply_s (
    .clk     (clk),
    .a       (multiply_a_s),
    .b       (multiply_b_s),
    .addend  (round_constant),
    .product (product_s)
  );

  qeq_multiplier #(
    .A_WIDTH      (32),
    .B_WIDTH      (32),
    .B_SIGNED     (1'b1),
    .RESULT_WIDTH (64)
  ) u_multiply_t (
    .clk     (clk),
    .a       (multiply_a_t),
    .b       (multiply_b_t),
    .addend  (round_constant),
    .product (product_t)
  );

  // Results
  logic [31:0] z_s;
  logic [31:0] z_t;
  logic [31:0] residual_s;
  logic [31:0] residual_t;
  logic [31:0] new_r_s;
  logic [31:0] new_r_t;
  logic [31:0] new_x_s;
  logic [31:0] new_x_t;
  logic [31:0] new_p_s;
  logic [31:0] new_p_t;
  logic [31:0] charge;
  logic signed [39:0] scaled_s;
  logic signed [39:0] scaled_t;

  assign z_s = saturate(product_s[63:22]);
  assign z_t = saturate(product_t[63:22]);
  assign scaled_s = $signed(product_s[63:24]);
  assign scaled_t = $signed(product_t[63:24]);
  assign residual_s = saturate(42'sd0 - (42'($signed(state_chi)) <<< 1) - 42'($signed(q_word[31:0])));
  assign residual_t = saturate(-42'sd1048576 - 42'($signed(q_word[63:32])));
  assign new_r_s = saturate(42'($signed(state_r_s)) - 42'(scaled_s));
  assign new_r_t = saturate(42'($signed(state_r_t)) - 42'(scaled_t));
  assign new_x_s = saturate(42'($signed(state_x_s)) + 42'(scaled_s));
  assign new_x_t = saturate(42'($signed(state_x_t)) + 42'(scaled_t));
  assign new_p_s = saturate(42'($signed(z_word[31:0])) + 42'(scaled_s));
  assign new_p_t = saturate(42'($signed(z_word[63:32])) + 42'(scaled_t));
  assign charge = saturate(42'(scaled_t) - 42'(scaled_s));

  always_ff @(posedge clk) begin
    z_word <= {z_t, z_s};
  end

  // r for init and update, held for the later products of the row
  logic vector_load;
  logic vector_clk;

  assign vector_load = running && ((pass == CMD_INIT && tag_active[2]) || (pass == CMD_UPDATE && tag_active[5]));

  qeq_clock_gate u_vector_gate (
    .clk       (clk),
    .enable    (vector_load),
    .scan_en   (scan_en),
    .gated_clk (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector <= (pass == CMD_INIT) ? {residual_t, residual_s} : {new_r_t, new_r_s};
  end

  // Init needs r once more for r.z, after the next row's r has replaced it
  logic delayed_clk;

  qeq_clock_gate u_delayed_gate (
    .clk       (clk),
    .enable    (running && pass == CMD_INIT && tag_active[5]),
    .scan_en   (scan_en),
    .gated_clk (delayed_clk)
  );

  always_ff @(posedge delayed_clk) begin
    vector_delayed <= vector;
  end

  // Row state write data
  assign write_main = atom_write || init_write || update_write || (running && pass == CMD_DIRECTION && tag_active[5]);
  assign write_direction = atom_write || init_write || update_write || (commit && pass == CMD_DIRECTION);

  qeq_clock_gate u_write_main_gate (
    .clk       (clk),
    .enable    (write_main),
    .scan_en   (scan_en),
    .gated_clk (write_main_clk)
  );

  qeq_clock_gate u_write_direction_gate (
    .clk       (clk),
    .enable    (write_direction),
    .scan_en   (scan_en),
    .gated_clk (write_direction_clk)
  );

  always_ff @(posedge write_main_clk) begin
    if (atom_write) begin
      write_x <= '0;
      write_r <= '0;
      write_inv <= atom_inv;
      write_chi <= atom_chi;
    end else if (pass == CMD_DIRECTION) begin
      write_x <= carried_x;
      write_r <= carried_r;
      write_inv <= carried_inv;
      write_chi <= carried_chi;
    end else begin
      write_x <= (pass == CMD_INIT) ? x0_data : {new_x_t, new_x_s};
      write_r <= vector;
      write_inv <= state_inv;
      write_chi <= state_chi;
    end
  end

  always_ff @(posedge write_direction_clk) begin
    if (atom_write || pass == CMD_INIT) begin
      write_p <= '0;
    end else if (pass == CMD_DIRECTION) begin
      write_p <= {new_p_t, new_p_s};
    end else begin
      write_p <= {state_p_t, state_p_s};
    end
  end

  // Partial sums, with r.z, p.q and sum x in the low pair and r.r in the high pair
  logic        accumulate_low;
  logic        accumulate_high;
  logic [63:0] term_s;
  logic [63:0] term_t;
  logic [63:0] total_s;
  logic [63:0] total_t;

  always_comb begin
    accumulate_low = 1'b0;
    accumulate_high = 1'b0;
    if (running) begin
      case (pass)
        CMD_INIT: begin
          accumulate_low = tag_active[10] && tag_valid[10];
          accumulate_high = tag_active[8] && tag_valid[8];
        end
        CMD_UPDATE: begin
          accumulate_low = tag_active[13] && tag_valid[13];
          accumulate_high = tag_active[12] && tag_valid[12];
        end
        CMD_PRODUCT, CMD_SUM: begin
          accumulate_low = tag_active[5] && tag_valid[5];
        end
        default: begin
          accumulate_low = 1'b0;
        end
      endcase
    end
  end

  assign term_s = 64'($signed(product_s[63:8]));
  assign term_t = 64'($signed(product_t[63:8]));
  assign total_s = (accumulate_high ? sums[191:128] : sums[63:0]) + term_s;
  assign total_t = (accumulate_high ? sums[255:192] : sums[127:64]) + term_t;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      sums <= '0;
    end else if (accumulate_low) begin
      sums[63:0] <= total_s;
      sums[127:64] <= total_t;
    end else if (accumulate_high) begin
      sums[191:128] <= total_s;
      sums[255:192] <= total_t;
    end
  end

  // Row values
  logic [63:0] beat;

  always_comb begin
    case (pass)
      CMD_DIRECTION: beat = {new_p_t, new_p_s};
      CMD_CHARGE: beat = {32'd0, charge};
      default: beat = {state_x_t, state_x_s};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rv_valid <= 1'b0;
    end else begin
      rv_valid <= commit;
    end
    if (commit) begin
      rv_row <= commit_row;
      rv_data <= commit_valid ? beat : 64'd0;
    end
  end

endmodule
