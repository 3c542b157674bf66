// South credit link. Incoming packets are parsed flit by flit: headers and
// unknown payloads are consumed at once, halo payloads go to the halo queue and
// configuration payloads to their own queue, so neither waits at the link head.
// Outgoing flits are home words in packets of 16 and one status packet a step,
// each spending a credit from the router. The send decision reads only flops,
// so the broadcast unit's home_take depends on no arithmetic here.
module qeq_link_unit
  import qeq_pkg::*;
#(
  localparam int STATUS_W = 37
) (
  input  logic                clk,
  input  logic                rst_n,

  // South link
  input  logic                link_in_valid,
  input  logic [127:0]        link_in_data,
  output logic                link_in_credit,
  output logic                link_out_valid,
  output logic [127:0]        link_out_data,
  input  logic                link_out_credit,

  // Configuration registers
  output logic                enable,
  output logic [63:0]         tolerance,
  output logic [15:0]         iteration_limit,
  output logic [7:0]          halo_words,
  output logic                clear_history,

  // Kernel table words
  output logic                table_pending,
  output logic [7:0]          table_index,
  output logic [63:0]         table_data,
  input  logic                table_take,

  // Halo queue
  output logic                halo_valid,
  output logic [6:0]          halo_address,
  output logic [127:0]        halo_data,
  input  logic                halo_take,

  // Home words
  input  logic                home_valid,
  input  logic [6:0]          home_index,
  input  logic [127:0]        home_data,
  output logic                home_ready,
  input  logic                home_take,

  // Status packet
  input  logic [STATUS_W-1:0] status,
  input  logic [1:0]          fill,
  input  logic                charge_done,
  output logic                status_sent
);

  localparam int CONFIG_W = 73;

  logic         in_valid;
  logic [127:0] in_data;
  logic         flit_valid;
  logic [7:0]   payload_left;
  logic [3:0]   packet_type;
  logic [6:0]   next_halo_address;
  logic         is_header;
  logic         halo_push;
  logic         config_push;
  logic         discard;

  logic                config_valid;
  logic [CONFIG_W-1:0] config_head;
  logic                config_target;
  logic [7:0]          config_index;
  logic [63:0]         config_value;
  logic                register_write;
  logic                config_pop;

  logic [5:0]   holdoff;
  logic [3:0]   credits_owed;
  logic [1:0]   credits_freed;
  logic [7:0]   out_credits;
  logic         out_credit_valid;
  logic         credit_available;
  logic         status_active;
  logic [STATUS_W-1:0] status_held;
  logic         header_sent;
  logic [1:0]   status_stage;
  logic [15:0]  step;
  logic         send_home_header;
  logic         send_status;
  logic         flit_out;

  // Input register at the pins, blind to flits sent while in reset
  always_ff @(posedge clk) begin
    in_valid <= link_in_valid & rst_n;
    if (link_in_valid)
      in_data <= link_in_data;
  end

  assign flit_valid = in_valid & rst_n;

  // Packet parser
  assign is_header = (payload_left == '0);
  assign halo_push = flit_valid & ~is_header & (packet_type == FLIT_HALO);
  assign config_push = flit_valid & ~is_header & (packet_type == FLIT_CONFIG);
  assign discard = flit_valid & (is_header | ((packet_type != FLIT_HALO) & (packet_type != FLIT_CONFIG)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_left <= '0;
      packet_type  <= '0;
    end else if (flit_valid) begin
      if (is_header) begin
        packet_type  <= in_data[127:124];
        payload_left <= in_data[123:116];
      end else begin
        payload_left <= payload_left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flit_valid & is_header)
      next_halo_address <= in_data[114:108];
    else if (halo_push)
      next_halo_address <= next_halo_address + 1'b1;
  end

  // Queues
  qeq_register_fifo #(
    .WIDTH (135),
    .DEPTH (LINK_DEPTH)
  ) u_halo_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (halo_push),
    .push_data ({next_halo_address, in_data}),
    .pop       (halo_take),
    .not_empty (halo_valid),
    .head      ({halo_address, halo_data}),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  qeq_register_fifo #(
    .WIDTH (CONFIG_W),
    .DEPTH (LINK_DEPTH)
  ) u_config_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (config_push),
    .push_data (in_data[CONFIG_W-1:0]),
    .pop       (config_pop),
    .not_empty (config_valid),
    .head      (config_head),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Configuration writes in arrival order
  assign config_target = config_head[72];
  assign config_index  = config_head[71:64];
  assign config_value  = config_head[63:0];
  assign register_write = config_valid & config_target;
  assign table_pending = config_valid & ~config_target;
  assign table_index = config_index;
  assign table_data = config_value;
  assign config_pop = register_write | table_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable          <= 1'b0;
      tolerance       <= '0;
      iteration_limit <= '0;
      halo_words      <= '0;
      clear_history   <= 1'b0;
    end else begin
      clear_history <= 1'b0;
      if (register_write) begin
        case (config_index)
          REG_CONTROL: begin
            enable        <= config_value[0];
            clear_history <= config_value[1];
          end
          REG_TOLERANCE:       tolerance       <= config_value;
          REG_ITERATION_LIMIT: iteration_limit <= config_value[15:0];
          REG_HALO_WORDS:      halo_words      <= config_value[7:0];
          default: ;
        endcase
      end
    end
  end

  // Input credits: hold off after reset, grant the buffer, then return one
  // credit for every flit that leaves
  assign credits_freed = 2'(discard) + 2'(halo_take) + 2'(config_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff        <= '0;
      credits_owed   <= '0;
      link_in_credit <= 1'b0;
    end else begin
      if (holdoff != 6'(CREDIT_HOLDOFF))
        holdoff <= holdoff + 1'b1;
      credits_owed <= credits_owed + 4'(credits_freed) - 4'(credits_owed != '0)
                    + ((holdoff == 6'(CREDIT_HOLDOFF - 1)) ? 4'(LINK_DEPTH) : 4'd0);
      link_in_credit <= (credits_owed != '0);
    end
  end

  // Output credits
  always_ff @(posedge clk) begin
    out_credit_valid <= link_out_credit & rst_n;
  end

  assign status_active = (status_stage != '0);
  assign send_status = status_active & credit_available;
  assign send_home_header = ~send_status & home_valid & ~header_sent & (home_index[3:0] == '0) & credit_available;
  assign home_ready = ~send_status & header_sent & credit_available;
  assign flit_out = send_status | send_home_header | home_take;

  // credit_available always equals out_credits != 0. It is built from the
  // old count rather than the new one, so the flit sent now passes one gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credits      <= '0;
      credit_available <= 1'b0;
    end else begin
      out_credits      <= out_credits + 8'(out_credit_valid) - 8'(flit_out);
      credit_available <= out_credit_valid | (out_credits > 8'd1) | ((out_credits == 8'd1) & ~flit_out);
    end
  end

  // Home packets
  always_ff @(posedge clk) begin
    if (!rst_n)
      header_sent <= 1'b0;
    else if (send_home_header)
      header_sent <= 1'b1;
    else if (home_take & (home_index[3:0] == 4'd15))
      header_sent <= 1'b0;
  end

  // Status packet after the last charge beat
  // The status comes across partition 3 from channel c23 and is held here
  // first, so the output select keeps all its gates in the south cap.
  always_ff @(posedge clk) begin
    status_held <= status;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_stage <= '0;
      status_sent  <= 1'b0;
      step         <= '0;
    end else begin
      status_sent <= 1'b0;
      if (charge_done)
        status_stage <= 2'd2;
      else if (send_status)
        status_stage <= status_stage - 1'b1;
      if (send_status & (status_stage == 2'd1)) begin
        status_sent <= 1'b1;
        step        <= step + 1'b1;
      end
    end
  end

  // Output register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_out_valid <= 1'b0;
    else
      link_out_valid <= flit_out;
  end

  always_ff @(posedge clk) begin
    if (send_status & (status_stage == 2'd2))
      link_out_data <= {FLIT_STATUS, 8'd1, 116'd0};
    else if (send_status)
      link_out_data <= {64'd0, step, status_held[36:21], 8'd0, fill, 1'b0, status_held[20:0]};
    else if (send_home_header)
      link_out_data <= {FLIT_HALO, 8'(HOME_PACKET_WORDS), 1'b0, home_index, 108'd0};
    else if (home_take)
      link_out_data <= home_data;
  end

endmodule
