// History of the last two solutions in one 256x128, slot 0 at words 0 to 127
// and slot 1 at 128 to 255. At the start of a step it reads x0 word by word,
// extrapolating from both slots when the fill count is 2, and in the history
// pass it writes the new solution over the older slot and flips the pointer.
module qeq_history_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Control
  input  logic         x0_start,
  input  logic         clear,
  output logic [1:0]   fill_used,

  // First guess to the broadcast unit
  output logic         x0_valid,
  output logic [127:0] x0_data,
  input  logic         x0_take,

  // History pass from the broadcast unit
  input  logic         write_valid,
  input  logic [6:0]   write_index,
  input  logic [127:0] write_data
);

  typedef enum logic [2:0] {
    HISTORY_IDLE,
    HISTORY_READ_NEWER,
    HISTORY_READ_OLDER,
    HISTORY_WAIT,
    HISTORY_OFFER
  } history_state_t;

  history_state_t state;
  logic         newest;
  logic [1:0]   fill;
  logic [6:0]   word;
  logic         read_stage1;
  logic         read_stage2;
  logic         read_stage3;
  logic         last_stage1;
  logic         last_stage2;
  logic         last_stage3;
  logic [127:0] read_word;
  logic [127:0] newer_word;
  logic [127:0] extrapolated;
  logic         read_request;
  logic         read_older;

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  function automatic logic [31:0] extrapolate(input logic [31:0] newer, input logic [31:0] older);
    logic signed [33:0] value;
    value = 34'(signed'(newer)) * 2 - 34'(signed'(older));
    if (value > 34'sd2147483647)
      return 32'h7FFF_FFFF;
    if (value < -34'sd2147483648)
      return 32'h8000_0000;
    return value[31:0];
  endfunction

  // x0 word sequence
  assign read_request = (state == HISTORY_READ_NEWER) | (state == HISTORY_READ_OLDER);
  assign read_older = (state == HISTORY_READ_OLDER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= HISTORY_IDLE;
      word      <= '0;
      x0_valid  <= 1'b0;
      fill_used <= '0;
    end else begin
      case (state)
        HISTORY_IDLE: begin
          if (x0_start) begin
            word      <= '0;
            fill_used <= fill;
            x0_valid  <= (fill == 2'd0);
            if (fill == 2'd0)
              state <= HISTORY_OFFER;
            else
              state <= HISTORY_READ_NEWER;
          end
        end
        HISTORY_READ_NEWER: begin
          if (fill_used == 2'd2)
            state <= HISTORY_READ_OLDER;
          else
            state <= HISTORY_WAIT;
        end
        HISTORY_READ_OLDER: begin
          state <= HISTORY_WAIT;
        end
        HISTORY_WAIT: begin
          if (last_stage3) begin
            x0_valid <= 1'b1;
            state    <= HISTORY_OFFER;
          end
        end
        default: begin
          if (x0_take) begin
            x0_valid <= (fill_used == 2'd0) & (word != 7'd127);
            word     <= word + 1'b1;
            if (word == 7'd127)
              state <= HISTORY_IDLE;
            else if (fill_used != 2'd0)
              state <= HISTORY_READ_NEWER;
          end
        end
      endcase
    end
  end

  // Read pipeline: address register, macro, data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage3 <= 1'b0;
      last_stage1 <= 1'b0;
      last_stage2 <= 1'b0;
      last_stage3 <= 1'b0;
    end else begin
      read_stage1 <= read_request;
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
      last_stage1 <= read_older | ((state == HISTORY_READ_NEWER) & (fill_used != 2'd2));
      last_stage2 <= last_stage1;
      last_stage3 <= last_stage2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage2)
      read_word <= ram_read_data;
    if (read_stage3 & ~last_stage3)
      newer_word <= read_word;
  end

  always_comb begin
    for (int n = 0; n < 4; n++)
      extrapolated[32*n +: 32] = extrapolate(newer_word[32*n +: 32], read_word[32*n +: 32]);
  end

  always_ff @(posedge clk) begin
    if ((state == HISTORY_WAIT) & last_stage3)
      x0_data <= (fill_used == 2'd2) ? extrapolated : read_word;
    else if ((state == HISTORY_IDLE) & x0_start)
      x0_data <= '0;
  end

  // Slot pointer and fill count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= 1'b0;
      fill   <= '0;
    end else if (clear) begin
      fill <= '0;
    end else if (write_valid & (write_index == 7'd127)) begin
      newest <= ~newest;
      fill   <= (fill == 2'd2) ? 2'd2 : fill + 1'b1;
    end
  end

  // Memory input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= write_valid | read_request;
      ram_write  <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      ram_address    <= {~newest, write_index};
      ram_write_data <= write_data;
    end else if (read_request) begin
      ram_address <= {newest ^ read_older, word};
    end
  end

  qeq_sram_256x128 u_memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

endmodule
