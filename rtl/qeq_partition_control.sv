// Partition control decodes commands, sequences seal, lanes and passes, and keeps
// the list entry and drop counts. A command that arrives while another is running
// is held and started when the partition goes idle.
module qeq_partition_control
  import qeq_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  input  logic         command_valid,
  input  logic [3:0]   command_code,

  input  logic         kernel_idle,
  input  logic         append,
  input  logic         append_lane,
  input  logic         drop,
  output logic [11:0]  lane0_count,
  output logic [11:0]  lane1_count,
  output logic         list_full,
  output logic         seal_lane0,
  output logic         seal_lane1,

  output logic         lane_start,
  input  logic [1:0]   lane_finished,

  output logic         build_clear,
  output logic         pass_start,
  output command_t     pass_command,
  input  logic         pass_done,
  input  logic [255:0] pass_sums,

  output logic         pt_valid,
  output logic [255:0] pt_data
);

  typedef enum logic [2:0] {
    IDLE,
    SEAL_DRAIN,
    SEAL_FIRST,
    SEAL_SECOND,
    LANES,
    PASS
  } state_t;

  state_t     state;
  logic       pending;
  command_t   pending_command;
  command_t   command;
  logic [1:0] lanes_left;
  logic [12:0] total_count;
  logic [15:0] drop_count;
  logic       respond;

  assign list_full = total_count[12];
  assign seal_lane0 = state == SEAL_FIRST;
  assign seal_lane1 = state == SEAL_SECOND;
  assign respond = (command == CMD_INIT) || (command == CMD_PRODUCT) || (command == CMD_UPDATE) || (command == CMD_SUM);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      pending <= 1'b0;
      lane_start <= 1'b0;
      build_clear <= 1'b0;
      pass_start <= 1'b0;
      pt_valid <= 1'b0;
      lanes_left <= '0;
      lane0_count <= '0;
      lane1_count <= '0;
      total_count <= '0;
      drop_count <= '0;
    end else begin
      lane_start <= 1'b0;
      build_clear <= 1'b0;
      pass_start <= 1'b0;
      pt_valid <= 1'b0;

      if (command_valid) begin
        pending <= 1'b1;
      end else if (state == IDLE) begin
        pending <= 1'b0;
      end

      // Entry and drop counts
      if (state == IDLE && pending && pending_command == CMD_BUILD) begin
        lane0_count <= '0;
        lane1_count <= '0;
        total_count <= '0;
        drop_count <= '0;
      end else if (append) begin
        total_count <= total_count + 13'd1;
        if (append_lane) begin
          lane1_count <= lane1_count + 12'd1;
        end else begin
          lane0_count <= lane0_count + 12'd1;
        end
      end else if (drop && drop_count != 16'hffff) begin
        drop_count <= drop_count + 16'd1;
      end

      // Sequencing
      case (state)
        IDLE: begin
          if (pending) begin
            case (pending_command)
              CMD_BUILD: begin
                build_clear <= 1'b1;
              end
              CMD_SEAL: begin
                state <= SEAL_DRAIN;
              end
              CMD_INIT, CMD_PRODUCT: begin
                lane_start <= 1'b1;
                lanes_left <= 2'b11;
                state <= LANES;
              end
              CMD_DIRECTION, CMD_UPDATE, CMD_SUM, CMD_HISTORY, CMD_CHARGE: begin
                pass_start <= 1'b1;
                state <= PASS;
              end
              default: begin
                state <= IDLE;
              end
            endcase
          end
        end
        SEAL_DRAIN: begin
          if (kernel_idle) begin
            state <= SEAL_FIRST;
          end
        end
        SEAL_FIRST: begin
          state <= SEAL_SECOND;
        end
        SEAL_SECOND: begin
          pt_valid <= 1'b1;
          state <= IDLE;
        end
        LANES: begin
          lanes_left <= lanes_left & ~lane_finished;
          if ((lanes_left & ~lane_finished) == 2'b00) begin
            pass_start <= 1'b1;
            state <= PASS;
          end
        end
        PASS: begin
          if (pass_done) begin
            pt_valid <= respond;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end

    if (command_valid) begin
      pending_command <= command_t'(command_code);
    end
    if (state == IDLE) begin
      command <= pending_command;
    end
  end

  assign pass_command = command;

  // Response
  always_ff @(posedge clk) begin
    if (state == SEAL_SECOND) begin
      pt_data <= {64'd0, 52'd0, lane1_count, 52'd0, lane0_count, 48'd0, drop_count};
    end else if (state == PASS && pass_done) begin
      pt_data <= pass_sums;
    end
  end

endmodule
