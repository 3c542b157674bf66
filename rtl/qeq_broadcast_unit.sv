// South-cap merge point of the direction bus. Row values from the four
// partitions wait in one FIFO each and are paired by local row, partitions 0
// and 1 into word 2l and partitions 2 and 3 into word 2l+1, then go to the
// copies and the link, the history unit or the egress unit by pass. Table
// words go first on db_, then home words, then halo words from the link.
module qeq_broadcast_unit
  import qeq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Row values
  input  logic [3:0]           rv_valid,
  input  logic [3:0][63:0]     rv_data,
  output logic [3:0]           rv_ready,

  // Command tap at partition 3
  input  logic                 sc_valid,
  input  command_t             sc_command,

  // Configuration
  input  logic [7:0]           halo_words,
  input  logic                 table_grant,
  input  logic                 table_valid,
  input  logic [7:0]           table_index,
  input  logic [63:0]          table_data,
  output logic                 table_take,

  // Halo words from the link
  input  logic                 halo_valid,
  input  logic [6:0]           halo_address,
  input  logic [127:0]         halo_data,
  output logic                 halo_take,

  // First guess from the history unit
  input  logic                 x0_valid,
  input  logic [127:0]         x0_data,
  output logic                 x0_take,

  // Home words out on the link
  output logic                 home_valid,
  output logic [6:0]           home_index,
  output logic [127:0]         home_data,
  input  logic                 home_ready,
  output logic                 home_take,

  // History words
  output logic                 history_valid,
  output logic [6:0]           history_index,
  output logic [127:0]         history_data,

  // Charge beats
  output logic                 charge_valid,
  output logic [63:0]          charge_data,
  input  logic                 charge_ready,

  // Direction bus
  output logic                 db_valid,
  output logic                 db_kind,
  output logic [7:0]           db_address,
  output logic [127:0]         db_data,
  output logic [3:0][1:0]      db_own,

  // Events for the sequencer
  output logic                 exchange_done,
  output logic                 history_done
);

  typedef enum logic [1:0] {
    PASS_NONE,
    PASS_DIRECTION,
    PASS_HISTORY,
    PASS_CHARGE
  } pass_t;

  pass_t        pass;
  logic         halo_open;
  logic [7:0]   step_halo_words;
  logic         grant_pending;
  logic         phase;
  logic [6:0]   word_index;
  logic [7:0]   home_count;
  logic [8:0]   halo_count;
  logic         complete;

  logic [3:0]        fifo_valid;
  logic [3:0][63:0]  fifo_head;
  logic [3:0][3:0]   fifo_count;
  logic [3:0]        pop;
  logic              pair_valid;
  logic [127:0]      pair_data;
  logic              pair_pop;
  logic              table_send;

  // Row value FIFOs, each deep enough for the ready loop through its channels
  for (genvar p = 0; p < 4; p++) begin : g_fifo
    localparam int HOPS = 3 - p;
    localparam int DEPTH = 2 * HOPS + 4;

    logic [$clog2(DEPTH+1)-1:0] count;
    logic [3:0]                 count_next;

    qeq_register_fifo #(
      .WIDTH (64),
      .DEPTH (DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (rv_valid[p]),
      .push_data (rv_data[p]),
      .pop       (pop[p]),
      .not_empty (fifo_valid[p]),
      .head      (fifo_head[p]),
      .count     (count)
    );

    assign fifo_count[p] = 4'(count);
    assign count_next = fifo_count[p] + 4'(rv_valid[p]) - 4'(pop[p]);

    // Ready stays high while at most one value waits, which leaves room for
    // the 2 * HOPS + 2 values that earlier ready cycles can still bring. It
    // also stays high for whole stretches, which partitions that retry a
    // refused row rely on.
    always_ff @(posedge clk) begin
      if (!rst_n)
        rv_ready[p] <= 1'b0;
      else
        rv_ready[p] <= (count_next <= 4'd1);
    end
  end

  // Pairing
  assign pair_valid = phase ? (fifo_valid[2] & fifo_valid[3]) : (fifo_valid[0] & fifo_valid[1]);
  assign pair_data = phase ? {fifo_head[3], fifo_head[2]} : {fifo_head[1], fifo_head[0]};

  // Word sources and sinks
  assign table_send = grant_pending & table_valid;
  assign table_take = table_send;
  assign home_valid = x0_valid | ((pass == PASS_DIRECTION) & pair_valid);
  assign home_data = x0_valid ? x0_data : pair_data;
  assign home_index = word_index;
  assign home_take = home_valid & home_ready & ~grant_pending;
  assign x0_take = home_take & x0_valid;
  assign halo_take = halo_open & halo_valid & ~grant_pending & ~home_take & ~complete;

  assign history_valid = (pass == PASS_HISTORY) & pair_valid;
  assign history_index = word_index;
  assign history_data = pair_data;
  assign charge_valid = (pass == PASS_CHARGE) & pair_valid;
  assign charge_data = {pair_data[95:64], pair_data[31:0]};

  always_comb begin
    case (pass)
      PASS_DIRECTION: pair_pop = home_take & ~x0_valid;
      PASS_HISTORY:   pair_pop = pair_valid;
      PASS_CHARGE:    pair_pop = pair_valid & charge_ready;
      default:        pair_pop = 1'b0;
    endcase
  end

  assign pop = pair_pop ? (phase ? 4'b1100 : 4'b0011) : 4'b0000;

  // Exchange completion
  assign complete = (home_count == 8'd128) & (halo_count >= 9'(step_halo_words));

  // Pass, gate and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass            <= PASS_NONE;
      halo_open       <= 1'b1;
      step_halo_words <= '0;
      grant_pending   <= 1'b0;
      phase           <= 1'b0;
      word_index      <= '0;
      home_count      <= '0;
      halo_count      <= '0;
      exchange_done   <= 1'b0;
      history_done    <= 1'b0;
    end else begin
      if (sc_valid) begin
        case (sc_command)
          CMD_DIRECTION: pass <= PASS_DIRECTION;
          CMD_HISTORY:   pass <= PASS_HISTORY;
          CMD_CHARGE:    pass <= PASS_CHARGE;
          default:       pass <= PASS_NONE;
        endcase
        if (sc_command == CMD_BUILD)
          step_halo_words <= halo_words;
      end

      // Halo words wait while the lanes or the init pass may read the copies
      if (complete)
        halo_open <= 1'b0;
      else if (sc_valid & (sc_command != CMD_INIT) & (sc_command != CMD_PRODUCT))
        halo_open <= 1'b1;

      if (table_grant)
        grant_pending <= 1'b1;
      else if (grant_pending)
        grant_pending <= 1'b0;

      if (pair_pop)
        phase <= ~phase;
      if (home_take | (pair_pop & (pass != PASS_DIRECTION)))
        word_index <= word_index + 1'b1;

      if (complete)
        home_count <= '0;
      else if (home_take)
        home_count <= home_count + 1'b1;
      halo_count <= halo_count + 9'(halo_take) - (complete ? 9'(step_halo_words) : 9'd0);

      exchange_done <= complete;
      history_done  <= (pass == PASS_HISTORY) & pair_pop & (word_index == 7'd127);
    end
  end

  // Direction bus register
  always_ff @(posedge clk) begin
    if (!rst_n)
      db_valid <= 1'b0;
    else
      db_valid <= table_send | home_take | halo_take;
  end

  always_ff @(posedge clk) begin
    if (table_send) begin
      db_kind    <= DB_TABLE_WORD;
      db_address <= table_index;
      db_data    <= {64'd0, table_data};
      db_own     <= '0;
    end else if (home_take) begin
      db_kind    <= DB_COPY_WORD;
      db_address <= {1'b0, word_index};
      db_data    <= home_data;
      // Even words carry rows of partitions 0 and 1, odd words those of 2 and 3
      db_own     <= word_index[0] ? {2'b10, 2'b01, 2'b00, 2'b00} : {2'b00, 2'b00, 2'b10, 2'b01};
    end else if (halo_take) begin
      db_kind    <= DB_COPY_WORD;
      db_address <= {1'b1, halo_address};
      db_data    <= halo_data;
      db_own     <= '0;
    end
  end

endmodule
