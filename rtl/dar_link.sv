module dar_link
  import dar_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lnk_rx_valid,
  input  logic         lnk_rx_vc,
  input  logic [127:0] lnk_rx_flit,
  output logic [1:0]   lnk_rx_credit,
  output logic         lnk_tx_valid,
  output logic         lnk_tx_vc,
  output logic [127:0] lnk_tx_flit,
  input  logic [1:0]   lnk_tx_credit,
  input  logic         lnk_up,
  output logic         lnk_ready,
  output logic         sw_rx_valid,
  output logic         sw_rx_vc,
  output logic [127:0] sw_rx_flit,
  output logic [2:0]   sw_rx_dest,
  input  logic [1:0]   sw_rx_credit,
  input  logic         sw_tx_valid,
  input  logic         sw_tx_vc,
  input  logic [127:0] sw_tx_flit,
  output logic [1:0]   sw_tx_credit,
  input  logic [1:0]   cfg_side,
  input  logic [1:0]   cfg_die_x,
  input  logic [1:0]   cfg_die_y,
  input  logic [3:0]   cfg_link_usable,
  input  logic         cfg_enable,
  input  logic         cfg_port_en,
  input  logic         cfg_force_down,
  input  logic         cfg_relink,
  input  logic [3:0]   cfg_lost_limit,
  input  logic [1:0]   cfg_clear,
  input  logic [7:0]   cfg_sticky_clear,
  output logic         sts_usable,
  output logic         sts_ready,
  output logic         sts_lost,
  output logic [15:0]  sts_crc_count,
  output logic [15:0]  sts_drop_count,
  output logic [7:0]   sts_sticky,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // link state and ready handshake
  logic up;
  logic ready;
  logic lost;
  logic lost_event;
  logic flit_seen;
  logic crc_error;

  dar_link_state u_state (
    .clk            (clk),
    .rst_n          (rst_n),
    .lnk_up         (lnk_up),
    .cfg_enable     (cfg_enable),
    .cfg_port_en    (cfg_port_en),
    .cfg_force_down (cfg_force_down),
    .cfg_relink     (cfg_relink),
    .cfg_lost_limit (cfg_lost_limit),
    .flit_seen      (flit_seen),
    .crc_error      (crc_error),
    .up             (up),
    .ready          (ready),
    .lnk_ready      (lnk_ready),
    .lost           (lost),
    .lost_event     (lost_event)
  );

  assign sts_usable = up;
  assign sts_ready = ready;
  assign sts_lost = lost;

  // stage 1 receive register
  logic         rx_valid;
  logic         rx_vc;
  logic [127:0] rx_flit;

  always_ff @(posedge clk) begin
    rx_vc <= lnk_rx_vc;
    rx_flit <= lnk_rx_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= lnk_rx_valid && lnk_up;
    end
  end

  // stage 2 checks and route
  logic         wr_valid;
  logic         wr_vc;
  logic [127:0] wr_flit;
  logic [2:0]   wr_dest;
  logic [1:0]   drop_credit;
  logic         order_error;
  logic         length_error;
  logic         dest_error;
  logic         type_error;
  logic         route_drop;
  logic         abort_sent;
  logic         packet_dropped;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   request_credit;
  logic         request_alloc;
  logic         credit_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  dar_ingress #(
    .CHECK_CRC (1'b1),
    .LOCAL     (1'b0)
  ) u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (rx_valid),
    .in_vc          (rx_vc),
    .in_flit        (rx_flit),
    .die_x          (cfg_die_x),
    .die_y          (cfg_die_y),
    .usable         (cfg_link_usable),
    .link_reset     (!up),
    .req_credit     (request_credit),
    .req_busy       (1'b0),
    .req_gen        (1'b0),
    .req_blocked    (1'b0),
    .req_alloc      (request_alloc),
    .wr_valid       (wr_valid),
    .wr_vc          (wr_vc),
    .wr_flit        (wr_flit),
    .wr_dest        (wr_dest),
    .drop_credit    (drop_credit),
    .crc_error      (crc_error),
    .order_error    (order_error),
    .length_error   (length_error),
    .dest_error     (dest_error),
    .type_error     (type_error),
    .route_drop     (route_drop),
    .abort_sent     (abort_sent),
    .packet_dropped (packet_dropped),
    .credit_busy    (credit_busy)
  );

  assign flit_seen = wr_valid || drop_credit != 2'b00;

  // stage 3 queues and output register
  logic [1:0] out_credit;

  dar_vc_queues u_queues (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .wr_valid    ({wr_valid && wr_vc, wr_valid && !wr_vc}),
    .wr_flit     ({wr_flit, wr_flit}),
    .wr_dest     ({wr_dest, wr_dest}),
    .flush       ({2{!up}}),
    .skid_credit (sw_rx_credit),
    .out_valid   (sw_rx_valid),
    .out_vc      (sw_rx_vc),
    .out_flit    (sw_rx_flit),
    .out_dest    (sw_rx_dest),
    .out_credit  (out_credit)
  );

  // receive credits to the adapter
  // a drop and a departure can meet in one cycle, so a credit may wait a cycle in the backlog
  logic [1:0] rx_credit;

  for (genvar v = 0; v < 2; v++) begin : g_rx_credit
    logic [7:0] backlog;
    logic [8:0] total;
    logic       emit;
    logic       credit;

    assign total = {1'b0, backlog} + 9'(drop_credit[v]) + 9'(out_credit[v]);
    assign emit = total != 9'd0;

    always_ff @(posedge clk) begin
      if (!rst_n || !up) begin
        backlog <= '0;
      end else begin
        backlog <= 8'(total - 9'(emit));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= 1'b0;
      end else begin
        credit <= emit && up && lnk_up;
      end
    end

    assign rx_credit[v] = credit;
  end

  assign lnk_rx_credit = rx_credit & {2{cfg_port_en}};

  // egress, stages 6 to 8
  logic tx_valid;

  dar_link_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lnk_up        (lnk_up),
    .up            (up),
    .own_usable    (cfg_link_usable[cfg_side]),
    .sw_tx_valid   (sw_tx_valid),
    .sw_tx_vc      (sw_tx_vc),
    .sw_tx_flit    (sw_tx_flit),
    .sw_tx_credit  (sw_tx_credit),
    .lnk_tx_credit (lnk_tx_credit),
    .tx_valid      (tx_valid),
    .tx_vc         (lnk_tx_vc),
    .tx_flit       (lnk_tx_flit)
  );

  assign lnk_tx_valid = tx_valid && cfg_port_en;

  // error counters, clear wins
  always_ff @(posedge clk) begin
    if (!rst_n || cfg_clear[0]) begin
      sts_crc_count <= '0;
    end else if (crc_error && sts_crc_count != 16'hFFFF) begin
      sts_crc_count <= sts_crc_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_clear[1]) begin
      sts_drop_count <= '0;
    end else if ((packet_dropped || abort_sent) && sts_drop_count != 16'hFFFF) begin
      sts_drop_count <= sts_drop_count + 16'd1;
    end
  end

  // sticky status, set wins
  logic [7:0] sticky_set;

  assign sticky_set = {abort_sent, lost_event, route_drop, type_error, dest_error, length_error, order_error, crc_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_sticky <= '0;
    end else begin
      sts_sticky <= (sts_sticky & ~cfg_sticky_clear) | sticky_set;
    end
  end

endmodule
