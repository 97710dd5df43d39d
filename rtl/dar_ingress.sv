module dar_ingress
  import dar_pkg::*;
#(
  parameter bit CHECK_CRC = 1,
  parameter bit LOCAL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_vc,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] in_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   die_x,
  input  logic [1:0]   die_y,
  input  logic [3:0]   usable,
  input  logic         link_reset,
  output logic [3:0]   req_credit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         req_busy,
  input  logic         req_gen,
  input  logic         req_blocked,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         req_alloc,
  output logic         wr_valid,
  output logic         wr_vc,
  output logic [127:0] wr_flit,
  output logic [2:0]   wr_dest,
  output logic [1:0]   drop_credit,
  output logic         crc_error,
  output logic         order_error,
  output logic         length_error,
  output logic         dest_error,
  output logic         type_error,
  output logic         route_drop,
  output logic         abort_sent,
  output logic         packet_dropped,
  output logic         credit_busy
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PACKET = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  // abort tail
  localparam logic [111:0] ABORT_FIELDS = {KIND_TAIL, 1'b1, 109'd0};
  logic [15:0]  abort_crc;
  logic [127:0] abort_flit;

  dar_crc16 u_abort_crc (
    .data (ABORT_FIELDS),
    .crc  (abort_crc)
  );

  assign abort_flit = {ABORT_FIELDS, abort_crc};

  // per-vc packet state
  logic [1:0] state [2];
  logic [3:0] remaining [2];
  logic [2:0] route [2];

  // header fields
  logic [1:0] kind;
  logic       starts;
  logic       is_head;
  logic       is_single;
  logic       is_body;
  logic       is_tail;
  logic [3:0] dst_die;
  logic [3:0] dst_port;
  logic [3:0] ptype;
  logic [4:0] len;

  assign kind = in_flit[KIND_HI:KIND_LO];
  assign is_head = kind == KIND_HEAD;
  assign is_single = kind == KIND_SINGLE;
  assign is_body = kind == KIND_BODY;
  assign is_tail = kind == KIND_TAIL;
  assign starts = is_head | is_single;
  assign dst_die = in_flit[DST_DIE_HI:DST_DIE_LO];
  assign dst_port = in_flit[DST_PORT_HI:DST_PORT_LO];
  assign ptype = in_flit[PTYPE_HI:PTYPE_LO];
  assign len = in_flit[LEN_HI:LEN_LO];

  // request credit stamp
  logic         request;
  logic         stamp;
  logic [111:0] stamped;

  assign request = !ptype[3] && ptype != PT_TRACE;
  assign stamp = LOCAL && starts && request;
  assign req_credit = in_flit[CREDIT_HI:CREDIT_LO];

  always_comb begin
    stamped = in_flit[127:16];
    if (stamp) begin
      stamped[GEN_BIT - 16] = req_gen;
    end
  end

  // crc check or insertion
  logic [15:0]  computed_crc;
  logic         crc_good;
  logic [127:0] pass_flit;

  dar_crc16 u_crc (
    .data (CHECK_CRC ? in_flit[127:16] : stamped),
    .crc  (computed_crc)
  );

  if (CHECK_CRC) begin : g_check
    assign crc_good = computed_crc == in_flit[CRC_HI:CRC_LO];
    assign pass_flit = in_flit;
  end else begin : g_insert
    assign crc_good = 1'b1;
    assign pass_flit = {stamped, computed_crc};
  end

  // head checks
  logic reserved;
  logic one_flit_type;
  logic broadcast_type;
  logic length_ok;
  logic type_ok;
  logic dest_ok;
  logic checks_ok;
  logic [2:0] route_dest;
  logic route_fail;
  logic credit_taken;
  logic credit_ok;
  logic credit_stale;
  logic head_ok;

  assign reserved = ptype == 4'd6 || ptype == 4'd7 || ptype >= 4'd12;
  assign one_flit_type = ptype == PT_CFG_RD || ptype == PT_CFG_WR || ptype == PT_HALT || ptype == PT_RESUME
                      || ptype == PT_CFG_RSP || ptype == PT_BCAST_RSP || ptype == PT_ERR_RSP;
  assign broadcast_type = ptype == PT_HALT || ptype == PT_RESUME;
  assign length_ok = is_single ? len == 5'd1 : (len >= 5'd2 && len <= 5'd16);
  assign type_ok = !reserved && in_vc == (ptype != PT_TRACE) && !(one_flit_type && len != 5'd1);
  assign dest_ok = broadcast_type ? (dst_die == BROADCAST_DIE && dst_port == 4'd0) : dst_die < 4'(DIES);
  assign checks_ok = length_ok && type_ok && dest_ok;

  dar_route u_route (
    .die_x    (die_x),
    .die_y    (die_y),
    .dst_die  (dst_die),
    .dst_port (dst_port),
    .vc       (in_vc),
    .usable   (usable),
    .dest     (route_dest),
    .drop     (route_fail)
  );

  // a request accepted in the previous cycle is not yet busy in the table
  assign credit_taken = req_busy || (req_alloc && wr_flit[CREDIT_HI:CREDIT_LO] == req_credit);
  assign credit_ok = !(LOCAL && request && credit_taken);
  assign credit_stale = LOCAL && request && req_blocked;
  assign head_ok = crc_good && checks_ok && !route_fail && credit_ok && !credit_stale;

  // per-packet decision
  logic       take;
  logic [1:0] current;
  logic [3:0] left;
  logic       forward;
  logic       abort;
  logic [1:0] next_state;
  logic       load_route;
  logic       count_down;
  logic       head_dropped;
  logic       stray;
  logic       short_tail;
  logic       long_packet;

  assign take = in_valid && !link_reset;
  assign current = state[in_vc];
  assign left = remaining[in_vc];

  always_comb begin
    forward = 1'b0;
    abort = 1'b0;
    next_state = current;
    load_route = 1'b0;
    count_down = 1'b0;
    head_dropped = 1'b0;
    stray = 1'b0;
    short_tail = 1'b0;
    long_packet = 1'b0;
    if (current == PACKET) begin
      if (!crc_good || starts) begin
        abort = 1'b1;
        next_state = DISCARD;
      end else if (is_body) begin
        if (left == 4'd1) begin
          abort = 1'b1;
          long_packet = 1'b1;
          next_state = DISCARD;
        end else begin
          forward = 1'b1;
          count_down = 1'b1;
        end
      end else begin
        next_state = IDLE;
        if (left == 4'd1) begin
          forward = 1'b1;
        end else begin
          abort = 1'b1;
          short_tail = 1'b1;
        end
      end
    end else if (crc_good && starts) begin
      if (head_ok) begin
        forward = 1'b1;
        load_route = 1'b1;
        next_state = is_head ? PACKET : IDLE;
      end else begin
        head_dropped = 1'b1;
        next_state = DISCARD;
      end
    end else if (current == DISCARD) begin
      if (crc_good && is_tail) begin
        next_state = IDLE;
      end
    end else if (!crc_good) begin
      head_dropped = 1'b1;
      next_state = DISCARD;
    end else begin
      stray = 1'b1;
    end
  end

  // state update
  always_ff @(posedge clk) begin
    if (!rst_n || link_reset) begin
      for (int v = 0; v < 2; v++) begin
        state[v] <= IDLE;
        remaining[v] <= '0;
        route[v] <= '0;
      end
    end else if (take) begin
      state[in_vc] <= next_state;
      if (load_route) begin
        route[in_vc] <= route_dest;
        remaining[in_vc] <= 4'(len - 5'd1);
      end else if (count_down) begin
        remaining[in_vc] <= left - 4'd1;
      end
    end
  end

  // stage 2 register. a request on a free credit marks it busy even when it is
  // dropped, so that its timeout answers it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      drop_credit <= '0;
      req_alloc <= 1'b0;
      crc_error <= 1'b0;
      order_error <= 1'b0;
      length_error <= 1'b0;
      dest_error <= 1'b0;
      type_error <= 1'b0;
      route_drop <= 1'b0;
      abort_sent <= 1'b0;
      packet_dropped <= 1'b0;
      credit_busy <= 1'b0;
    end else begin
      wr_valid <= take && (forward || abort);
      drop_credit[0] <= take && !forward && !abort && !in_vc;
      drop_credit[1] <= take && !forward && !abort && in_vc;
      req_alloc <= take && stamp && current != PACKET && credit_ok;
      crc_error <= take && !crc_good;
      order_error <= take && crc_good && (stray || (current == PACKET && starts));
      length_error <= take && crc_good && (short_tail || long_packet || (head_dropped && !length_ok));
      dest_error <= take && head_dropped && crc_good && !dest_ok;
      type_error <= take && head_dropped && crc_good && !type_ok;
      route_drop <= take && head_dropped && crc_good && checks_ok && route_fail;
      abort_sent <= take && abort;
      packet_dropped <= take && head_dropped;
      credit_busy <= take && head_dropped && crc_good && checks_ok && !route_fail && !credit_ok;
    end
  end

  always_ff @(posedge clk) begin
    wr_vc <= in_vc;
    wr_flit <= abort ? abort_flit : pass_flit;
    wr_dest <= load_route ? route_dest : route[in_vc];
  end

endmodule
