// Deals records from the ingress FIFO to the partition given by row[1:0], one a
// cycle. A step opens when the sequencer has sent build and closes at the
// end-of-step record, after which the dealer waits for the step to finish. A
// pending kernel-table word stops dealing for TABLE_DRAIN cycles, is granted to
// the broadcast unit, and dealing resumes TABLE_SETTLE cycles later.
module qeq_dealer
  import qeq_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Ingress FIFO
  input  logic            head_valid,
  input  logic [44:0]     head_data,
  output logic            head_take,

  // Configuration
  input  logic            enable,
  input  logic            table_pending,
  output logic            table_grant,

  // Sequencer
  output logic            step_request,
  input  logic            build_issued,
  output logic            end_of_step,
  output logic            count_mismatch,
  input  logic            step_finished,

  // Record bus to the partitions
  output logic [3:0]      pr_valid,
  output logic [PR_W-1:0] pr_data
);

  typedef enum logic [1:0] {
    DEAL_IDLE,
    DEAL_REQUEST,
    DEAL_ACTIVE,
    DEAL_FINISH
  } deal_state_t;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_WAIT_DRAIN,
    TABLE_WAIT_SETTLE
  } table_state_t;

  deal_state_t  deal_state;
  table_state_t table_state;
  logic [3:0]   table_timer;
  logic [23:0]  record_count;
  logic         table_busy;
  logic         enable_seen;
  logic         table_seen;
  logic         deal_allowed;
  logic         closing;

  logic [7:0]   row;
  logic [8:0]   column;
  logic [3:0]   pair_class;
  logic [23:0]  r2;

  assign row        = head_data[REC_COL_LSB-1:REC_ROW_LSB];
  assign column     = head_data[REC_CLASS_LSB-1:REC_COL_LSB];
  assign pair_class = head_data[REC_R2_LSB-1:REC_CLASS_LSB];
  assign r2         = head_data[REC_R2_LSB+REC_R2_W-1:REC_R2_LSB];

  // Configuration levels
  // They come across partition 0 from channel c01 and are registered here
  // first, so the dealing decision keeps all its gates in the north cap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      table_seen  <= 1'b0;
    end else begin
      enable_seen <= enable;
      table_seen  <= table_pending;
    end
  end

  // Kernel table interlock
  assign table_busy = (table_state != TABLE_IDLE) | table_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
      table_timer <= '0;
      table_grant <= 1'b0;
    end else begin
      table_grant <= 1'b0;
      case (table_state)
        TABLE_IDLE: begin
          if (table_seen) begin
            table_state <= TABLE_WAIT_DRAIN;
            table_timer <= 4'(TABLE_DRAIN - 1);
          end
        end
        TABLE_WAIT_DRAIN: begin
          if (table_timer == '0) begin
            table_grant <= 1'b1;
            table_state <= TABLE_WAIT_SETTLE;
            table_timer <= 4'(TABLE_SETTLE - 1);
          end else begin
            table_timer <= table_timer - 1'b1;
          end
        end
        default: begin
          if (table_timer == '0)
            table_state <= TABLE_IDLE;
          else
            table_timer <= table_timer - 1'b1;
        end
      endcase
    end
  end

  // Step control
  assign deal_allowed = (deal_state == DEAL_ACTIVE) & enable_seen & head_valid & ~table_busy;
  assign closing = deal_allowed & (pair_class == CLASS_END_OF_STEP);
  assign head_take = deal_allowed;
  assign step_request = (deal_state == DEAL_REQUEST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_state     <= DEAL_IDLE;
      record_count   <= '0;
      end_of_step    <= 1'b0;
      count_mismatch <= 1'b0;
    end else begin
      end_of_step <= closing;
      case (deal_state)
        DEAL_IDLE: begin
          if (enable_seen & head_valid)
            deal_state <= DEAL_REQUEST;
        end
        DEAL_REQUEST: begin
          if (build_issued) begin
            deal_state   <= DEAL_ACTIVE;
            record_count <= '0;
          end
        end
        DEAL_ACTIVE: begin
          if (closing) begin
            deal_state     <= DEAL_FINISH;
            count_mismatch <= (record_count != r2);
          end else if (deal_allowed) begin
            record_count <= record_count + 1'b1;
          end
        end
        default: begin
          if (step_finished)
            deal_state <= DEAL_IDLE;
        end
      endcase
    end
  end

  // Record bus
  always_ff @(posedge clk) begin
    if (!rst_n)
      pr_valid <= '0;
    else
      pr_valid <= (deal_allowed & ~closing) ? (4'b0001 << row[1:0]) : 4'b0000;
  end

  always_ff @(posedge clk) begin
    if (deal_allowed & ~closing)
      pr_data <= {(column == {1'b0, row}), r2, pair_class, column, row[7:2]};
  end

endmodule
