module dar_endpoint
  import dar_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic [1:0]              die_x,
  input  logic [1:0]              die_y,
  input  logic [3:0]              link_usable,
  input  logic                    req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_W-1:0]       req_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    bcast_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_W-1:0]       bcast_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]              bcast_parent,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]              bcast_targets,
  output logic                    bcast_free,
  input  logic [4:0]              rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0][FLIT_W-1:0]  rsp_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    ep_valid,
  output logic [FLIT_W-1:0]       ep_flit,
  output logic [2:0]              ep_dest,
  input  logic                    ep_grant,
  input  logic                    to_valid,
  input  logic [7:0]              to_tag,
  input  logic [7:0]              to_seq,
  input  logic [3:0]              to_port,
  input  logic [3:0]              to_type,
  output logic                    to_take,
  output logic [3:0]              force_down,
  output logic [3:0]              relink,
  output logic [3:0]              lost_limit,
  output logic [3:0][1:0]         link_clear,
  output logic [3:0][7:0]         link_sticky_clear,
  output logic [15:0]             req_time,
  output logic [7:0]              dan_credits,
  output logic [7:0]              trc_credits,
  input  logic [3:0]              link_up,
  input  logic [3:0]              link_ready,
  input  logic [3:0]              link_lost,
  input  logic                    dan_up,
  input  logic                    trc_up,
  input  logic [3:0][15:0]        link_crc_count,
  input  logic [3:0][15:0]        link_drop_count,
  input  logic [3:0][7:0]         link_sticky,
  input  logic [21:0]             local_sticky_set,
  input  logic                    local_drop,
  input  logic                    late_event
);

  localparam int ENTRIES = 16;
  localparam int SLOT_CREDITS = 4;
  localparam int SLOT_W = 26;

  localparam logic [1:0] RSP_CFG = 2'd0;
  localparam logic [1:0] RSP_BCAST = 2'd1;
  localparam logic [1:0] RSP_ERR = 2'd2;

  localparam int CLASS_SLOT = 0;
  localparam int CLASS_MERGE = 1;
  localparam int CLASS_BUSY = 2;
  localparam int CLASS_TIMEOUT = 3;

  typedef struct packed {
    logic [1:0]      kind;
    logic            read;
    logic [1:0]      status;
    logic [3:0]      die;
    logic [3:0]      port;
    logic [7:0]      field;
    logic [DIES-1:0] mask;
    logic [7:0]      tag;
    logic [7:0]      seq;
  } response_t;

  typedef struct packed {
    logic [3:0]      dst_die;
    logic [3:0]      dst_port;
    logic [1:0]      kind;
    logic [7:0]      tag;
    logic [7:0]      seq;
    logic [1:0]      status;
    logic [7:0]      field;
    logic [DIES-1:0] mask;
    logic [31:0]     data;
  } build_t;

  localparam int RESPONSE_W = $bits(response_t);

  logic [3:0]          this_die;
  logic [1:0]          req_kind;
  logic [3:0]          req_type;
  logic [3:0]          req_source;
  logic                req_config;
  logic                config_write;
  logic                write_ok;
  logic                bad_request;
  logic [SLOT_W-1:0]   slot_word;
  logic                free_before;
  logic                busy_answer;
  logic [3:0]          bcast_origin;
  logic                bcast_resume;
  logic [1:0]          origin_dx;
  logic [1:0]          origin_dy;
  logic [2:0]          bcast_hops;
  logic                slot_ready;
  logic [3:0]          slot_die;
  logic [1:0]          slot_credit;
  logic [SLOT_W-1:0]   slot_data;
  logic                busy_ready;
  logic [3:0]          busy_die;
  logic [3:0]          busy_credit;
  logic                busy_resume;
  logic                busy_gen;
  logic [3:0]          busy_port;
  logic [4:0][3:0]     rsp_origin;
  logic [4:0][3:0]     rsp_credit;
  logic [4:0][3:0]     rsp_type;
  logic [4:0]          rsp_gen;
  logic [4:0][DIES-1:0] rsp_mask;
  logic [4:0]          unmatched;
  logic                merge_ready;
  logic [3:0]          merge_origin;
  logic [3:0]          merge_port;
  logic [7:0]          merge_tag;
  logic [7:0]          merge_seq;
  logic                merge_resume;
  logic [DIES-1:0]     merge_mask;
  logic                merge_complete;
  logic [15:0]         bcast_base;
  logic [15:0]         bcast_step;
  logic [3:0]          class_ready;
  logic [3:0]          class_grant;
  logic [3:0]          take;
  response_t           offered [4];
  response_t           chosen;
  logic                issue;
  logic                stall;
  logic                pick_valid;
  logic                pick_clk;
  response_t           pick;
  logic [3:0]          neighbour;
  logic                build_valid;
  logic                build_clk;
  build_t              build_next;
  build_t              build;
  logic [31:0]         read_data;
  logic                read_ok;
  logic                push;
  logic                pop;
  logic                head_load;
  logic                spare_load;
  logic                spare_valid;
  build_t              spare;
  build_t              outgoing;
  logic [111:0]        header;
  logic [15:0]         crc;
  build_t              head;
  logic [15:0]         head_crc;
  logic [2:0]          route_dest;
  logic                route_drop;
  logic                to_self;
  logic                deliver;

  assign this_die = {die_y, die_x};

  // requests to access port 0
  assign req_kind = req_flit[KIND_HI:KIND_LO];
  assign req_type = req_flit[PTYPE_HI:PTYPE_LO];
  assign req_source = req_flit[SRC_DIE_HI:SRC_DIE_LO];
  assign req_config = req_valid
                      && req_kind == KIND_SINGLE
                      && (req_type == PT_CFG_RD || req_type == PT_CFG_WR)
                      && req_source < 4'(DIES)
                      && req_flit[CREDIT_HI:CREDIT_LO+2] == 2'd0;
  assign config_write = req_config && req_type == PT_CFG_WR;
  assign bad_request = req_valid && req_kind[0] && !req_config;

  assign slot_word = {req_type == PT_CFG_RD,
                      req_type == PT_CFG_WR && !write_ok,
                      req_flit[ADDR_HI:ADDR_LO],
                      req_flit[SRC_PORT_HI:SRC_PORT_LO],
                      req_flit[TAG_HI:CREDIT_HI+1],
                      req_flit[SEQ_HI:SEQ_LO]};

  dar_response_slots #(
    .SLOT_CREDITS (SLOT_CREDITS),
    .SLOT_W       (SLOT_W)
  ) u_slots (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .write_valid  (req_config),
    .write_die    (req_source),
    .write_credit (req_flit[CREDIT_LO+1:CREDIT_LO]),
    .write_data   (slot_word),
    .ready        (slot_ready),
    .ready_die    (slot_die),
    .ready_credit (slot_credit),
    .ready_data   (slot_data),
    .take         (take[CLASS_SLOT])
  );

  // broadcasts arrive one cycle after the switch saw bcast_free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_before <= 1'b0;
    end else begin
      free_before <= bcast_free;
    end
  end

  assign busy_answer = bcast_valid && !free_before;
  assign bcast_origin = bcast_flit[SRC_DIE_HI:SRC_DIE_LO];
  assign bcast_resume = bcast_flit[PTYPE_HI:PTYPE_LO] == PT_RESUME;
  assign origin_dx = die_x > bcast_origin[1:0] ? die_x - bcast_origin[1:0] : bcast_origin[1:0] - die_x;
  assign origin_dy = die_y > bcast_origin[3:2] ? die_y - bcast_origin[3:2] : bcast_origin[3:2] - die_y;
  assign bcast_hops = {1'b0, origin_dx} + {1'b0, origin_dy};

  dar_busy_flags u_busy (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .this_die     (this_die),
    .write_valid  (busy_answer && bcast_origin < 4'(DIES)),
    .write_die    (bcast_origin),
    .write_credit (bcast_flit[CREDIT_HI:CREDIT_LO]),
    .write_resume (bcast_resume),
    .write_gen    (bcast_flit[GEN_BIT]),
    .write_port   (bcast_flit[SRC_PORT_HI:SRC_PORT_LO]),
    .ready        (busy_ready),
    .ready_die    (busy_die),
    .ready_credit (busy_credit),
    .ready_resume (busy_resume),
    .ready_gen    (busy_gen),
    .ready_port   (busy_port),
    .take         (take[CLASS_BUSY])
  );

  // broadcast merge table
  for (genvar p = 0; p < 5; p++) begin : g_response
    assign rsp_origin[p] = rsp_flit[p][ORIGIN_HI:ORIGIN_LO];
    assign rsp_credit[p] = rsp_flit[p][CREDIT_HI:CREDIT_LO];
    assign rsp_type[p] = rsp_flit[p][REQ_TYPE_HI:REQ_TYPE_LO];
    assign rsp_gen[p] = rsp_flit[p][GEN_BIT];
    assign rsp_mask[p] = rsp_flit[p][MASK_HI:MASK_LO];
  end

  dar_merge_table #(
    .ENTRIES (ENTRIES)
  ) u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .bcast_base     (bcast_base),
    .bcast_step     (bcast_step),
    .open_valid     (bcast_valid && free_before),
    .open_origin    (bcast_origin),
    .open_port      (bcast_flit[SRC_PORT_HI:SRC_PORT_LO]),
    .open_tag       (bcast_flit[TAG_HI:TAG_LO]),
    .open_seq       (bcast_flit[SEQ_HI:SEQ_LO]),
    .open_resume    (bcast_resume),
    .open_owed      (bcast_targets),
    .open_hops      (bcast_hops),
    .free           (bcast_free),
    .rsp_valid      (rsp_valid),
    .rsp_origin     (rsp_origin),
    .rsp_credit     (rsp_credit),
    .rsp_type       (rsp_type),
    .rsp_gen        (rsp_gen),
    .rsp_mask       (rsp_mask),
    .unmatched      (unmatched),
    .ready          (merge_ready),
    .ready_origin   (merge_origin),
    .ready_port     (merge_port),
    .ready_tag      (merge_tag),
    .ready_seq      (merge_seq),
    .ready_resume   (merge_resume),
    .ready_mask     (merge_mask),
    .ready_complete (merge_complete),
    .take           (take[CLASS_MERGE])
  );

  // every class as a response
  assign offered[CLASS_SLOT] = {RSP_CFG,
                                slot_data[25],
                                {1'b0, slot_data[24]},
                                slot_die,
                                slot_data[15:12],
                                slot_data[23:16],
                                {DIES{1'b0}},
                                slot_data[11:8],
                                2'd0,
                                slot_credit,
                                slot_data[7:0]};

  assign offered[CLASS_MERGE] = {RSP_BCAST,
                                 1'b0,
                                 merge_complete ? 2'd0 : 2'd2,
                                 merge_origin,
                                 merge_port,
                                 merge_resume ? PT_RESUME : PT_HALT,
                                 merge_origin,
                                 merge_mask,
                                 merge_tag,
                                 merge_seq};

  assign offered[CLASS_BUSY] = {RSP_BCAST,
                                1'b0,
                                2'd1,
                                busy_die,
                                busy_port,
                                busy_resume ? PT_RESUME : PT_HALT,
                                busy_die,
                                {DIES{1'b0}},
                                4'd0,
                                busy_credit,
                                7'd0,
                                busy_gen};

  assign offered[CLASS_TIMEOUT] = {RSP_ERR,
                                   1'b0,
                                   2'd3,
                                   this_die,
                                   to_port,
                                   to_type,
                                   4'd0,
                                   {DIES{1'b0}},
                                   to_tag,
                                   to_seq};

  // round robin over the four classes, each of which offers one held response
  assign class_ready = {to_valid, busy_ready, merge_ready, slot_ready};
  assign issue = !stall && |class_ready;

  dar_rr_arbiter #(
    .N (4)
  ) u_class (
    .clk     (clk),
    .rst_n   (rst_n),
    .req     (class_ready),
    .advance (issue),
    .grant   (class_grant)
  );

  assign take = {4{issue}} & class_grant;
  assign to_take = take[CLASS_TIMEOUT];

  always_comb begin
    chosen = '0;
    for (int k = 0; k < 4; k++) begin
      chosen = chosen | ({RESPONSE_W{class_grant[k]}} & offered[k]);
    end
  end

  // pick register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (!stall) begin
      pick_valid <= issue;
    end
  end

  dar_clock_gate u_pick_gate (
    .clk       (clk),
    .en        (issue),
    .test_mode (test_mode),
    .gclk      (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick <= chosen;
  end

  // build register
  always_comb begin
    if (pick.die == this_die) begin
      neighbour = this_die;
    end else if (pick.die[3:2] == die_y) begin
      neighbour = {die_y, pick.die[1:0] < die_x ? die_x - 2'd1 : die_x + 2'd1};
    end else begin
      neighbour = {pick.die[3:2] < die_y ? die_y - 2'd1 : die_y + 2'd1, die_x};
    end
  end

  dar_config_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .die_x             (die_x),
    .die_y             (die_y),
    .write_valid       (config_write),
    .write_addr        (req_flit[ADDR_HI:ADDR_LO]),
    .write_data        (req_flit[DATA_HI:DATA_LO]),
    .write_ok          (write_ok),
    .read_addr         (pick.field),
    .read_data         (read_data),
    .read_ok           (read_ok),
    .force_down        (force_down),
    .relink            (relink),
    .lost_limit        (lost_limit),
    .link_clear        (link_clear),
    .link_sticky_clear (link_sticky_clear),
    .bcast_base        (bcast_base),
    .bcast_step        (bcast_step),
    .req_time          (req_time),
    .dan_credits       (dan_credits),
    .trc_credits       (trc_credits),
    .link_up           (link_up),
    .link_ready        (link_ready),
    .link_lost         (link_lost),
    .dan_up            (dan_up),
    .trc_up            (trc_up),
    .link_crc_count    (link_crc_count),
    .link_drop_count   (link_drop_count),
    .link_sticky       (link_sticky),
    .local_sticky_set  (local_sticky_set),
    .local_drop        (local_drop),
    .late_event        (late_event),
    .unmatched         (unmatched),
    .busy_event        (busy_answer),
    .bad_request       (bad_request),
    .timeout_event     (to_take)
  );

  // a broadcast response goes one hop towards the origin, or to its requester at the origin
  always_comb begin
    build_next.dst_die = pick.die;
    build_next.dst_port = pick.port;
    case (pick.kind)
      RSP_BCAST: begin
        build_next.dst_die = neighbour;
        build_next.dst_port = pick.die == this_die ? pick.port : 4'd0;
      end
      RSP_ERR: build_next.dst_die = this_die;
      default: ;
    endcase
    build_next.kind = pick.kind;
    build_next.tag = pick.tag;
    build_next.seq = pick.seq;
    build_next.status = pick.read ? {1'b0, !read_ok} : pick.status;
    build_next.field = pick.field;
    build_next.mask = pick.mask;
    build_next.data = pick.read ? read_data : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
    end else if (!stall) begin
      build_valid <= pick_valid;
    end
  end

  dar_clock_gate u_build_gate (
    .clk       (clk),
    .en        (pick_valid && !stall),
    .test_mode (test_mode),
    .gclk      (build_clk)
  );

  always_ff @(posedge build_clk) begin
    build <= build_next;
  end

  // response flit header in the order of the flit format
  function automatic logic [111:0] response_header(input build_t record, input logic [3:0] source_die);
    return {KIND_SINGLE,
            1'b0,
            record.dst_die,
            record.dst_port,
            source_die,
            4'd0,
            2'b10,
            record.kind[1],
            |record.kind,
            record.tag,
            5'd1,
            8'd0,
            record.seq,
            2'd0,
            record.status,
            record.field,
            4'd0,
            record.mask,
            record.data};
  endfunction

  // two-entry output queue, so that ep_grant reaches no stage behind it. the spare
  // keeps the build record, and the flit, crc and route are formed after the choice.
  assign outgoing = spare_valid ? spare : build;

  assign header = response_header(outgoing, this_die);

  dar_crc16 u_crc (
    .data (header),
    .crc  (crc)
  );

  dar_route u_route (
    .die_x    (die_x),
    .die_y    (die_y),
    .dst_die  (outgoing.dst_die),
    .dst_port (outgoing.dst_port),
    .vc       (1'b1),
    .usable   (link_usable),
    .dest     (route_dest),
    .drop     (route_drop)
  );

  // a response that no output serves is dropped, and its requester times out. the
  // broadcast code counts too, since a merged response for an origin of 12 to 15
  // is addressed to die 15 from the top row. a push sees the build record, and the
  // spare is checked again as it moves up, on the link states of that cycle.
  assign to_self = outgoing.dst_die == this_die;
  assign deliver = to_self || (!route_drop && route_dest != DEST_BCAST);

  assign push = build_valid && !stall && deliver;
  assign pop = ep_valid && ep_grant;
  assign head_load = (!ep_valid || pop) && (spare_valid || push);
  assign spare_load = push && ep_valid && !pop;
  assign stall = spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ep_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!ep_valid || pop) begin
        ep_valid <= (spare_valid || push) && deliver;
      end
      spare_valid <= spare_load || (spare_valid && ep_valid && !pop);
    end
  end

  // the spare and head registers load through an enable, not a clock gate. a gate placed
  // in the clock tree is clocked about 220 ps ahead of the registers, which the enable path
  // from the merge table and the allocator cannot give up.
  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare <= build;
    end
  end

  // the head register keeps the record and its crc, and the flit's constant fields are
  // driven at the output, so that no flop holds a constant
  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= outgoing;
      head_crc <= crc;
      ep_dest <= to_self ? DEST_LOCAL : route_dest;
    end
  end

  assign ep_flit = {response_header(head, this_die), head_crc};

endmodule
