package dar_bench_pkg;

  import dar_pkg::*;

  // bench port numbers
  localparam int PORTS = 6;
  localparam int PORT_N = 0;
  localparam int PORT_E = 1;
  localparam int PORT_S = 2;
  localparam int PORT_W = 3;
  localparam int PORT_DAN = 4;
  localparam int PORT_TRC = 5;
  localparam int STREAMS = PORTS * 2 * PORTS;

  // route codes of the route table
  localparam int ROUTE_LOCAL = 4;
  localparam int ROUTE_BCAST = 6;
  localparam int ROUTE_DROP = 7;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_DIE = 8'h01;
  localparam logic [7:0] REG_LINK_CTRL = 8'h02;
  localparam logic [7:0] REG_LINK_STATE = 8'h03;
  localparam logic [7:0] REG_BCAST_TIME = 8'h04;
  localparam logic [7:0] REG_REQ_TIME = 8'h05;
  localparam logic [7:0] REG_LOCAL_CREDITS = 8'h06;
  localparam logic [7:0] REG_STICKY = 8'h07;
  localparam logic [7:0] REG_STICKY_LOCAL = 8'h08;
  localparam logic [7:0] REG_CRC_COUNT = 8'h10;
  localparam logic [7:0] REG_DROP_COUNT = 8'h14;
  localparam logic [7:0] REG_DROP_COUNT_L = 8'h18;
  localparam logic [7:0] REG_LATE_COUNT = 8'h19;
  localparam logic [7:0] REG_UNMATCHED_COUNT = 8'h1A;
  localparam logic [7:0] REG_BUSY_COUNT = 8'h1B;
  localparam logic [7:0] REG_TIMEOUT_COUNT = 8'h1C;
  localparam logic [7:0] REG_SCRATCH = 8'h1F;

  // ingress sticky bits
  localparam int STICKY_CRC = 0;
  localparam int STICKY_ORDER = 1;
  localparam int STICKY_LENGTH = 2;
  localparam int STICKY_DEST = 3;
  localparam int STICKY_TYPE = 4;
  localparam int STICKY_ROUTE = 5;
  localparam int STICKY_LOST = 6;
  localparam int STICKY_ABORT = 7;

  // STICKY_LOCAL bits above the two ingress bytes
  localparam int LOCAL_EJECT_CRC = 16;
  localparam int LOCAL_CREDIT_BUSY = 17;
  localparam int LOCAL_LATE = 18;
  localparam int LOCAL_UNMATCHED = 19;
  localparam int LOCAL_MERGE_BUSY = 20;
  localparam int LOCAL_BAD_REQUEST = 21;

  // one expected flit at one output
  typedef struct packed {
    logic [127:0] flit;
    logic         gen_unknown;
    logic         cut;
    logic [31:0]  sent;
    logic [31:0]  packet;
  } expect_t;

  // one flit waiting in a bench sender; its CRC is written when it is sent
  typedef struct packed {
    logic [127:0] flit;
    logic         bad_crc;
    logic         vc;
    logic         automatic_route;
    logic [6:0]   ports;
    logic         aborted;
    logic         optional;
    logic [31:0]  packet;
  } send_t;

  // a flit the endpoint must produce, compared under a mask
  typedef struct packed {
    logic [3:0]   port;
    logic [127:0] value;
    logic [127:0] mask;
    logic         matched;
    logic [127:0] seen;
    logic [31:0]  cycle;
    logic         optional;
  } response_t;

  // the loop bound is a variable so that each call keeps one loop instead of 112 unrolled steps
  function automatic logic [15:0] crc16(input logic [127:0] flit);
    logic [15:0] crc;
    logic [127:0] bits_left;
    logic feedback;
    int count;
    crc = 16'hFFFF;
    bits_left = flit;
    count = 112;
    while (count > 0) begin
      feedback = crc[15] ^ bits_left[127];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      bits_left = bits_left << 1;
      count--;
    end
    return crc;
  endfunction

  function automatic logic [127:0] seal(input logic [127:0] flit);
    return {flit[127:16], crc16(flit)};
  endfunction

  function automatic logic crc_ok(input logic [127:0] flit);
    return crc16(flit) == flit[15:0];
  endfunction

  function automatic logic [127:0] make_head(
      input logic [1:0] kind,
      input logic [3:0] dst_die,
      input logic [3:0] dst_port,
      input logic [3:0] src_die,
      input logic [3:0] src_port,
      input logic [3:0] ptype,
      input logic [7:0] tag,
      input logic [4:0] len,
      input logic [7:0] flow,
      input logic [7:0] seq,
      input logic [59:0] payload);
    return {kind, 1'b0, dst_die, dst_port, src_die, src_port, ptype, tag, len, flow, seq, payload, 16'h0000};
  endfunction

  function automatic logic [127:0] make_data(input logic [1:0] kind, input logic [108:0] data);
    return {kind, 1'b0, data, 16'h0000};
  endfunction

  function automatic logic [127:0] abort_tail();
    return {KIND_TAIL, 1'b1, 125'd0};
  endfunction

  function automatic logic [1:0] kind_of(input logic [127:0] flit);
    return flit[KIND_HI:KIND_LO];
  endfunction

  function automatic logic is_head(input logic [127:0] flit);
    return flit[KIND_HI:KIND_LO] == KIND_HEAD || flit[KIND_HI:KIND_LO] == KIND_SINGLE;
  endfunction

  function automatic logic is_last(input logic [127:0] flit);
    return flit[KIND_HI:KIND_LO] == KIND_TAIL || flit[KIND_HI:KIND_LO] == KIND_SINGLE;
  endfunction

  function automatic logic is_abort(input logic [127:0] flit);
    return flit[KIND_HI:KIND_LO] == KIND_TAIL && flit[ABORT_BIT];
  endfunction

  function automatic logic [3:0] ptype_of(input logic [127:0] flit);
    return flit[PTYPE_HI:PTYPE_LO];
  endfunction

  function automatic logic [3:0] credit_of(input logic [127:0] flit);
    return flit[CREDIT_HI:CREDIT_LO];
  endfunction

  function automatic logic is_request(input logic [3:0] ptype);
    return ptype >= 4'd1 && ptype <= 4'd7;
  endfunction

  function automatic logic is_response(input logic [3:0] ptype);
    return ptype >= 4'd8 && ptype <= 4'd11;
  endfunction

  function automatic logic [127:0] set_gen(input logic [127:0] flit, input logic gen);
    logic [127:0] stamped;
    stamped = flit;
    stamped[GEN_BIT] = gen;
    return seal(stamped);
  endfunction

  function automatic int stream_index(input int in_port, input int vc, input int out_port);
    return (in_port * 2 + vc) * PORTS + out_port;
  endfunction

  function automatic string port_name(input int port);
    case (port)
      PORT_N: return "lnk_n";
      PORT_E: return "lnk_e";
      PORT_S: return "lnk_s";
      PORT_W: return "lnk_w";
      PORT_DAN: return "dan";
      PORT_TRC: return "trc";
      default: return "endpoint";
    endcase
  endfunction

  function automatic int opposite(input int side);
    return (side + 2) % 4;
  endfunction

endpackage
