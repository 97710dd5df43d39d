module dar_local
  import dar_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    port_en,
  input  logic                    cfg_enable,
  input  logic [1:0]              die_x,
  input  logic [1:0]              die_y,
  input  logic [3:0]              usable,
  input  logic                    dan_rx_valid,
  input  logic [FLIT_W-1:0]       dan_rx_flit,
  output logic                    dan_rx_credit,
  output logic                    dan_tx_valid,
  output logic [FLIT_W-1:0]       dan_tx_flit,
  input  logic                    dan_tx_credit,
  input  logic                    dan_up,
  output logic                    dan_ready,
  input  logic                    trc_rx_valid,
  input  logic [FLIT_W-1:0]       trc_rx_flit,
  output logic                    trc_rx_credit,
  output logic                    trc_tx_valid,
  output logic [FLIT_W-1:0]       trc_tx_flit,
  input  logic                    trc_tx_credit,
  input  logic                    trc_up,
  output logic                    trc_ready,
  output logic [1:0]              in_valid,
  output logic [1:0][FLIT_W-1:0]  in_flit,
  output logic [1:0][2:0]         in_dest,
  input  logic [1:0]              in_credit,
  input  logic                    out_valid,
  input  logic                    out_vc,
  input  logic [FLIT_W-1:0]       out_flit,
  output logic [1:0]              out_credit,
  output logic                    dan_usable,
  output logic                    trc_usable,
  input  logic [15:0]             req_time,
  output logic                    to_valid,
  output logic [7:0]              to_tag,
  output logic [7:0]              to_seq,
  output logic [3:0]              to_port,
  output logic [3:0]              to_type,
  input  logic                    to_take,
  output logic [18:0]             sticky_set,
  output logic                    drop_event,
  output logic                    late_event
);

  logic              dan_rx_valid_q;
  logic [FLIT_W-1:0] dan_rx_flit_q;
  logic              trc_rx_valid_q;
  logic [FLIT_W-1:0] trc_rx_flit_q;
  logic              dan_rx_clk;
  logic              trc_rx_clk;
  logic [3:0]        lookup_credit;
  logic              credit_busy_now;
  logic              credit_gen;
  logic              credit_blocked;
  logic              alloc;
  logic [1:0]        wr_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic              dan_ready_unused;
  logic              dan_lost_unused;
  logic              dan_lost_event_unused;
  logic              trc_ready_unused;
  logic              trc_lost_unused;
  logic              trc_lost_event_unused;
  logic [1:0]        wr_vc_unused;
  logic [3:0]        trc_credit_unused;
  logic              trc_alloc_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][FLIT_W-1:0] wr_flit;
  logic [1:0][2:0]   wr_dest;
  logic [1:0][1:0]   drop_credit;
  logic [1:0][8:0]   ingress_event;
  logic [1:0]        queue_credit;
  logic [1:0]        flush;
  logic              match_valid;
  logic [7:0]        match_tag;
  logic              match_gen;
  logic              match_error;
  logic              match_ok;
  logic              dan_tx_valid_q;
  logic              trc_tx_valid_q;
  logic              ejection_crc;
  logic              egress_drop;
  logic              egress_late;
  logic              dan_rx_credit_q;
  logic              trc_rx_credit_q;

  // ready handshake of both ports, as on a link that is never forced down or lost
  dar_link_state u_dan_state (
    .clk            (clk),
    .rst_n          (rst_n),
    .lnk_up         (dan_up),
    .cfg_enable     (cfg_enable),
    .cfg_port_en    (port_en),
    .cfg_force_down (1'b0),
    .cfg_relink     (1'b0),
    .cfg_lost_limit (4'd0),
    .flit_seen      (1'b0),
    .crc_error      (1'b0),
    .up             (dan_usable),
    .ready          (dan_ready_unused),
    .lnk_ready      (dan_ready),
    .lost           (dan_lost_unused),
    .lost_event     (dan_lost_event_unused)
  );

  dar_link_state u_trc_state (
    .clk            (clk),
    .rst_n          (rst_n),
    .lnk_up         (trc_up),
    .cfg_enable     (cfg_enable),
    .cfg_port_en    (port_en),
    .cfg_force_down (1'b0),
    .cfg_relink     (1'b0),
    .cfg_lost_limit (4'd0),
    .flit_seen      (1'b0),
    .crc_error      (1'b0),
    .up             (trc_usable),
    .ready          (trc_ready_unused),
    .lnk_ready      (trc_ready),
    .lost           (trc_lost_unused),
    .lost_event     (trc_lost_event_unused)
  );

  assign flush = {!dan_usable, !trc_usable};

  // stage 1 receive registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dan_rx_valid_q <= 1'b0;
      trc_rx_valid_q <= 1'b0;
    end else begin
      dan_rx_valid_q <= dan_rx_valid && dan_up;
      trc_rx_valid_q <= trc_rx_valid && trc_up;
    end
  end

  dar_clock_gate u_dan_rx_gate (
    .clk       (clk),
    .en        (dan_rx_valid),
    .test_mode (test_mode),
    .gclk      (dan_rx_clk)
  );

  dar_clock_gate u_trc_rx_gate (
    .clk       (clk),
    .en        (trc_rx_valid),
    .test_mode (test_mode),
    .gclk      (trc_rx_clk)
  );

  always_ff @(posedge dan_rx_clk) begin
    dan_rx_flit_q <= dan_rx_flit;
  end

  always_ff @(posedge trc_rx_clk) begin
    trc_rx_flit_q <= trc_rx_flit;
  end

  // stage 2 control ingress
  dar_ingress #(
    .CHECK_CRC (1'b0),
    .LOCAL     (1'b1)
  ) u_dan_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (dan_rx_valid_q),
    .in_vc          (1'b1),
    .in_flit        (dan_rx_flit_q),
    .die_x          (die_x),
    .die_y          (die_y),
    .usable         (usable),
    .link_reset     (flush[1]),
    .req_credit     (lookup_credit),
    .req_busy       (credit_busy_now),
    .req_gen        (credit_gen),
    .req_blocked    (credit_blocked),
    .req_alloc      (alloc),
    .wr_valid       (wr_valid[1]),
    .wr_vc          (wr_vc_unused[1]),
    .wr_flit        (wr_flit[1]),
    .wr_dest        (wr_dest[1]),
    .drop_credit    (drop_credit[1]),
    .crc_error      (ingress_event[1][0]),
    .order_error    (ingress_event[1][1]),
    .length_error   (ingress_event[1][2]),
    .dest_error     (ingress_event[1][3]),
    .type_error     (ingress_event[1][4]),
    .route_drop     (ingress_event[1][5]),
    .abort_sent     (ingress_event[1][6]),
    .packet_dropped (ingress_event[1][7]),
    .credit_busy    (ingress_event[1][8])
  );

  // trace carries no requests, so no credit lookup
  dar_ingress #(
    .CHECK_CRC (1'b0),
    .LOCAL     (1'b0)
  ) u_trc_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (trc_rx_valid_q),
    .in_vc          (1'b0),
    .in_flit        (trc_rx_flit_q),
    .die_x          (die_x),
    .die_y          (die_y),
    .usable         (usable),
    .link_reset     (flush[0]),
    .req_credit     (trc_credit_unused),
    .req_busy       (1'b0),
    .req_gen        (1'b0),
    .req_blocked    (1'b0),
    .req_alloc      (trc_alloc_unused),
    .wr_valid       (wr_valid[0]),
    .wr_vc          (wr_vc_unused[0]),
    .wr_flit        (wr_flit[0]),
    .wr_dest        (wr_dest[0]),
    .drop_credit    (drop_credit[0]),
    .crc_error      (ingress_event[0][0]),
    .order_error    (ingress_event[0][1]),
    .length_error   (ingress_event[0][2]),
    .dest_error     (ingress_event[0][3]),
    .type_error     (ingress_event[0][4]),
    .route_drop     (ingress_event[0][5]),
    .abort_sent     (ingress_event[0][6]),
    .packet_dropped (ingress_event[0][7]),
    .credit_busy    (ingress_event[0][8])
  );

  // end-to-end request credits
  dar_req_table u_req_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .clear         (!dan_usable),
    .req_time      (req_time),
    .lookup_credit (lookup_credit),
    .busy          (credit_busy_now),
    .gen           (credit_gen),
    .blocked       (credit_blocked),
    .alloc         (alloc),
    .alloc_sent    (!ingress_event[1][7]),
    .alloc_tag     (wr_flit[1][TAG_HI:TAG_LO]),
    .alloc_seq     (wr_flit[1][SEQ_HI:SEQ_LO]),
    .alloc_port    (wr_flit[1][SRC_PORT_HI:SRC_PORT_LO]),
    .alloc_type    (wr_flit[1][PTYPE_HI:PTYPE_LO]),
    .match_valid   (match_valid),
    .match_tag     (match_tag),
    .match_gen     (match_gen),
    .match_error   (match_error),
    .match_ok      (match_ok),
    .to_valid      (to_valid),
    .to_tag        (to_tag),
    .to_seq        (to_seq),
    .to_port       (to_port),
    .to_type       (to_type),
    .to_take       (to_take)
  );

  // stage 3 queues, each with its own output register beside its macros
  dar_local_queue #(
    .DEPTH (TRACE_DEPTH)
  ) u_trace_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .wr_valid    (wr_valid[0]),
    .wr_flit     (wr_flit[0]),
    .wr_dest     (wr_dest[0]),
    .flush       (flush[0]),
    .skid_credit (in_credit[0]),
    .out_valid   (in_valid[0]),
    .out_flit    (in_flit[0]),
    .out_dest    (in_dest[0]),
    .out_credit  (queue_credit[0])
  );

  dar_local_queue #(
    .DEPTH (CONTROL_DEPTH)
  ) u_control_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .wr_valid    (wr_valid[1]),
    .wr_flit     (wr_flit[1]),
    .wr_dest     (wr_dest[1]),
    .flush       (flush[1]),
    .skid_credit (in_credit[1]),
    .out_valid   (in_valid[1]),
    .out_flit    (in_flit[1]),
    .out_dest    (in_dest[1]),
    .out_credit  (queue_credit[1])
  );

  // receive credits, a queue credit and a drop credit can meet in one cycle
  dar_pulse_merge #(
    .N (2),
    .W (8)
  ) u_dan_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (!dan_usable || !dan_up),
    .pulse  ({queue_credit[1], drop_credit[1][1]}),
    .merged (dan_rx_credit_q)
  );

  dar_pulse_merge #(
    .N (2),
    .W (8)
  ) u_trc_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (!trc_usable || !trc_up),
    .pulse  ({queue_credit[0], drop_credit[0][0]}),
    .merged (trc_rx_credit_q)
  );

  // stages 6 to 8
  dar_local_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .in_valid      (out_valid),
    .in_vc         (out_vc),
    .in_flit       (out_flit),
    .port_credit   (out_credit),
    .dan_up        (dan_up),
    .trc_up        (trc_up),
    .dan_usable    (dan_usable),
    .trc_usable    (trc_usable),
    .dan_tx_credit (dan_tx_credit),
    .trc_tx_credit (trc_tx_credit),
    .match_valid   (match_valid),
    .match_tag     (match_tag),
    .match_gen     (match_gen),
    .match_error   (match_error),
    .match_ok      (match_ok),
    .dan_valid     (dan_tx_valid_q),
    .dan_flit      (dan_tx_flit),
    .trc_valid     (trc_tx_valid_q),
    .trc_flit      (trc_tx_flit),
    .crc_event     (ejection_crc),
    .drop_event    (egress_drop),
    .late_event    (egress_late)
  );

  // events for the endpoint
  assign sticky_set[7:0] = {ingress_event[1][6], 1'b0, ingress_event[1][5:0]};
  assign sticky_set[15:8] = {ingress_event[0][6], 1'b0, ingress_event[0][5:0]};
  assign sticky_set[16] = ejection_crc;
  assign sticky_set[17] = ingress_event[1][8];
  assign sticky_set[18] = egress_late;

  // an abort tail written by an ingress counts as a drop, as on a link
  dar_pulse_merge #(
    .N (3),
    .W (4)
  ) u_drop_events (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (1'b0),
    .pulse  ({egress_drop, ingress_event[0][7] | ingress_event[0][6], ingress_event[1][7] | ingress_event[1][6]}),
    .merged (drop_event)
  );

  dar_pulse_merge #(
    .N (2),
    .W (4)
  ) u_late_events (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (1'b0),
    .pulse  ({egress_late, ingress_event[1][8]}),
    .merged (late_event)
  );

  // asynchronous port gate
  assign dan_rx_credit = port_en && dan_rx_credit_q;
  assign trc_rx_credit = port_en && trc_rx_credit_q;
  assign dan_tx_valid = port_en && dan_tx_valid_q;
  assign trc_tx_valid = port_en && trc_tx_valid_q;

endmodule
