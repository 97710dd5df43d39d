`timescale 1ns/1ps

module dar_tb;

  import dar_pkg::*;
  import dar_bench_pkg::*;

  // clocks, reset and straps
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [5:0] pll_div = 6'd10;
  logic [1:0] die_x = 2'd1;
  logic [1:0] die_y = 2'd1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;
  wire clk;
  real ref_half_ns = 5.0;

  // loop bounds are variables, so that loops whose bodies inline large functions are not unrolled
  int port_count = PORTS;
  int link_count = 4;
  int die_count = DIES;
  int credit_count = 16;
  int stream_count = STREAMS;
  int vc_count = 2;

  // ports as arrays: 0 north, 1 east, 2 south, 3 west, 4 dan, 5 trc
  logic rx_valid [PORTS];
  logic rx_vc [PORTS];
  logic [127:0] rx_flit [PORTS];
  wire [1:0] rx_credit [PORTS];
  wire tx_valid [PORTS];
  wire tx_vc [PORTS];
  wire [127:0] tx_flit [PORTS];
  logic [1:0] tx_credit [PORTS];
  logic up [PORTS];
  wire ready [PORTS];

  initial begin
    for (int p = 0; p < port_count; p++) begin
      rx_valid[p] = 1'b0;
      rx_vc[p] = 1'b0;
      rx_flit[p] = '0;
      tx_credit[p] = 2'b00;
      up[p] = 1'b0;
    end
  end

  assign rx_credit[PORT_DAN][0] = 1'b0;
  assign rx_credit[PORT_TRC][1] = 1'b0;
  assign tx_vc[PORT_DAN] = 1'b1;
  assign tx_vc[PORT_TRC] = 1'b0;

  dar_top dut (
    .ref_clk(ref_clk),
    .rst_n(rst_n),
    .pll_div(pll_div),
    .die_x(die_x),
    .die_y(die_y),
    .dbg_clk_out(clk),
    .lnk_n_rx_valid(rx_valid[PORT_N]),
    .lnk_n_rx_vc(rx_vc[PORT_N]),
    .lnk_n_rx_flit(rx_flit[PORT_N]),
    .lnk_n_rx_credit(rx_credit[PORT_N]),
    .lnk_n_tx_valid(tx_valid[PORT_N]),
    .lnk_n_tx_vc(tx_vc[PORT_N]),
    .lnk_n_tx_flit(tx_flit[PORT_N]),
    .lnk_n_tx_credit(tx_credit[PORT_N]),
    .lnk_n_up(up[PORT_N]),
    .lnk_n_ready(ready[PORT_N]),
    .lnk_e_rx_valid(rx_valid[PORT_E]),
    .lnk_e_rx_vc(rx_vc[PORT_E]),
    .lnk_e_rx_flit(rx_flit[PORT_E]),
    .lnk_e_rx_credit(rx_credit[PORT_E]),
    .lnk_e_tx_valid(tx_valid[PORT_E]),
    .lnk_e_tx_vc(tx_vc[PORT_E]),
    .lnk_e_tx_flit(tx_flit[PORT_E]),
    .lnk_e_tx_credit(tx_credit[PORT_E]),
    .lnk_e_up(up[PORT_E]),
    .lnk_e_ready(ready[PORT_E]),
    .lnk_s_rx_valid(rx_valid[PORT_S]),
    .lnk_s_rx_vc(rx_vc[PORT_S]),
    .lnk_s_rx_flit(rx_flit[PORT_S]),
    .lnk_s_rx_credit(rx_credit[PORT_S]),
    .lnk_s_tx_valid(tx_valid[PORT_S]),
    .lnk_s_tx_vc(tx_vc[PORT_S]),
    .lnk_s_tx_flit(tx_flit[PORT_S]),
    .lnk_s_tx_credit(tx_credit[PORT_S]),
    .lnk_s_up(up[PORT_S]),
    .lnk_s_ready(ready[PORT_S]),
    .lnk_w_rx_valid(rx_valid[PORT_W]),
    .lnk_w_rx_vc(rx_vc[PORT_W]),
    .lnk_w_rx_flit(rx_flit[PORT_W]),
    .lnk_w_rx_credit(rx_credit[PORT_W]),
    .lnk_w_tx_valid(tx_valid[PORT_W]),
    .lnk_w_tx_vc(tx_vc[PORT_W]),
    .lnk_w_tx_flit(tx_flit[PORT_W]),
    .lnk_w_tx_credit(tx_credit[PORT_W]),
    .lnk_w_up(up[PORT_W]),
    .lnk_w_ready(ready[PORT_W]),
    .dan_rx_valid(rx_valid[PORT_DAN]),
    .dan_rx_flit(rx_flit[PORT_DAN]),
    .dan_rx_credit(rx_credit[PORT_DAN][1]),
    .dan_tx_valid(tx_valid[PORT_DAN]),
    .dan_tx_flit(tx_flit[PORT_DAN]),
    .dan_tx_credit(tx_credit[PORT_DAN][1]),
    .dan_up(up[PORT_DAN]),
    .dan_ready(ready[PORT_DAN]),
    .trc_rx_valid(rx_valid[PORT_TRC]),
    .trc_rx_flit(rx_flit[PORT_TRC]),
    .trc_rx_credit(rx_credit[PORT_TRC][0]),
    .trc_tx_valid(tx_valid[PORT_TRC]),
    .trc_tx_flit(tx_flit[PORT_TRC]),
    .trc_tx_credit(tx_credit[PORT_TRC][0]),
    .trc_up(up[PORT_TRC]),
    .trc_ready(ready[PORT_TRC]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(ref_half_ns) ref_clk = ~ref_clk;

  // run state
  string test_name = "random";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  int die = 5;
  int my_x = 1;
  int my_y = 1;
  int unsigned cycle = 0;
  int errors = 0;
  bit judge = 1'b0;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 150)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    else if (errors == 151)
      $display("ERROR further errors not printed");
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [68:0] random_data();
    return {5'(random_word()), random_word(), random_word()};
  endfunction

  // neighbours and routes
  bit present [PORTS];
  bit up_next [PORTS];
  logic [3:0] route_table [0:4095];

  function automatic int neighbour_die(input int side);
    case (side)
      PORT_N: return die + 4;
      PORT_E: return die + 1;
      PORT_S: return die - 4;
      default: return die - 1;
    endcase
  endfunction

  function automatic int side_of_die(input int other);
    for (int side = 0; side < link_count; side++)
      if (present[side] && neighbour_die(side) == other)
        return side;
    return -1;
  endfunction

  function automatic logic [3:0] usable_now();
    logic [3:0] usable;
    for (int side = 0; side < link_count; side++)
      usable[side] = up_next[side];
    return usable;
  endfunction

  function automatic int rule_route(input int from_die, input logic [3:0] usable, input int dst);
    int x;
    int y;
    int dx;
    int dy;
    // a detour around a down X link always takes the same Y side, so that detours form no ring
    int side;
    x = from_die % 4;
    y = from_die / 4;
    dx = dst % 4;
    dy = dst / 4;
    if (dst == 15)
      return ROUTE_BCAST;
    if (dx == x && dy == y)
      return ROUTE_LOCAL;
    if (dx > x && usable[PORT_E])
      return PORT_E;
    if (dx < x && usable[PORT_W])
      return PORT_W;
    if (dx != x) begin
      side = (y == 2) ? PORT_S : PORT_N;
      return usable[side] ? side : ROUTE_DROP;
    end
    if (dy > y)
      return usable[PORT_N] ? PORT_N : ROUTE_DROP;
    return usable[PORT_S] ? PORT_S : ROUTE_DROP;
  endfunction

  // the table is held to the routing rules in the links run, where route choices are checked
  task automatic load_route_table(input bit judge_rules);
    int mismatches;
    int index;
    for (int i = 0; i < 4096; i++)
      route_table[i] = 4'hF;
    $readmemh("tests/cases/route_table.hex", route_table);
    if (route_table[4095] === 4'hF || route_table[0] === 4'hF) begin
      fail("tests/cases/route_table.hex is missing or short");
      return;
    end
    mismatches = 0;
    for (int d = 0; d < die_count; d++) begin
      for (int usable = 0; usable < 16; usable++) begin
        for (int dst = 0; dst < 16; dst++) begin
          if (dst >= DIES && dst != 15)
            continue;
          index = d * 256 + usable * 16 + dst;
          if (int'(route_table[index]) != rule_route(d, usable[3:0], dst)) begin
            mismatches++;
            if (judge_rules && mismatches <= 10)
              fail($sformatf("route_table.hex line %0d (die %0d usable %b dst %0d) gives %0d, routing rules give %0d",
                   index, d, usable[3:0], dst, route_table[index], rule_route(d, usable[3:0], dst)));
          end
        end
      end
    end
    $display("route table loaded, %0d disagreements with the routing rules", mismatches);
  endtask

  logic [127:0] crc_vectors [0:1023];

  task automatic check_crc_vectors();
    logic [127:0] marker;
    int count;
    marker = {8{16'hA5C3}};
    for (int i = 0; i < 1024; i++)
      crc_vectors[i] = marker;
    $readmemh("tests/cases/crc_vectors.hex", crc_vectors);
    count = 0;
    while (count < 1024 && crc_vectors[count] != marker) begin
      if (crc16(crc_vectors[count]) != crc_vectors[count][15:0])
        fail($sformatf("crc_vectors.hex entry %0d: %032h, bench CRC %04h", count, crc_vectors[count],
             crc16(crc_vectors[count])));
      count++;
    end
    if (count == 0)
      fail("tests/cases/crc_vectors.hex is missing or empty");
    $display("crc vectors checked: %0d", count);
  endtask

  function automatic logic [6:0] broadcast_ports(input int in_port, input logic [3:0] usable);
    logic [6:0] ports;
    ports = '0;
    ports[PORT_DAN] = 1'b1;
    case (in_port)
      PORT_DAN: ports[3:0] = usable;
      PORT_E, PORT_W: begin
        ports[opposite(in_port)] = usable[opposite(in_port)];
        ports[PORT_N] = usable[PORT_N];
        ports[PORT_S] = usable[PORT_S];
      end
      default: ports[opposite(in_port)] = usable[opposite(in_port)];
    endcase
    return ports;
  endfunction

  function automatic logic [6:0] route_ports(input int in_port, input logic [127:0] head, input logic vc,
                                             input logic [3:0] usable);
    int code;
    logic [6:0] ports;
    ports = '0;
    code = int'(route_table[{die[3:0], usable, head[DST_DIE_HI:DST_DIE_LO]}]);
    if (code == ROUTE_BCAST)
      return broadcast_ports(in_port, usable);
    if (code < 4)
      ports[code] = 1'b1;
    else if (code == ROUTE_LOCAL) begin
      if (head[DST_PORT_HI:DST_PORT_LO] == 4'd0 && vc)
        ports[6] = 1'b1;
      else
        ports[vc ? PORT_DAN : PORT_TRC] = 1'b1;
    end
    return ports;
  endfunction

  // subtree of the broadcast tree behind each of this die's links
  logic [11:0] subtree [4];

  function automatic void make_subtrees();
    for (int side = 0; side < link_count; side++)
      subtree[side] = '0;
    for (int d = 0; d < die_count; d++) begin
      subtree[PORT_E][d] = (d % 4) > my_x;
      subtree[PORT_W][d] = (d % 4) < my_x;
      subtree[PORT_N][d] = (d % 4) == my_x && (d / 4) > my_y;
      subtree[PORT_S][d] = (d % 4) == my_x && (d / 4) < my_y;
    end
  endfunction

  function automatic logic [11:0] subtree_mask(input int side);
    return subtree[side];
  endfunction

  // scoreboard
  // fixed buffers, because Verilator 5.046 loses entries of queues held in arrays
  localparam int EXPECT_SLOTS = 512;
  localparam int SEND_SLOTS = 512;
  localparam int RESPONSE_SLOTS = 512;
  localparam int DELAY_SLOTS = 256;

  expect_t expect_slot [STREAMS][EXPECT_SLOTS];
  int expect_first [STREAMS];
  int expect_count [STREAMS];
  int lock_source [PORTS][2];
  response_t responses [RESPONSE_SLOTS];
  int response_count = 0;
  int responses_open = 0;

  // responses to earlier requests on their credit, from before a clear or after a timeout, which must never reach
  // dan_tx
  logic [127:0] stale [16];
  int stale_count = 0;

  int unsigned packet_count = 0;
  int flits_sent [PORTS];
  int flits_received [PORTS];
  int arrival_max [int];
  int arrival_at [int];
  logic [127:0] observed_head [int];
  int unsigned sent_cycle_of [int];

  function automatic expect_t expect_at(input int stream, input int index);
    return expect_slot[stream][(expect_first[stream] + index) % EXPECT_SLOTS];
  endfunction

  function automatic void expect_put(input int stream, input int index, input expect_t entry);
    expect_slot[stream][(expect_first[stream] + index) % EXPECT_SLOTS] = entry;
  endfunction

  function automatic void expect_push(input int stream, input expect_t entry);
    if (expect_count[stream] == EXPECT_SLOTS) begin
      fail("bench: expectation buffer full");
      return;
    end
    expect_slot[stream][(expect_first[stream] + expect_count[stream]) % EXPECT_SLOTS] = entry;
    expect_count[stream]++;
  endfunction

  function automatic void expect_drop(input int stream);
    expect_first[stream] = (expect_first[stream] + 1) % EXPECT_SLOTS;
    expect_count[stream]--;
  endfunction

  initial begin
    for (int s = 0; s < stream_count; s++) begin
      expect_first[s] = 0;
      expect_count[s] = 0;
    end
    for (int p = 0; p < port_count; p++) begin
      lock_source[p][0] = -1;
      lock_source[p][1] = -1;
      flits_sent[p] = 0;
      flits_received[p] = 0;
    end
  end

  function automatic bit flit_matches(input expect_t entry, input logic [127:0] flit);
    logic [127:0] mask;
    mask = '1;
    if (entry.gen_unknown) begin
      mask[GEN_BIT] = 1'b0;
      mask[15:0] = '0;
    end
    return ((entry.flit ^ flit) & mask) == '0;
  endfunction

  // entries that a cut may have lost can be skipped, in order, before a match
  function automatic int match_depth(input int stream, input logic [127:0] flit);
    for (int i = 0; i < expect_count[stream]; i++) begin
      if (flit_matches(expect_at(stream, i), flit))
        return i;
      if (!expect_slot[stream][(expect_first[stream] + i) % EXPECT_SLOTS].cut)
        return -1;
    end
    return -1;
  endfunction

  function automatic void take(input int stream, input int depth, input int in_port, input logic [127:0] flit);
    expect_t entry;
    for (int i = 0; i < depth; i++)
      expect_drop(stream);
    entry = expect_at(stream, 0);
    expect_drop(stream);
    if (is_head(flit)) begin
      if (!arrival_max.exists(int'(entry.packet)) || arrival_max[int'(entry.packet)] < int'(cycle))
        arrival_max[int'(entry.packet)] = int'(cycle);
      arrival_at[int'(entry.packet) * PORTS + stream % PORTS] = int'(cycle);
      observed_head[int'(entry.packet)] = flit;
    end
    if (entry.gen_unknown && in_port == PORT_DAN)
      learn_stamp(flit);
  endfunction

  function automatic int match_response(input int port, input logic [127:0] flit);
    response_t entry;
    for (int i = 0; i < response_count; i++) begin
      entry = responses[i];
      if (!entry.matched && int'(entry.port) == port && ((entry.value ^ flit) & entry.mask) == '0) begin
        entry.matched = 1'b1;
        if (!entry.optional)
          responses_open--;
        entry.seen = flit;
        entry.cycle = cycle;
        responses[i] = entry;
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void diagnose(input int port, input logic vc, input logic [127:0] flit);
    for (int s = 0; s < stream_count; s++) begin
      for (int i = 0; i < expect_count[s]; i++) begin
        if (flit_matches(expect_at(s, i), flit)) begin
          fail($sformatf("  it is flit %0d of the queue from %s vc %0d to %s (packet %0d)",
               i, port_name(s / (2 * PORTS)), (s / PORTS) % 2, port_name(s % PORTS), expect_slot[s][(expect_first[s] + i) % EXPECT_SLOTS].packet));
          return;
        end
      end
    end
    for (int o = 0; o < port_count; o++) begin
      for (int in = 0; in < port_count; in++) begin
        if (expect_count[stream_index(in, vc, o)] > 0 && o == port)
          fail($sformatf("  expected from %s: %032h", port_name(in), expect_at(stream_index(in, vc, o), 0).flit));
      end
    end
  endfunction

  logic [127:0] request_seen [PORTS];

  initial
    for (int p = 0; p < port_count; p++)
      request_seen[p] = '0;

  function automatic void receive(input int port, input logic vc, input logic [127:0] flit);
    int source;
    int stream;
    int depth;
    int id;
    bit done;
    flits_received[port]++;
    if (is_head(flit) && is_request(ptype_of(flit)))
      request_seen[port] = flit;
    if (!crc_ok(flit))
      fail($sformatf("%s_tx: bad CRC on %032h (expected %04h)", port_name(port), flit, crc16(flit)));
    source = lock_source[port][vc];
    if (source >= 0) begin
      stream = stream_index(source, vc, port);
      if (expect_count[stream] > 0 && flit_matches(expect_at(stream, 0), flit)) begin
        take(stream, 0, source, flit);
        if (is_last(flit))
          lock_source[port][vc] = -1;
      end else if (is_abort(flit) && expect_count[stream] > 0 && expect_slot[stream][(expect_first[stream] + 0) % EXPECT_SLOTS].cut) begin
        done = 1'b0;
        while (expect_count[stream] > 0 && !done) begin
          done = is_last(expect_slot[stream][(expect_first[stream] + 0) % EXPECT_SLOTS].flit);
          expect_drop(stream);
        end
        lock_source[port][vc] = -1;
      end else begin
        fail($sformatf("%s_tx vc %0d: packet from %s open, expected %032h, seen %032h", port_name(port), vc,
             port_name(source), expect_count[stream] > 0 ? expect_slot[stream][(expect_first[stream] + 0) % EXPECT_SLOTS].flit : 128'h0, flit));
        diagnose(port, vc, flit);
        if (is_last(flit))
          lock_source[port][vc] = -1;
      end
      return;
    end
    if (!is_head(flit)) begin
      fail($sformatf("%s_tx vc %0d: %s flit without an open packet: %032h", port_name(port), vc,
           is_abort(flit) ? "abort tail" : "body or tail", flit));
      diagnose(port, vc, flit);
      return;
    end
    for (int in = 0; in < port_count; in++) begin
      stream = stream_index(in, vc, port);
      depth = match_depth(stream, flit);
      if (depth >= 0) begin
        take(stream, depth, in, flit);
        if (!is_last(flit))
          lock_source[port][vc] = in;
        answer(port, flit);
        return;
      end
    end
    id = match_response(port, flit);
    if (id >= 0) begin
      answer(port, flit);
      return;
    end
    for (int i = 0; i < stale_count; i++)
      if (port == PORT_DAN && ((stale[i] ^ flit) & bits(127, 16)) == '0) begin
        fail($sformatf("dan_tx: response to an earlier request on credit %0d, from before a clear or after its ERR_RSP, was delivered: %032h",
             credit_of(flit), flit));
        return;
      end
    fail($sformatf("%s_tx vc %0d: unexpected flit %032h", port_name(port), vc, flit));
    diagnose(port, vc, flit);
  endfunction

  // request credits of the debug access network
  bit dan_busy [16];
  bit dan_reserved [16];
  bit dan_gen_known [16];
  bit dan_gen [16];
  bit dan_stamp_known [16];
  bit dan_stamp [16];
  int unsigned dan_clear_cycle = 0;
  int unsigned stale_until = 0;
  int req_time = 8192;
  int req_time_written = 8192;
  int unsigned dan_sent_at [16];
  int dan_sent_req_low [16];
  int dan_sent_req_high [16];
  bit dan_maybe_held [16];
  bit dan_forwarded [16];

  // timeout marks as far as the bench can know them, for each credit, value and kind of response
  localparam int MARK_NONE = 0;
  localparam int MARK_SURE = 1;
  localparam int MARK_MAYBE = 2;
  localparam int KIND_REAL = 0;
  localparam int KIND_ERROR = 1;
  int mark_state [16][2][2];
  int unsigned mark_sure_until [16][2][2];
  int unsigned mark_until [16][2][2];
  int unsigned mark_removal [16][2][2];
  int unsigned mark_removal_downs [16][2][2];
  int unsigned response_sent_at [16][2];
  int unsigned port_downs = 0;

  // a timeout mark ends as its request's window closes, 2 x REQ_TIME to 2 x REQ_TIME + 15 cycles after the
  // request's first busy cycle. the bench counts from the cycle it sent the request, so a flit it sends is
  // sure to meet the mark up to 16 cycles before the earliest close, and may meet it up to 64 cycles after the
  // latest, to cover the ports' latencies
  localparam int MARK_EARLY = 16;
  localparam int MARK_LATE = 64;

  function automatic int unsigned window_sure_until(input int t);
    return dan_sent_at[t] + 2 * dan_sent_req_low[t] - MARK_EARLY;
  endfunction

  function automatic int unsigned window_closed_by(input int t);
    return dan_sent_at[t] + 2 * dan_sent_req_high[t] + 15 + MARK_LATE;
  endfunction

  function automatic int mark_kind_now(input int t, input int v, input int k);
    if (mark_state[t][v][k] != MARK_NONE && cycle >= mark_until[t][v][k])
      mark_state[t][v][k] = MARK_NONE;
    if (mark_state[t][v][k] != MARK_NONE && mark_removal[t][v][k] != 0 && cycle >= mark_removal[t][v][k]
        && port_downs == mark_removal_downs[t][v][k])
      mark_state[t][v][k] = MARK_NONE;
    if (mark_state[t][v][k] == MARK_SURE && cycle >= mark_sure_until[t][v][k])
      mark_state[t][v][k] = MARK_MAYBE;
    return mark_state[t][v][k];
  endfunction

  // a value is stale for a request or a response while a mark of either kind is on it
  function automatic int mark_now(input int t, input int v);
    int real_mark;
    int error_mark;
    real_mark = mark_kind_now(t, v, KIND_REAL);
    error_mark = mark_kind_now(t, v, KIND_ERROR);
    if (real_mark == MARK_SURE || error_mark == MARK_SURE)
      return MARK_SURE;
    if (real_mark == MARK_NONE && error_mark == MARK_NONE)
      return MARK_NONE;
    return MARK_MAYBE;
  endfunction

  // the mark belongs to the request now on credit t, and is set only while that request's window is open. the
  // response that frees the credit leaves on dan_tx after the table has seen it, so a mark seen to be set
  // before the earliest close is sure to have been set
  function automatic void set_mark(input int t, input int v, input int k, input bit sure);
    if (cycle >= window_closed_by(t))
      return;
    if (mark_kind_now(t, v, k) == MARK_NONE || mark_until[t][v][k] < window_closed_by(t))
      mark_until[t][v][k] = window_closed_by(t);
    if (sure && cycle < window_sure_until(t)) begin
      mark_state[t][v][k] = MARK_SURE;
      mark_sure_until[t][v][k] = window_sure_until(t);
    end else if (mark_state[t][v][k] != MARK_SURE) begin
      mark_state[t][v][k] = MARK_MAYBE;
    end
    mark_removal[t][v][k] = 0;
  endfunction

  // a response removes the mark of its own kind when it reaches the router, unless a port reset loses it on the
  // way
  function automatic void mark_hit(input int t, input int v, input int k);
    if (mark_kind_now(t, v, k) == MARK_NONE)
      return;
    mark_state[t][v][k] = MARK_MAYBE;
    mark_removal[t][v][k] = cycle + 1000;
    mark_removal_downs[t][v][k] = port_downs;
  endfunction

  function automatic void marks_reset();
    for (int t = 0; t < credit_count; t++) begin
      for (int v = 0; v < 2; v++) begin
        for (int k = 0; k < 2; k++) begin
          mark_state[t][v][k] = MARK_NONE;
          mark_sure_until[t][v][k] = 0;
          mark_until[t][v][k] = 0;
          mark_removal[t][v][k] = 0;
          mark_removal_downs[t][v][k] = 0;
        end
        response_sent_at[t][v] = 0;
      end
    end
  endfunction

  function automatic void dan_clear();
    for (int t = 0; t < credit_count; t++) begin
      dan_busy[t] = 1'b0;
      dan_gen_known[t] = 1'b0;
      dan_stamp_known[t] = 1'b0;
    end
    dan_clear_cycle = cycle;
    stale_until = cycle + 2 * req_time + 300;
  endfunction

  initial begin
    for (int t = 0; t < credit_count; t++) begin
      dan_busy[t] = 1'b0;
      dan_reserved[t] = 1'b0;
      dan_gen_known[t] = 1'b0;
      dan_gen[t] = 1'b0;
      dan_stamp_known[t] = 1'b0;
      dan_stamp[t] = 1'b0;
      dan_sent_at[t] = 0;
      dan_sent_req_low[t] = 8192;
      dan_sent_req_high[t] = 8192;
      dan_maybe_held[t] = 1'b0;
      dan_forwarded[t] = 1'b0;
    end
    marks_reset();
  end

  // credits are held back for a while after a clear so that no response from before it can meet a new request
  function automatic int free_credit(input int limit);
    if (dan_clear_cycle != 0 && cycle - dan_clear_cycle < 300)
      return -1;
    for (int t = 0; t < limit; t++)
      if (!dan_busy[t] && !dan_reserved[t])
        return t;
    return -1;
  endfunction

  function automatic void learn_stamp(input logic [127:0] flit);
    int t;
    t = int'(credit_of(flit));
    if (dan_busy[t] && !dan_stamp_known[t]) begin
      dan_stamp_known[t] = 1'b1;
      dan_stamp[t] = flit[GEN_BIT];
    end
  endfunction

  function automatic void dan_response(input logic [127:0] flit);
    int t;
    int steps;
    bit error_response;
    bit maybe_taken;
    t = int'(credit_of(flit));
    if (!dan_busy[t]) begin
      if (cycle - dan_clear_cycle > 4)
        fail($sformatf("dan_tx: response for free request credit %0d passed, it must be dropped as late: %032h", t, flit));
      return;
    end
    if (dan_stamp_known[t] && flit[GEN_BIT] != dan_stamp[t])
      fail($sformatf("dan_tx: response for credit %0d carries generation %0d, request had %0d", t, flit[GEN_BIT],
           dan_stamp[t]));
    dan_busy[t] = 1'b0;
    dan_gen_known[t] = 1'b1;
    dan_gen[t] = ~flit[GEN_BIT];

    // freed by its ERR_RSP, a forwarded request has its value marked for the real response. freed by the real
    // response once the ERR_RSP may have been taken, the value may be marked for that ERR_RSP until it reaches
    // the ejection check, soon after unless dan_up falls
    error_response = ptype_of(flit) == PT_ERR_RSP;
    if (error_response) begin
      if (dan_forwarded[t] || dan_maybe_held[t])
        set_mark(t, int'(flit[GEN_BIT]), KIND_REAL, dan_forwarded[t] && !dan_maybe_held[t]
                 && response_sent_at[t][int'(flit[GEN_BIT])] < dan_sent_at[t]);
    end else begin
      steps = ((dan_sent_req_low[t] < req_time) ? dan_sent_req_low[t] : req_time) / 16;
      maybe_taken = steps == 0 || cycle - dan_sent_at[t] >= 16 * (steps - 1);
      if (maybe_taken) begin
        set_mark(t, int'(flit[GEN_BIT]), KIND_ERROR, 1'b0);
        mark_hit(t, int'(flit[GEN_BIT]), KIND_ERROR);
      end
    end
  endfunction

  // answers from the modelled neighbours and debug access network
  bit answer_requests [PORTS];
  bit answer_broadcasts [PORTS];
  int answer_delay_min = 2;
  int answer_delay_max = 12;
  logic [3:0] unstable = 4'b0000;

  typedef struct packed {
    logic [3:0] port;
    logic [31:0] due;
    logic [127:0] flit;
    logic routed;
  } delayed_t;

  delayed_t delayed [DELAY_SLOTS];
  int delayed_count = 0;

  function automatic void schedule(input int port, input logic [127:0] flit);
    delayed_t item;
    item.port = port[3:0];
    item.due = cycle + random_range(answer_delay_min, answer_delay_max);
    item.flit = flit;
    item.routed = 1'b1;
    if (delayed_count == DELAY_SLOTS) begin
      fail("bench: answer buffer full");
      return;
    end
    delayed[delayed_count] = item;
    delayed_count++;
  endfunction

  // an answer sent at a given cycle, expected only where the test says
  function automatic void schedule_at(input int port, input int unsigned due, input logic [127:0] flit,
                                      input bit routed);
    delayed_t item;
    item.port = port[3:0];
    item.due = due;
    item.flit = flit;
    item.routed = routed;
    if (delayed_count == DELAY_SLOTS) begin
      fail("bench: answer buffer full");
      return;
    end
    delayed[delayed_count] = item;
    delayed_count++;
  endfunction

  function automatic logic [59:0] bcast_payload(input logic [3:0] status, input logic [3:0] request,
                                                input logic [3:0] origin, input logic [11:0] mask);
    return {status, request, origin, 4'h0, mask, 32'h0};
  endfunction

  function automatic logic [59:0] cfg_payload(input logic [3:0] status, input logic [7:0] address,
                                              input logic [31:0] data);
    return {status, address, 16'h0, data};
  endfunction

  function automatic bit stable_route(input int in_port, input logic [127:0] head, input logic vc);
    logic [6:0] now;
    logic [6:0] later;
    now = route_ports(in_port, head, vc, usable_now());
    later = route_ports(in_port, head, vc, usable_now() & ~unstable);
    return now == later && now != '0 && (now & unstable) == '0;
  endfunction

  function automatic void answer(input int port, input logic [127:0] head);
    logic [3:0] ptype;
    logic [127:0] reply;
    int src_die;
    ptype = ptype_of(head);
    src_die = int'(head[SRC_DIE_HI:SRC_DIE_LO]);
    if (port == PORT_DAN && is_response(ptype))
      dan_response(head);
    if (port == PORT_TRC)
      return;
    if (ptype == PT_HALT || ptype == PT_RESUME) begin
      if (!answer_broadcasts[port])
        return;
      if (port == PORT_DAN)
        reply = make_head(KIND_SINGLE, die[3:0], 4'd0, die[3:0], 4'd1, PT_BCAST_RSP, head[TAG_HI:TAG_LO], 5'd1,
                          head[FLOW_HI:FLOW_LO], head[SEQ_HI:SEQ_LO],
                          bcast_payload(4'd0, ptype, head[SRC_DIE_HI:SRC_DIE_LO], 12'(1 << die)));
      else
        reply = make_head(KIND_SINGLE, die[3:0], 4'd0, 4'(neighbour_die(port)), 4'd0, PT_BCAST_RSP,
                          head[TAG_HI:TAG_LO], 5'd1, head[FLOW_HI:FLOW_LO], head[SEQ_HI:SEQ_LO],
                          bcast_payload(4'd0, ptype, head[SRC_DIE_HI:SRC_DIE_LO], subtree_mask(port)));
      schedule(port, reply);
      return;
    end
    if (!answer_requests[port] || !is_request(ptype))
      return;
    if (port < 4 && src_die != die)
      return;
    if (ptype == PT_REQ)
      reply = make_head(KIND_SINGLE, head[SRC_DIE_HI:SRC_DIE_LO], head[SRC_PORT_HI:SRC_PORT_LO],
                        head[DST_DIE_HI:DST_DIE_LO], head[DST_PORT_HI:DST_PORT_LO], PT_RSP, head[TAG_HI:TAG_LO],
                        5'd1, head[FLOW_HI:FLOW_LO], head[SEQ_HI:SEQ_LO], {random_word(), random_word()});
    else if ((ptype == PT_CFG_RD || ptype == PT_CFG_WR) && port < 4)
      reply = make_head(KIND_SINGLE, head[SRC_DIE_HI:SRC_DIE_LO], head[SRC_PORT_HI:SRC_PORT_LO],
                        head[DST_DIE_HI:DST_DIE_LO], 4'd0, PT_CFG_RSP, head[TAG_HI:TAG_LO], 5'd1,
                        head[FLOW_HI:FLOW_LO], head[SEQ_HI:SEQ_LO],
                        cfg_payload(4'd0, head[ADDR_HI:ADDR_LO], ptype == PT_CFG_RD ? random_word() : 32'h0));
    else
      return;
    if (!stable_route(port, reply, 1'b1))
      return;
    schedule(port, reply);
  endfunction

  // bench senders and receivers
  send_t send_slot [PORTS * 2 * SEND_SLOTS];
  int send_first [PORTS][2];
  int send_count [PORTS][2];

  function automatic int send_index(input int port, input int vc, input int index);
    return (port * 2 + vc) * SEND_SLOTS + (send_first[port][vc] + index) % SEND_SLOTS;
  endfunction

  function automatic send_t send_at(input int port, input int vc, input int index);
    return send_slot[send_index(port, vc, index)];
  endfunction

  function automatic void send_push(input int port, input int vc, input send_t item);
    if (send_count[port][vc] == SEND_SLOTS) begin
      fail("bench: send buffer full");
      return;
    end
    send_slot[send_index(port, vc, send_count[port][vc])] = item;
    send_count[port][vc]++;
  endfunction

  function automatic void send_drop(input int port, input int vc);
    send_first[port][vc] = (send_first[port][vc] + 1) % SEND_SLOTS;
    send_count[port][vc]--;
  endfunction
  int credit [PORTS][2];
  int credit_init [PORTS][2];
  int outstanding [PORTS][2];
  int return_pending [PORTS][2];
  int capacity [PORTS][2];
  int return_percent [PORTS];
  bit adapter_ready [PORTS];
  bit rogue [PORTS];
  bit up_seen [PORTS];
  bit in_packet [PORTS][2];
  logic [6:0] current_ports [PORTS][2];
  int last_vc [PORTS];
  int local_credits_dan = 8;
  int local_credits_trc = 8;

  initial begin
    for (int p = 0; p < port_count; p++) begin
      send_first[p][0] = 0;
      send_first[p][1] = 0;
      send_count[p][0] = 0;
      send_count[p][1] = 0;
      credit_init[p][0] = (p == PORT_DAN) ? 0 : TRACE_DEPTH;
      credit_init[p][1] = (p == PORT_TRC) ? 0 : CONTROL_DEPTH;
      credit[p][0] = credit_init[p][0];
      credit[p][1] = credit_init[p][1];
      for (int v = 0; v < vc_count; v++) begin
        outstanding[p][v] = 0;
        return_pending[p][v] = 0;
        in_packet[p][v] = 1'b0;
        current_ports[p][v] = '0;
      end
      capacity[p][0] = (p == PORT_DAN) ? 0 : (p == PORT_TRC) ? 8 : TRACE_DEPTH;
      capacity[p][1] = (p == PORT_TRC) ? 0 : (p == PORT_DAN) ? 8 : CONTROL_DEPTH;
      return_percent[p] = 100;
      adapter_ready[p] = 1'b1;
      rogue[p] = 1'b0;
      up_seen[p] = 1'b0;
      up_next[p] = 1'b0;
      sent_on_rise[p] = 1'b0;
      last_vc[p] = 0;
      answer_requests[p] = 1'b1;
      answer_broadcasts[p] = 1'b1;
    end
  end

  function automatic void push_flit(input int port, input logic vc, input logic [127:0] flit,
                                    input bit automatic_route, input logic [6:0] ports, input bit aborted,
                                    input int packet);
    send_push(port, vc, {flit, 1'b0, vc, automatic_route, ports, aborted, 1'b0, 32'(packet)});
  endfunction

  // one packet staged for sending
  logic [127:0] staging [16];
  int staging_length = 0;
  int staging_packet;

  function automatic void stage_packet(input logic [3:0] dst_die, input logic [3:0] dst_port,
                                       input logic [3:0] src_die, input logic [3:0] src_port,
                                       input logic [3:0] ptype, input logic [7:0] tag, input int len,
                                       input logic [59:0] payload);
    logic [1:0] kind;
    logic [108:0] data;
    packet_count++;
    staging_packet = int'(packet_count);
    staging_length = 1;
    kind = (len == 1) ? KIND_SINGLE : KIND_HEAD;
    staging[0] = make_head(kind, dst_die, dst_port, src_die, src_port, ptype, tag, 5'(len), packet_count[7:0],
                           8'(random_word()), payload);
    for (int i = 2; i <= len; i++) begin
      data = {packet_count, 8'(i), random_data()};
      staging[i - 1] = make_data(i == len ? KIND_TAIL : KIND_BODY, data);
      staging_length = i;
    end
  endfunction

  function automatic logic [59:0] free_payload();
    return {packet_count[27:0], random_word()};
  endfunction

  function automatic void send_staged(input int port, input logic vc);
    for (int i = 0; i < staging_length; i++)
      push_flit(port, vc, staging[i], 1'b1, '0, 1'b0, staging_packet);
  endfunction

  function automatic void send_staged_to(input int port, input logic vc, input logic [6:0] ports);
    for (int i = 0; i < staging_length; i++)
      push_flit(port, vc, staging[i], 1'b0, ports, 1'b0, staging_packet);
  endfunction

  function automatic void cut_port(input int port);
    expect_t entry;
    for (int s = 0; s < stream_count; s++) begin
      if (s / (2 * PORTS) == port || s % PORTS == port) begin
        for (int i = 0; i < expect_count[s]; i++) begin
          entry = expect_at(s, i);
          entry.cut = 1'b1;
          expect_put(s, i, entry);
        end
      end
    end
    lock_source[port][0] = -1;
    lock_source[port][1] = -1;
  endfunction

  function automatic void port_down(input int port);
    for (int v = 0; v < vc_count; v++) begin
      credit[port][v] = credit_init[port][v];
      outstanding[port][v] = 0;
      return_pending[port][v] = 0;
      while (in_packet[port][v] && send_count[port][v] > 0) begin
        in_packet[port][v] = !is_last(send_slot[send_index(port, v, 0)].flit);
        send_drop(port, v);
      end
      in_packet[port][v] = 1'b0;
    end
    cut_port(port);
    port_downs++;
    if (port == PORT_DAN)
      dan_clear();
  endfunction

  function automatic void expect_sent(input int port, input logic vc, input send_t item);
    logic [6:0] ports;
    logic [6:0] local_ports;
    logic [127:0] expected;
    expect_t entry;
    bit unknown;
    int t;
    int v;
    int stamp;
    int stream;
    unknown = 1'b0;
    expected = seal(item.aborted ? abort_tail() : item.flit);
    if (item.automatic_route) begin
      if (is_head(item.flit)) begin
        current_ports[port][vc] = route_ports(port, item.flit, vc, usable_now());
        if (port == PORT_DAN && is_request(ptype_of(item.flit))) begin
          t = int'(credit_of(item.flit));
          dan_reserved[t] = 1'b0;
          if (dan_busy[t])
            fail($sformatf("bench: request sent on busy credit %0d", t));
          dan_busy[t] = 1'b1;
          dan_sent_at[t] = cycle;
          dan_sent_req_low[t] = (req_time < req_time_written) ? req_time : req_time_written;
          dan_sent_req_high[t] = (req_time > req_time_written) ? req_time : req_time_written;
          dan_maybe_held[t] = cycle < stale_until || (mark_now(t, 0) != MARK_NONE && mark_now(t, 1) != MARK_NONE);
          // a value marked stale by a clear is skipped, so the stamp is learnt until every clear mark has expired,
          // and also while a timeout mark may or may not be there
          stamp = -1;
          if (dan_gen_known[t] && cycle >= stale_until) begin
            if (mark_now(t, int'(dan_gen[t])) == MARK_NONE)
              stamp = int'(dan_gen[t]);
            else if (mark_now(t, int'(dan_gen[t])) == MARK_SURE && mark_now(t, int'(!dan_gen[t])) == MARK_NONE)
              stamp = int'(!dan_gen[t]);
          end
          if (stamp >= 0) begin
            expected = set_gen(item.flit, stamp[0]);
            dan_stamp_known[t] = 1'b1;
            dan_stamp[t] = stamp[0];
            dan_gen[t] = !stamp[0];
          end else begin
            unknown = 1'b1;
            dan_stamp_known[t] = 1'b0;
          end
        end
      end
      // a response that finds its request credit free, or its value marked, is late and never reaches dan_tx
      if (is_head(item.flit) && current_ports[port][vc][PORT_DAN] && is_response(ptype_of(item.flit))
          && (!dan_busy[int'(credit_of(item.flit))]
              || mark_now(int'(credit_of(item.flit)), int'(item.flit[GEN_BIT])) == MARK_SURE))
        current_ports[port][vc] = '0;
      ports = current_ports[port][vc];
      if (is_head(item.flit) && port == PORT_DAN && is_request(ptype_of(item.flit)))
        dan_forwarded[int'(credit_of(item.flit))] = ports != '0;
    end else
      ports = item.ports;
    local_ports = route_ports(port, item.flit, vc, usable_now());
    if (is_head(item.flit) && is_response(ptype_of(item.flit)) && local_ports[PORT_DAN]) begin
      t = int'(credit_of(item.flit));
      v = int'(item.flit[GEN_BIT]);
      response_sent_at[t][v] = cycle;
      mark_hit(t, v, (ptype_of(item.flit) == PT_ERR_RSP) ? KIND_ERROR : KIND_REAL);
    end
    entry.flit = expected;
    entry.gen_unknown = unknown;
    entry.sent = cycle;
    entry.packet = item.packet;
    for (int o = 0; o < port_count; o++) begin
      if (ports[o]) begin
        entry.cut = !up_next[o] || item.optional;
        stream = stream_index(port, vc, o);
        expect_push(stream, entry);
      end
    end
    if (is_head(item.flit))
      sent_cycle_of[int'(item.packet)] = cycle;
  endfunction

  function automatic bit pick(input int port, output logic vc, output logic [127:0] driven);
    send_t item;
    int v;
    for (int attempt = 0; attempt < vc_count; attempt++) begin
      v = (last_vc[port] + 1 + attempt) % 2;
      if (send_count[port][v] > 0 && credit[port][v] > 0) begin
        item = send_at(port, v, 0);
        send_drop(port, v);
        credit[port][v]--;
        last_vc[port] = v;
        in_packet[port][v] = !is_last(item.flit);
        expect_sent(port, v[0], item);
        flits_sent[port]++;
        driven = seal(item.flit);
        if (item.bad_crc)
          driven[0] = ~driven[0];
        if (port >= PORT_DAN)
          driven[15:0] = 16'(random_word());
        vc = v[0];
        return 1'b1;
      end
    end
    vc = 1'b0;
    driven = '0;
    return 1'b0;
  endfunction

  // traffic generators
  bit traffic [PORTS];
  bit workload = 1'b0;
  int queue_target = 48;
  int trace_percent = 60;
  int send_percent [PORTS];

  initial begin
    for (int p = 0; p < port_count; p++) begin
      traffic[p] = 1'b0;
      send_percent[p] = 100;
    end
  end

  function automatic int queued(input int port);
    return send_count[port][0] + send_count[port][1];
  endfunction

  function automatic int workload_destination(input int port);
    case (port)
      PORT_N: return die - 4;
      PORT_S: return die + 4;
      PORT_E: return die - 1;
      PORT_W: return die + 1;
      default: return die;
    endcase
  endfunction

  function automatic void generate_packet(input int port);
    logic vc;
    int dst;
    int dst_port;
    int src;
    int len;
    int t;
    logic [3:0] ptype;
    logic [7:0] tag;
    vc = (port == PORT_DAN) ? 1'b1 : (port == PORT_TRC) ? 1'b0 : !chance(trace_percent);
    t = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      src = (port < 4) ? neighbour_die(port) : die;
      if (workload) begin
        dst = workload_destination(port);
        dst_port = (port == PORT_DAN) ? 2 : 1;
        len = vc ? ((port == PORT_DAN) ? 2 : 4) : 16;
      end else begin
        dst = random_range(0, DIES - 1);
        dst_port = random_range(1, 15);
        len = vc ? random_range(1, (port == PORT_DAN) ? 4 : 8) : random_range(1, 16);
        if (port < 4) begin
          src = random_range(0, DIES - 1);
          if (src == die)
            src = neighbour_die(port);
          if (dst == neighbour_die(port))
            continue;
        end
      end
      if (vc == 1'b0)
        ptype = PT_TRACE;
      else if (port == PORT_DAN || dst == die || chance(50))
        ptype = PT_REQ;
      else
        ptype = PT_RSP;
      tag = 8'(random_word());
      if (port == PORT_DAN) begin
        t = free_credit(16);
        if (t < 0 || credit_wanted)
          return;
        tag[3:0] = 4'(t);
      end
      stage_packet(4'(dst), 4'(dst_port), 4'(src), 4'(random_range(1, 15)), ptype, tag, len, free_payload());
      if (!stable_route(port, staging[0], vc))
        continue;
      if (port == PORT_DAN)
        dan_reserved[t] = 1'b1;
      send_staged(port, vc);
      return;
    end
  endfunction

  // one single to each link output, so that every output sees a conflict at the start
  function automatic void conflict_singles(input int port);
    logic vc;
    int t;
    logic [7:0] tag;
    vc = (port == PORT_DAN);
    for (int side = 0; side < link_count; side++) begin
      if (!present[side])
        continue;
      tag = 8'(random_word());
      if (vc) begin
        t = free_credit(16);
        if (t < 0)
          return;
        tag[3:0] = 4'(t);
        dan_reserved[t] = 1'b1;
      end
      stage_packet(4'(neighbour_die(side)), 4'd1, 4'(die), 4'd1, vc ? PT_REQ : PT_TRACE, tag, 1, free_payload());
      send_staged(port, vc);
    end
  endfunction

  // clocked port models
  bit sent_on_rise [PORTS];
  int low_edges [PORTS] = '{100, 100, 100, 100, 100, 100};
  bit ready_fell [PORTS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  logic [1:0] credit_bits [PORTS];
  logic [127:0] rogue_flit [PORTS];

  always @(posedge clk) begin
    logic vc;
    logic [127:0] driven;
    delayed_t item;
    int kept;

    for (int p = 0; p < port_count; p++) begin
      if (judge) begin
        if (tx_valid[p] && !up_seen[p])
          fail($sformatf("%s_tx_valid high with up low: %032h", port_name(p), tx_flit[p]));
        if (rx_credit[p] != 2'b00 && !up_seen[p])
          fail($sformatf("%s_rx_credit %b with up low", port_name(p), rx_credit[p]));
        if (!rst_n && ready[p])
          fail($sformatf("%s_ready high in reset", port_name(p)));
        if (ready[p] && !up_seen[p] && low_edges[p] < 8)
          fail($sformatf("%s_ready high after only %0d edges with up low", port_name(p), low_edges[p]));
        if (ready[p] && ready_fell[p] && up_seen[p])
          fail($sformatf("%s_ready high again with up still high since it fell", port_name(p)));
      end
      if (judge && tx_valid[p] && up[p]) begin
        receive(p, tx_vc[p], tx_flit[p]);
        outstanding[p][tx_vc[p]]++;
        return_pending[p][tx_vc[p]]++;
        if (outstanding[p][tx_vc[p]] > capacity[p][tx_vc[p]])
          fail($sformatf("%s_tx vc %0d: %0d flits without credit, %0d allowed", port_name(p), tx_vc[p],
               outstanding[p][tx_vc[p]], capacity[p][tx_vc[p]]));
      end
      if (judge && up_seen[p] && up[p]) begin
        for (int v = 0; v < vc_count; v++) begin
          if (rx_credit[p][v]) begin
            credit[p][v]++;
            if (credit[p][v] > credit_init[p][v]) begin
              fail($sformatf("%s_rx_credit vc %0d: more credits returned than flits sent", port_name(p), v));
              credit[p][v] = credit_init[p][v];
            end
          end
        end
      end
      up_seen[p] = up[p];
      low_edges[p] = up[p] ? 0 : low_edges[p] + 1;
      if (ready[p] !== 1'b1)
        ready_fell[p] = 1'b1;
      if (low_edges[p] >= 8)
        ready_fell[p] = 1'b0;
    end

    for (int p = 0; p < port_count; p++) begin
      up_next[p] = present[p] && adapter_ready[p] && ready[p];
      if (up[p] && !up_next[p])
        port_down(p);
      if (!up_next[p]) begin
        capacity[p][0] = (p == PORT_DAN) ? 0 : (p == PORT_TRC) ? local_credits_trc : TRACE_DEPTH;
        capacity[p][1] = (p == PORT_TRC) ? 0 : (p == PORT_DAN) ? local_credits_dan : CONTROL_DEPTH;
      end
    end

    kept = 0;
    for (int i = 0; i < delayed_count; i++) begin
      item = delayed[i];
      if (item.due <= cycle)
        push_flit(int'(item.port), 1'b1, item.flit, item.routed, '0, 1'b0, 0);
      else begin
        delayed[kept] = item;
        kept++;
      end
    end
    delayed_count = kept;

    for (int p = 0; p < port_count; p++) begin
      if (traffic[p] && queued(p) < queue_target)
        generate_packet(p);
    end

    for (int p = 0; p < port_count; p++) begin
      credit_bits[p] = 2'b00;
      for (int v = 0; v < vc_count; v++) begin
        if (up_next[p] && up[p] && return_pending[p][v] > 0 && chance(return_percent[p])) begin
          credit_bits[p][v] = 1'b1;
          return_pending[p][v]--;
          outstanding[p][v]--;
        end
      end
      tx_credit[p] <= credit_bits[p];
      up[p] <= up_next[p];
      if (up_next[p] && !up[p])
        sent_on_rise[p] = 1'b0;
      if (up_next[p] && chance(send_percent[p]) && pick(p, vc, driven)) begin
        if (!up[p])
          sent_on_rise[p] = 1'b1;
        rx_valid[p] <= 1'b1;
        rx_vc[p] <= vc;
        rx_flit[p] <= driven;
      end else if (!up_next[p] && rogue[p]) begin
        rx_valid[p] <= 1'b1;
        rx_vc[p] <= (p == PORT_DAN);
        rx_flit[p] <= rogue_flit[p];
      end else begin
        rx_valid[p] <= 1'b0;
        rx_vc[p] <= 1'b0;
        rx_flit[p] <= {4{random_word()}};
      end
    end

    cycle++;
  end

  bit verbose = 1'b0;

  always @(posedge clk) begin
    if (verbose) begin
      for (int p = 0; p < port_count; p++) begin
        if (rx_valid[p])
          $display("%0d %s_rx vc %0d %032h", cycle, port_name(p), rx_vc[p], rx_flit[p]);
        if (tx_valid[p])
          $display("%0d %s_tx vc %0d %032h", cycle, port_name(p), tx_vc[p], tx_flit[p]);
        if (rx_credit[p] != 2'b00)
          $display("%0d %s_rx_credit %b", cycle, port_name(p), rx_credit[p]);
      end
    end
  end

  // reset gate
  // the constraints bound every path from rst_n to the ready, valid and credit outputs at two clock periods,
  // which is safe only because rst_n and the pll lock force those outputs low without a clock. they are
  // judged at every clock edge and every 0.25 ns from rst_n low or lock lost until two debug clock edges
  // after rst_n and lock are back, since the router leaves reset only through a two-flop synchronizer.
  bit pll_locked = 1'b0;
  int lock_count = 0;
  logic [5:0] div_locked = 6'd10;
  int release_edges = 0;
  bit gate_armed = 1'b0;
  bit gate_reported [3] = '{1'b0, 1'b0, 1'b0};
  int gate_samples = 0;
  int gate_closings = 0;
  realtime gate_closed_at = 0.0;
  bit gate_held = 1'b0;

  // shift and capture run on the bypass clock and need no lock
  wire lock_good = pll_locked || test_mode;
  wire gate_closed = !rst_n || !lock_good || release_edges < 2;

  // the pll model locks 16 reference edges after rst_n rises or pll_div changes
  always @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n || pll_div != div_locked) begin
      pll_locked <= 1'b0;
      lock_count <= 0;
      div_locked <= pll_div;
    end else if (lock_count < 15)
      lock_count <= lock_count + 1;
    else
      pll_locked <= 1'b1;
  end

  function automatic void check_gate(input int kind, input string when);
    string high;
    string cause;
    high = "";
    gate_samples++;
    for (int p = 0; p < port_count; p++) begin
      if (ready[p] !== 1'b0)
        high = {high, " ", port_name(p), "_ready"};
      if (tx_valid[p] !== 1'b0)
        high = {high, " ", port_name(p), "_tx_valid"};
      if (rx_credit[p] !== 2'b00)
        high = {high, " ", port_name(p), "_rx_credit"};
    end
    if (high != "" && !gate_reported[kind]) begin
      gate_reported[kind] = 1'b1;
      if (!rst_n)
        cause = "rst_n low";
      else if (!lock_good)
        cause = "pll out of lock";
      else
        cause = "router not yet out of reset";
      fail($sformatf("reset gate: output high %s, %s:%s", when, cause, high));
    end
  endfunction

  initial begin
    @(posedge ref_clk);
    gate_armed = 1'b1;
  end

  // an edge in the same instant as the closing is left to the samples
  always @(posedge clk) begin
    if (gate_held && gate_closed)
      check_gate(0, "at a debug clock edge");
    release_edges <= (rst_n && lock_good) ? release_edges + int'(release_edges < 2) : 0;
  end

  always @(posedge ref_clk)
    if (gate_held && gate_closed)
      check_gate(1, "at a reference clock edge");

  // the debug clock stops while rst_n is low, so the outputs are also sampled between edges
  always begin
    wait (gate_armed && gate_closed);
    gate_closings++;
    gate_reported = '{1'b0, 1'b0, 1'b0};
    gate_closed_at = $realtime;
    #0.05;
    while (gate_closed) begin
      gate_held = 1'b1;
      check_gate(2, $sformatf("%0.2f ns after the gate closed", $realtime - gate_closed_at));
      #0.25;
    end
    gate_held = 1'b0;
  end

  // test tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_up();
    for (int p = 0; p < port_count; p++)
      if (present[p] && adapter_ready[p] && !up[p])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_all_up(input int limit, input string what);
    int waited;
    waited = 0;
    while (!all_up() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_up())
      for (int p = 0; p < port_count; p++)
        if (present[p] && adapter_ready[p] && !up[p])
          fail($sformatf("%s: %s_ready still low after %0d cycles", what, port_name(p), limit));
  endtask

  function automatic int expected_left();
    int count;
    count = 0;
    for (int s = 0; s < stream_count; s++)
      for (int i = 0; i < expect_count[s]; i++)
        if (!expect_slot[s][(expect_first[s] + i) % EXPECT_SLOTS].cut)
          count++;
    return count;
  endfunction

  function automatic bit quiet();
    for (int p = 0; p < port_count; p++)
      if (queued(p) != 0 && up[p])
        return 1'b0;
    if (delayed_count != 0 || expected_left() != 0)
      return 1'b0;
    for (int i = 0; i < response_count; i++)
      if (!responses[i].matched && !responses[i].optional)
        return 1'b0;
    return 1'b1;
  endfunction

  bit is_quiet = 1'b0;

  always @(posedge clk)
    is_quiet <= quiet();

  function automatic void dump_state();
    for (int p = 0; p < port_count; p++)
      $display("state %s: up %0d ready %0d queued %0d/%0d credits %0d/%0d outstanding %0d/%0d", port_name(p), up[p],
               ready[p], send_count[p][0], send_count[p][1], credit[p][0], credit[p][1], outstanding[p][0],
               outstanding[p][1]);
    for (int s = 0; s < stream_count; s++)
      if (expect_count[s] > 0)
        $display("state expected from %s vc %0d to %s: %0d, first %032h", port_name(s / (2 * PORTS)),
                 (s / PORTS) % 2, port_name(s % PORTS), expect_count[s],
                 expect_slot[s][expect_first[s]].flit);
    for (int i = 0; i < response_count; i++)
      if (!responses[i].matched && !responses[i].optional)
        $display("state response awaited at %s: %032h", port_name(int'(responses[i].port)), responses[i].value);
    for (int t = 0; t < credit_count; t++)
      if (dan_busy[t] || dan_reserved[t])
        $display("state request credit %0d busy %0d reserved %0d", t, dan_busy[t], dan_reserved[t]);
    $display("state answers waiting %0d, configuration job %0d", delayed_count, cfg_job_valid);
  endfunction

  task automatic settle(input int limit);
    int waited;
    wait_cycles(3);
    waited = 0;
    while (!is_quiet && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < port_count; p++)
      traffic[p] = 1'b0;
  endtask

  // drop queued packets whose route would depend on a link that is about to change
  function automatic void purge_unstable();
    send_t item;
    bit dropping;
    int kept;
    int count;
    for (int p = 0; p < port_count; p++) begin
      for (int v = 0; v < vc_count; v++) begin
        dropping = 1'b0;
        kept = 0;
        count = send_count[p][v];
        for (int i = 0; i < count; i++) begin
          item = send_at(p, v, i);
          if (is_head(item.flit) && !(i == 0 && in_packet[p][v])) begin
            dropping = item.automatic_route && !stable_route(p, item.flit, v[0]);
            if (dropping && p == PORT_DAN && is_request(ptype_of(item.flit)))
              dan_reserved[int'(credit_of(item.flit))] = 1'b0;
          end
          if (!dropping) begin
            send_slot[send_index(p, v, kept)] = item;
            kept++;
          end
        end
        send_count[p][v] = kept;
      end
    end
  endfunction

  function automatic logic [127:0] bits(input int hi, input int lo);
    logic [127:0] mask;
    mask = '0;
    for (int i = lo; i <= hi; i++)
      mask[i] = 1'b1;
    return mask;
  endfunction

  // a response made by the router defines every field above the crc, and its payload bits outside the
  // fields of its type are 0
  function automatic logic [127:0] router_mask(input bit gen_known);
    logic [127:0] mask;
    mask = bits(127, 16);
    if (!gen_known)
      mask[GEN_BIT] = 1'b0;
    return mask;
  endfunction

  function automatic int expect_response(input int port, input logic [127:0] value, input logic [127:0] mask);
    response_t entry;
    entry.port = port[3:0];
    entry.value = value;
    entry.mask = mask;
    entry.matched = 1'b0;
    entry.seen = '0;
    entry.cycle = '0;
    entry.optional = 1'b0;
    // the list starts again once every response in it has come, so that long runs do not fill it
    if (responses_open == 0)
      response_count = 0;
    if (response_count == RESPONSE_SLOTS) begin
      fail("bench: response buffer full");
      return 0;
    end
    responses[response_count] = entry;
    response_count++;
    responses_open++;
    return response_count - 1;
  endfunction

  // a response that may come or not; it is accepted when it does
  function automatic void allow_response(input int port, input logic [127:0] value, input logic [127:0] mask);
    response_t entry;
    entry.port = port[3:0];
    entry.value = value;
    entry.mask = mask;
    entry.matched = 1'b0;
    entry.seen = '0;
    entry.cycle = '0;
    entry.optional = 1'b1;
    if (response_count == RESPONSE_SLOTS) begin
      fail("bench: response buffer full");
      return;
    end
    responses[response_count] = entry;
    response_count++;
  endfunction

  task automatic wait_response(input int id, input int limit, input string what);
    int waited;
    waited = 0;
    while (!responses[id].matched && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!responses[id].matched)
      fail($sformatf("no %s at %s_tx within %0d cycles (expected %032h under mask %032h)", what,
           port_name(int'(responses[id].port)), limit, responses[id].value, responses[id].mask));
  endtask

  int forced_credit = -1;
  int link_cfg_credit [PORTS] = '{0, 0, 0, 0, 0, 0};

  bit credit_wanted = 1'b0;

  // configuration requests may use only credits 0 to 3, so they ask with a limit of 4
  task automatic take_credit(output int t, input int limit);
    credit_wanted = 1'b1;
    t = free_credit(limit);
    while (t < 0 || (forced_credit >= 0 && (dan_busy[forced_credit] || dan_reserved[forced_credit]))) begin
      @(posedge clk);
      t = free_credit(limit);
    end
    if (forced_credit >= 0)
      t = forced_credit;
    dan_reserved[t] = 1'b1;
    credit_wanted = 1'b0;
  endtask

  // configuration access from the debug access network, or from a neighbour as another die
  task automatic cfg_execute(input int port, input bit write, input logic [7:0] address,
                             input logic [31:0] data, output logic [3:0] status, output logic [31:0] value);
    int t;
    int id;
    int requester;
    logic [7:0] tag;
    logic [7:0] seq;
    logic [127:0] head;
    logic [127:0] reply;
    tag = 8'(random_word());
    seq = 8'(random_word());
    if (port == PORT_DAN) begin
      take_credit(t, 4);
      tag[3:0] = 4'(t);
      requester = die;
    end else begin
      tag[3:0] = 4'(link_cfg_credit[port] % 4);
      link_cfg_credit[port]++;
      requester = neighbour_die(port);
    end
    packet_count++;
    head = make_head(KIND_SINGLE, die[3:0], 4'd0, 4'(requester), 4'd3, write ? PT_CFG_WR : PT_CFG_RD, tag, 5'd1,
                     packet_count[7:0], seq, cfg_payload(4'd0, address, write ? data : random_word()));
    reply = make_head(KIND_SINGLE, 4'(requester), 4'd3, 4'(die), 4'd0, PT_CFG_RSP, tag, 5'd1, 8'd0, seq,
                      cfg_payload(4'd0, address, 32'd0));
    id = expect_response(port, reply, router_mask(port != PORT_DAN) & ~bits(STATUS_HI, STATUS_LO)
                         & ~(write ? 128'd0 : bits(DATA_HI, DATA_LO)));
    push_flit(port, 1'b1, head, 1'b1, '0, 1'b0, int'(packet_count));
    wait_response(id, 1000, $sformatf("CFG_RSP for address %02h", address));
    status = responses[id].seen[STATUS_HI:STATUS_LO];
    value = responses[id].seen[DATA_HI:DATA_LO];
  endtask

  // a configuration read that is not waited for; its response is checked at the end of the run
  task automatic cfg_read_request(input int port, input logic [7:0] address, input logic [31:0] expected);
    logic [7:0] tag;
    logic [7:0] seq;
    logic [127:0] head;
    logic [127:0] reply;
    int t;
    int requester;
    tag = 8'(random_word());
    seq = 8'(random_word());
    if (port == PORT_DAN) begin
      take_credit(t, 4);
      tag[3:0] = 4'(t);
      requester = die;
    end else begin
      tag[3:0] = 4'(link_cfg_credit[port] % 4);
      link_cfg_credit[port]++;
      requester = neighbour_die(port);
    end
    packet_count++;
    head = make_head(KIND_SINGLE, die[3:0], 4'd0, 4'(requester), 4'd3, PT_CFG_RD, tag, 5'd1, packet_count[7:0], seq,
                     cfg_payload(4'd0, address, random_word()));
    reply = make_head(KIND_SINGLE, 4'(requester), 4'd3, 4'(die), 4'd0, PT_CFG_RSP, tag, 5'd1, 8'd0, seq,
                      cfg_payload(4'd0, address, expected));
    void'(expect_response(port, reply, router_mask(port != PORT_DAN)));
    push_flit(port, 1'b1, head, 1'b1, '0, 1'b0, int'(packet_count));
  endtask

  // a configuration write from the debug access network that is not waited for
  task automatic cfg_post(input logic [7:0] address, input logic [31:0] data, output int id);
    int t;
    logic [7:0] tag;
    logic [7:0] seq;
    logic [127:0] head;
    logic [127:0] reply;
    take_credit(t, 4);
    tag = 8'(random_word());
    tag[3:0] = 4'(t);
    seq = 8'(random_word());
    packet_count++;
    head = make_head(KIND_SINGLE, die[3:0], 4'd0, die[3:0], 4'd3, PT_CFG_WR, tag, 5'd1, packet_count[7:0], seq,
                     cfg_payload(4'd0, address, data));
    reply = make_head(KIND_SINGLE, die[3:0], 4'd3, die[3:0], 4'd0, PT_CFG_RSP, tag, 5'd1, 8'd0, seq,
                      cfg_payload(4'd0, address, 32'd0));
    id = expect_response(PORT_DAN, reply, router_mask(1'b0));
    push_flit(PORT_DAN, 1'b1, head, 1'b1, '0, 1'b0, int'(packet_count));
  endtask

  // a configuration read from any die, sent in from the port that its response will take unless that one is busy
  function automatic int cfg_read_as(input int source, input int credit_number, input int busy_port);
    int port;
    int arrival;
    logic [7:0] tag;
    logic [127:0] head;
    logic [127:0] reply;
    port = int'(route_table[{die[3:0], usable_now(), 4'(source)}]);
    tag = 8'(random_word());
    tag[3:0] = 4'(credit_number);
    packet_count++;
    head = make_head(KIND_SINGLE, 4'(die), 4'd0, 4'(source), 4'd3, PT_CFG_RD, tag, 5'd1, packet_count[7:0],
                     8'(random_word()), cfg_payload(4'd0, REG_DIE, 32'd0));
    reply = make_head(KIND_SINGLE, 4'(source), 4'd3, 4'(die), 4'd0, PT_CFG_RSP, tag, 5'd1, 8'd0, head[SEQ_HI:SEQ_LO],
                      cfg_payload(4'd0, REG_DIE, 32'(my_x) | (32'(my_y) << 2)));
    arrival = port;
    for (int side = 0; side < link_count; side++)
      if (arrival == busy_port && present[side] && side != busy_port)
        arrival = side;
    push_flit(arrival, 1'b1, head, 1'b1, '0, 1'b0, int'(packet_count));
    return expect_response(port, reply, router_mask(1'b1));
  endfunction

  // every access is made by one process, so that its code is not copied into each caller
  typedef struct packed {
    logic [3:0] port;
    logic write;
    logic [7:0] address;
    logic [31:0] data;
  } cfg_job_t;

  cfg_job_t cfg_job;
  bit cfg_job_valid = 1'b0;
  int cfg_requested = 0;
  int cfg_done = 0;
  logic [3:0] cfg_status;
  logic [31:0] cfg_value;

  initial begin
    logic [3:0] status;
    logic [31:0] value;
    forever begin
      @(posedge clk);
      if (cfg_job_valid) begin
        cfg_execute(int'(cfg_job.port), cfg_job.write, cfg_job.address, cfg_job.data, status, value);
        cfg_status = status;
        cfg_value = value;
        cfg_job_valid = 1'b0;
        cfg_done++;
      end
    end
  end

  task automatic cfg_access_from(input int port, input bit write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [3:0] status, output logic [31:0] value);
    int ticket;
    while (cfg_job_valid)
      @(posedge clk);
    cfg_job.port = port[3:0];
    cfg_job.write = write;
    cfg_job.address = address;
    cfg_job.data = data;
    cfg_job_valid = 1'b1;
    cfg_requested++;
    ticket = cfg_requested;
    while (cfg_done < ticket)
      @(posedge clk);
    status = cfg_status;
    value = cfg_value;
  endtask

  int cfg_port = PORT_DAN;

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] value);
    logic [3:0] status;
    cfg_access_from(cfg_port, 1'b0, address, 32'd0, status, value);
    if (status != 4'd0)
      fail($sformatf("CFG_RD %02h: status %0d, expected 0", address, status));
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [3:0] status;
    logic [31:0] value;
    if (address == REG_REQ_TIME)
      req_time_written = int'(data[15:0]);
    cfg_access_from(cfg_port, 1'b1, address, data, status, value);
    if (status != 4'd0)
      fail($sformatf("CFG_WR %02h: status %0d, expected 0", address, status));
    if (address == REG_LOCAL_CREDITS) begin
      local_credits_dan = int'(data[7:0]);
      local_credits_trc = int'(data[15:8]);
    end
    if (address == REG_REQ_TIME)
      req_time = int'(data[15:0]);
  endtask

  task automatic cfg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    cfg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // broadcasts
  function automatic logic [11:0] tree_mask(input int in_port, input logic [3:0] usable);
    logic [6:0] ports;
    logic [11:0] mask;
    ports = broadcast_ports(in_port, usable);
    mask = '0;
    for (int side = 0; side < link_count; side++)
      if (ports[side])
        mask |= subtree_mask(side);
    mask[die] = 1'b1;
    return mask;
  endfunction

  typedef struct packed {
    logic [127:0] head;
    logic [31:0] packet;
    logic [3:0] port;
  } halt_t;

  task automatic make_halt(input int port, input int origin, input logic [3:0] ptype, output halt_t halt);
    int t;
    logic [7:0] tag;
    tag = 8'(random_word());
    if (port == PORT_DAN) begin
      take_credit(t, 16);
      tag[3:0] = 4'(t);
    end
    packet_count++;
    halt.head = make_head(KIND_SINGLE, BROADCAST_DIE, 4'd0, 4'(origin), (port == PORT_DAN) ? 4'd1 : 4'd0, ptype,
                          tag, 5'd1, packet_count[7:0], 8'(random_word()), {random_word(), random_word()});
    halt.packet = packet_count;
    halt.port = port[3:0];
  endtask

  function automatic int expect_merged(input halt_t halt, input logic [3:0] status, input logic [11:0] mask);
    logic [127:0] reply;
    logic [127:0] head;
    int port;
    port = int'(halt.port);
    // a busy answer keeps only the credit bits of the tag and the generation bit
    head = halt.head;
    if (status == 4'd1) begin
      head[TAG_HI:CREDIT_HI + 1] = '0;
      head[SEQ_HI:GEN_BIT + 1] = '0;
      halt.head = head;
    end
    if (port == PORT_DAN)
      reply = make_head(KIND_SINGLE, die[3:0], halt.head[SRC_PORT_HI:SRC_PORT_LO], die[3:0], 4'd0, PT_BCAST_RSP,
                        halt.head[TAG_HI:TAG_LO], 5'd1, 8'd0, halt.head[SEQ_HI:SEQ_LO],
                        bcast_payload(status, ptype_of(halt.head), 4'(die), mask));
    else
      reply = make_head(KIND_SINGLE, 4'(neighbour_die(port)), 4'd0, die[3:0], 4'd0, PT_BCAST_RSP,
                        halt.head[TAG_HI:TAG_LO], 5'd1, 8'd0, halt.head[SEQ_HI:SEQ_LO],
                        bcast_payload(status, ptype_of(halt.head), halt.head[SRC_DIE_HI:SRC_DIE_LO], mask));
    return expect_response(port, reply, router_mask(port != PORT_DAN));
  endfunction

  function automatic void send_halt(input halt_t halt);
    push_flit(int'(halt.port), 1'b1, halt.head, 1'b1, '0, 1'b0, int'(halt.packet));
  endfunction

  // answer a broadcast by hand, as a child at the given port
  function automatic logic [127:0] child_answer(input int port, input halt_t halt);
    logic [11:0] mask;
    logic [127:0] head;
    mask = (port == PORT_DAN) ? 12'(1 << die) : subtree_mask(port);
    // observed_head is read only under an if. verilator also evaluates the arm not taken of a wide conditional,
    // and a read of a missing key adds it with its initial value, which is random under +verilator+rand+reset
    head = halt.head;
    if (observed_head.exists(int'(halt.packet)))
      head = observed_head[int'(halt.packet)];
    return make_head(KIND_SINGLE, die[3:0], 4'd0, (port == PORT_DAN) ? die[3:0] : 4'(neighbour_die(port)), 4'd0,
                     PT_BCAST_RSP, head[TAG_HI:TAG_LO], 5'd1, head[FLOW_HI:FLOW_LO], head[SEQ_HI:SEQ_LO],
                     bcast_payload(4'd0, ptype_of(head), head[SRC_DIE_HI:SRC_DIE_LO], mask));
  endfunction

  // counters and sticky bits
  task automatic check_ingress(input int side, input logic [7:0] sticky, input int crc_count, input int drop_count,
                               input string what);
    logic [31:0] value;
    cfg_read(REG_STICKY, value);
    if (value[8*side +: 8] !== sticky)
      fail($sformatf("%s: STICKY %s byte %02h, expected %02h", what, port_name(side), value[8*side +: 8], sticky));
    cfg_read(REG_CRC_COUNT + 8'(side), value);
    if (value !== 32'(crc_count))
      fail($sformatf("%s: CRC_COUNT %s %0d, expected %0d", what, port_name(side), value, crc_count));
    cfg_read(REG_DROP_COUNT + 8'(side), value);
    if (value !== 32'(drop_count))
      fail($sformatf("%s: DROP_COUNT %s %0d, expected %0d", what, port_name(side), value, drop_count));
    cfg_write(REG_STICKY, 32'hFF << (8 * side));
    cfg_write(REG_CRC_COUNT + 8'(side), 32'd0);
    cfg_write(REG_DROP_COUNT + 8'(side), 32'd0);
  endtask

  task automatic check_local(input logic [31:0] sticky_mask, input logic [31:0] sticky, input int drop_count,
                             input string what);
    logic [31:0] value;
    cfg_read(REG_STICKY_LOCAL, value);
    if ((value & sticky_mask) !== sticky)
      fail($sformatf("%s: STICKY_LOCAL %08h under %08h, expected %08h", what, value & sticky_mask, sticky_mask,
           sticky));
    if (drop_count >= 0) begin
      cfg_read(REG_DROP_COUNT_L, value);
      if (value !== 32'(drop_count))
        fail($sformatf("%s: DROP_COUNT_L %0d, expected %0d", what, value, drop_count));
      cfg_write(REG_DROP_COUNT_L, 32'd0);
    end
    cfg_write(REG_STICKY_LOCAL, 32'h003F_FFFF);
  endtask

  // start and end of a run
  task automatic start_router();
    rst_n = 1'b0;
    pll_div = 6'd10;
    repeat (4) @(posedge ref_clk);
    judge = 1'b1;
    check_outputs_low("rst_n low");
    repeat (2) @(posedge ref_clk);
    rst_n = 1'b1;
    for (int i = 0; i < 20000 && !all_up(); i++)
      @(posedge ref_clk or posedge clk);
    if (!all_up())
      fail("ready did not rise after reset");
    wait_cycles(4);
  endtask

  function automatic void check_outputs_low(input string what);
    for (int p = 0; p < port_count; p++) begin
      if (ready[p] !== 1'b0)
        fail($sformatf("%s: %s_ready not low", what, port_name(p)));
      if (tx_valid[p] !== 1'b0)
        fail($sformatf("%s: %s_tx_valid not low", what, port_name(p)));
      if (rx_credit[p] !== 2'b00)
        fail($sformatf("%s: %s_rx_credit not low", what, port_name(p)));
    end
  endfunction

  function automatic int outputs_high();
    int count;
    count = 0;
    for (int p = 0; p < port_count; p++)
      count += int'(ready[p] === 1'b1) + int'(tx_valid[p] === 1'b1) + int'(rx_credit[p] !== 2'b00);
    return count;
  endfunction

  function automatic int pulses_high();
    int count;
    count = 0;
    for (int p = 0; p < port_count; p++)
      count += int'(tx_valid[p] === 1'b1) + int'(rx_credit[p] !== 2'b00);
    return count;
  endfunction

  task automatic finish_run();
    int left;
    stop_traffic();
    settle(6000);
    left = 0;
    for (int s = 0; s < stream_count; s++) begin
      for (int i = 0; i < expect_count[s]; i++) begin
        if (expect_slot[s][(expect_first[s] + i) % EXPECT_SLOTS].cut)
          continue;
        left++;
        if (left <= 12)
          fail($sformatf("lost: %032h from %s vc %0d, expected at %s_tx (packet %0d, sent cycle %0d)",
               expect_slot[s][(expect_first[s] + i) % EXPECT_SLOTS].flit, port_name(s / (2 * PORTS)), (s / PORTS) % 2, port_name(s % PORTS),
               expect_slot[s][(expect_first[s] + i) % EXPECT_SLOTS].packet, expect_slot[s][(expect_first[s] + i) % EXPECT_SLOTS].sent));
      end
    end
    if (left > 0)
      fail($sformatf("%0d expected flits never arrived", left));
    for (int i = 0; i < response_count; i++)
      if (!responses[i].matched && !responses[i].optional)
        fail($sformatf("expected response never came at %s_tx: %032h", port_name(int'(responses[i].port)),
             responses[i].value));
    for (int p = 0; p < port_count; p++) begin
      if (!up[p])
        continue;
      for (int v = 0; v < vc_count; v++) begin
        if (lock_source[p][v] >= 0)
          fail($sformatf("%s_tx vc %0d: packet from %s left open", port_name(p), v, port_name(lock_source[p][v])));
        if (credit[p][v] != credit_init[p][v])
          fail($sformatf("%s_rx vc %0d: %0d of %0d credits returned at the end", port_name(p), v, credit[p][v],
               credit_init[p][v]));
      end
    end
    for (int t = 0; t < credit_count; t++)
      if (dan_busy[t] && up[PORT_DAN])
        fail($sformatf("request credit %0d still busy at the end", t));
    $display("flits sent     N %0d E %0d S %0d W %0d dan %0d trc %0d", flits_sent[0], flits_sent[1], flits_sent[2],
             flits_sent[3], flits_sent[4], flits_sent[5]);
    $display("flits received N %0d E %0d S %0d W %0d dan %0d trc %0d", flits_received[0], flits_received[1],
             flits_received[2], flits_received[3], flits_received[4], flits_received[5]);
    $display("reset gate: closed %0d times, %0d samples while closed", gate_closings, gate_samples);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // sustained traffic on every link direction and the local port
  task automatic test_workload();
    int sent_before [PORTS];
    int received_before [PORTS];
    real rate_in;
    real rate_out;
    real least;
    real local_in;
    real local_out;
    workload = 1'b1;
    trace_percent = 80;
    conflict_singles(PORT_TRC);
    conflict_singles(PORT_DAN);
    for (int p = 0; p < port_count; p++)
      traffic[p] = present[p];
    wait_cycles(300);
    for (int p = 0; p < port_count; p++) begin
      sent_before[p] = flits_sent[p];
      received_before[p] = flits_received[p];
    end
    wait_cycles(1000);
    least = 1000.0;
    for (int side = 0; side < link_count; side++) begin
      if (!present[side])
        continue;
      rate_in = real'(flits_sent[side] - sent_before[side]) / 1000.0;
      rate_out = real'(flits_received[side] - received_before[side]) / 1000.0;
      $display("link %s: rx %0.3f tx %0.3f flits per cycle", port_name(side), rate_in, rate_out);
      if (rate_in < least)
        least = rate_in;
      if (rate_out < least)
        least = rate_out;
    end
    local_in = real'(flits_sent[PORT_DAN] + flits_sent[PORT_TRC] - sent_before[PORT_DAN] - sent_before[PORT_TRC])
               / 1000.0;
    local_out = real'(flits_received[PORT_DAN] + flits_received[PORT_TRC] - received_before[PORT_DAN]
                      - received_before[PORT_TRC]) / 1000.0;
    $display("local port: rx %0.3f tx %0.3f flits per cycle", local_in, local_out);
    $display("FIGURE link_flits_per_cycle %0.3f", least);
    if (least < 1.0)
      fail($sformatf("link throughput %0.3f flits per cycle, at least 1.0 required", least));

    // the debug access network and the trace funnel share one crossbar port, under the reset LOCAL_CREDITS
    if (local_in < 1.0 || local_out < 1.0)
      fail($sformatf("local port throughput rx %0.3f tx %0.3f flits per cycle, at least 1.0 each way required",
           local_in, local_out));
    workload = 1'b0;
  endtask

  // uncontended latency on every input and output pair, and of every copy of a halt
  localparam int LATENCY_LIMIT = 13;
  localparam int LINK_STAGES = 8;
  localparam int LOCAL_STAGES = 9;

  function automatic int stages_to(input int out);
    return (out < 4) ? LINK_STAGES : LOCAL_STAGES;
  endfunction

  function automatic void judge_latency(input string what, input int out, input int latency);
    if (latency != stages_to(out))
      fail($sformatf("%s: %0d cycles, an uncontended flit to %s takes %0d", what, latency, port_name(out),
           stages_to(out)));
    if (latency > LATENCY_LIMIT)
      fail($sformatf("%s: %0d cycles, more than %0d", what, latency, LATENCY_LIMIT));
  endfunction

  // each copy against its own output, and the slowest copy returned
  function automatic int halt_copies(input halt_t halt, input logic [3:0] usable);
    logic [6:0] targets;
    int key;
    int latency;
    int worst;
    string what;
    targets = broadcast_ports(int'(halt.port), usable);
    worst = 0;
    for (int out = 0; out < port_count; out++) begin
      if (!targets[out])
        continue;
      what = $sformatf("halt from %s_rx to %s", port_name(int'(halt.port)), port_name(out));
      key = int'(halt.packet) * PORTS + out;
      if (!arrival_at.exists(key) || !sent_cycle_of.exists(int'(halt.packet))) begin
        fail($sformatf("%s: copy never arrived", what));
        continue;
      end
      latency = arrival_at[key] - int'(sent_cycle_of[int'(halt.packet)]) - 1;
      $display("halt latency from %s_rx to %s: %0d cycles", port_name(int'(halt.port)), port_name(out), latency);
      judge_latency(what, out, latency);
      if (latency > worst)
        worst = latency;
    end
    return worst;
  endfunction

  // a wormhole lock on one output virtual channel, held by a packet from another link until it is released
  logic [127:0] holder [4];
  int holder_packet;

  task automatic hold_output(input int in, input int out, input logic vc);
    stage_packet(4'(neighbour_die(out)), 4'd1, 4'(neighbour_die(in)), 4'd2, vc ? PT_RSP : PT_TRACE, 8'(random_word()), 4,
                 free_payload());
    for (int i = 0; i < 4; i++)
      holder[i] = staging[i];
    holder_packet = staging_packet;
    push_flit(in, vc, holder[0], 1'b0, 7'(1 << out), 1'b0, holder_packet);
    push_flit(in, vc, holder[1], 1'b0, 7'(1 << out), 1'b0, holder_packet);
    wait_cycles(20);
  endtask

  function automatic void release_output(input int in, input int out, input logic vc);
    push_flit(in, vc, holder[2], 1'b0, 7'(1 << out), 1'b0, holder_packet);
    push_flit(in, vc, holder[3], 1'b0, 7'(1 << out), 1'b0, holder_packet);
  endfunction

  function automatic int other_link(input int first, input int second);
    for (int side = 0; side < link_count; side++)
      if (present[side] && side != first && side != second)
        return side;
    return -1;
  endfunction

  // a backlog of 12 flits drains from a link's queue once a lock on its output is released, and two more
  // packets arrive at an offset swept so that some reach the queue while its last stored flits are read out
  localparam int DRAIN_OFFSETS = 32;

  task automatic drain_sweep(input int in, input logic vc);
    int out;
    int holder_in;
    out = opposite(in);
    holder_in = other_link(in, out);
    for (int offset = 0; offset < DRAIN_OFFSETS; offset++) begin
      hold_output(holder_in, out, vc);
      for (int i = 0; i < 3; i++) begin
        stage_packet(4'(neighbour_die(out)), 4'd1, 4'(neighbour_die(in)), 4'd2, vc ? PT_RSP : PT_TRACE, 8'(i), 4,
                     free_payload());
        send_staged(in, vc);
      end
      wait_cycles(30);
      release_output(holder_in, out, vc);
      wait_cycles(offset);
      for (int i = 0; i < 2; i++) begin
        stage_packet(4'(neighbour_die(out)), 4'd1, 4'(neighbour_die(in)), 4'd2, vc ? PT_RSP : PT_TRACE, 8'(i + 3), 4,
                     free_payload());
        send_staged(in, vc);
      end
      settle(500);
    end
  endtask

  task automatic test_latency();
    int in;
    int worst_link;
    int worst_local;
    int worst_halt;
    int latency;
    int dst;
    int src;
    int t;
    int id;
    int side;
    logic [7:0] tag;
    halt_t halt;
    worst_link = 0;
    worst_local = 0;
    worst_halt = 0;
    for (int in = 0; in < port_count; in++) begin
      for (int out = 0; out < port_count; out++) begin
        for (int v = 0; v < vc_count; v++) begin
          if (!present[in] || !present[out])
            continue;
          if ((in == PORT_DAN || out == PORT_DAN) && v == 0)
            continue;
          if ((in == PORT_TRC || out == PORT_TRC) && v == 1)
            continue;
          dst = (out < 4) ? neighbour_die(out) : die;
          src = (in < 4) ? neighbour_die(in) : die;
          tag = 8'(random_word());
          if (in == PORT_DAN) begin
            take_credit(t, 16);
            tag[3:0] = 4'(t);
          end
          stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, v ? PT_REQ : PT_TRACE, tag, 1, free_payload());
          send_staged(in, v[0]);
          settle(400);
          if (!arrival_max.exists(staging_packet)) begin
            fail($sformatf("latency %s to %s vc %0d: flit never arrived", port_name(in), port_name(out), v));
            continue;
          end
          latency = arrival_max[staging_packet] - int'(sent_cycle_of[staging_packet]) - 1;
          $display("latency %s to %s vc %0d: %0d cycles", port_name(in), port_name(out), v, latency);
          judge_latency($sformatf("latency %s to %s vc %0d", port_name(in), port_name(out), v), out, latency);
          if (in < 4 && out < 4 && latency > worst_link)
            worst_link = latency;
          if (out >= PORT_DAN && latency > worst_local)
            worst_local = latency;
        end
      end
    end

    // a halt from the debug access network, then one from a link
    make_halt(PORT_DAN, die, PT_HALT, halt);
    id = expect_merged(halt, 4'd0, tree_mask(PORT_DAN, usable_now()));
    send_halt(halt);
    settle(2000);
    worst_halt = halt_copies(halt, usable_now());

    side = present[PORT_W] ? PORT_W : present[PORT_E] ? PORT_E : present[PORT_N] ? PORT_N : PORT_S;
    make_halt(side, neighbour_die(side), PT_HALT, halt);
    id = expect_merged(halt, 4'd0, tree_mask(side, usable_now()));
    send_halt(halt);
    settle(2000);
    latency = halt_copies(halt, usable_now());
    if (latency > worst_halt)
      worst_halt = latency;

    // queues draining after a block, on both channels of a link of each variant
    for (int side = 0; side < 2; side++) begin
      in = present[side] ? side : opposite(side);
      if (!present[opposite(in)] || other_link(in, opposite(in)) < 0)
        continue;
      for (int v = 0; v < vc_count; v++) begin
        $display("queue drain on %s_rx vc %0d, arrivals at %0d offsets", port_name(in), v, DRAIN_OFFSETS);
        drain_sweep(in, v[0]);
      end
    end

    $display("worst latency to the local port: %0d cycles", worst_local);
    $display("FIGURE link_latency_cycles %0d", worst_link);
    $display("FIGURE halt_latency_cycles %0d", worst_halt);
  endtask

  // per-packet checks

  function automatic logic [127:0] with_kind(input logic [127:0] flit, input logic [1:0] kind);
    logic [127:0] changed;
    changed = flit;
    changed[KIND_HI:KIND_LO] = kind;
    return changed;
  endfunction

  function automatic logic [127:0] with_len(input logic [127:0] flit, input int len);
    logic [127:0] changed;
    changed = flit;
    changed[LEN_HI:LEN_LO] = 5'(len);
    return changed;
  endfunction

  function automatic void push_bad(input int port, input logic vc, input logic [127:0] flit, input int out);
    push_flit(port, vc, flit, 1'b0, (out < 0) ? 7'd0 : 7'(1 << out), out >= 0, staging_packet);
    send_slot[send_index(port, vc, send_count[port][vc] - 1)].bad_crc = 1'b1;
  endfunction

  function automatic void push_optional(input int port, input logic vc, input logic [127:0] flit, input bit automatic_route,
                                       input int packet);
    push_flit(port, vc, flit, automatic_route, '0, 1'b0, packet);
    send_slot[send_index(port, vc, send_count[port][vc] - 1)].optional = 1'b1;
  endfunction

  function automatic void push_to(input int port, input logic vc, input logic [127:0] flit, input int out);
    push_flit(port, vc, flit, 1'b0, (out < 0) ? 7'd0 : 7'(1 << out), 1'b0, staging_packet);
  endfunction

  function automatic void push_aborted(input int port, input logic vc, input logic [127:0] flit, input int out);
    push_flit(port, vc, flit, 1'b0, 7'(1 << out), 1'b1, staging_packet);
  endfunction

  // a good packet from the same input and one from another, on the same output and virtual channel
  task automatic good_packets(input int in, input int other, input int out, input logic vc);
    int src;
    if (other >= PORT_DAN)
      other = vc ? PORT_DAN : PORT_TRC;
    src = (in < 4) ? neighbour_die(in) : die;
    stage_packet(4'(neighbour_die(out)), 4'd1, 4'(src), 4'd2, vc ? PT_RSP : PT_TRACE, 8'(random_word()), 3,
                 free_payload());
    send_staged(in, vc);
    src = (other < 4) ? neighbour_die(other) : die;
    stage_packet(4'(neighbour_die(out)), 4'd1, 4'(src), 4'd2, vc ? PT_RSP : PT_TRACE, 8'(random_word()), 3,
                 free_payload());
    send_staged(other, vc);
    settle(600);
  endtask

  // every check of one link ingress, with good packets from it and from another input after each case
  task automatic link_errors(input int in, input int out, input int other);
    logic [127:0] flits [16];
    logic [3:0] single_types [6];
    logic [3:0] ptype;
    bit broadcast;
    int src;
    int dst;
    src = neighbour_die(in);
    dst = neighbour_die(out);
    $display("per-packet checks on %s_rx towards %s_tx", port_name(in), port_name(out));

    // head with a bad CRC
    stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, PT_TRACE, 8'd1, 4, free_payload());
    flits = staging;
    push_bad(in, 1'b0, flits[0], -1);
    for (int i = 1; i < 4; i++)
      push_to(in, 1'b0, flits[i], -1);
    good_packets(in, other, out, 1'b0);
    check_ingress(in, 8'h01, 1, 1, "head CRC error");

    // three bad heads back to back: the second and third are dropped while discarding and not counted
    for (int i = 0; i < 3; i++) begin
      stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, PT_TRACE, 8'd20, 1, free_payload());
      push_bad(in, 1'b0, staging[0], -1);
    end
    good_packets(in, other, out, 1'b0);
    check_ingress(in, 8'h01, 3, 1, "three bad heads back to back");

    // body with a bad CRC
    stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, PT_TRACE, 8'd2, 8, free_payload());
    flits = staging;
    for (int i = 0; i < 3; i++)
      push_to(in, 1'b0, flits[i], out);
    push_bad(in, 1'b0, flits[3], out);
    for (int i = 4; i < 8; i++)
      push_to(in, 1'b0, flits[i], -1);
    good_packets(in, other, out, 1'b0);
    check_ingress(in, 8'h81, 1, 1, "body CRC error");

    // early tail
    stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, PT_TRACE, 8'd3, 6, free_payload());
    flits = staging;
    for (int i = 0; i < 3; i++)
      push_to(in, 1'b0, flits[i], out);
    push_aborted(in, 1'b0, with_kind(flits[3], KIND_TAIL), out);
    good_packets(in, other, out, 1'b0);
    check_ingress(in, 8'h84, 0, 1, "early tail");

    // late tail
    stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, PT_REQ, 8'd4, 6, free_payload());
    flits = staging;
    push_to(in, 1'b1, with_len(flits[0], 4), out);
    for (int i = 1; i < 3; i++)
      push_to(in, 1'b1, flits[i], out);
    push_aborted(in, 1'b1, flits[3], out);
    for (int i = 4; i < 6; i++)
      push_to(in, 1'b1, flits[i], -1);
    good_packets(in, other, out, 1'b1);
    check_ingress(in, 8'h84, 0, 1, "late tail");

    // late tail on the trace channel, followed at once by its tail
    stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, PT_TRACE, 8'd21, 3, free_payload());
    flits = staging;
    push_to(in, 1'b0, with_len(flits[0], 2), out);
    push_aborted(in, 1'b0, flits[1], out);
    push_to(in, 1'b0, flits[2], -1);
    good_packets(in, other, out, 1'b0);
    check_ingress(in, 8'h84, 0, 1, "late tail on the trace channel");

    // late tail after the longest packet
    stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, PT_REQ, 8'd22, 16, free_payload());
    flits = staging;
    for (int i = 0; i < 15; i++)
      push_to(in, 1'b1, flits[i], out);
    push_aborted(in, 1'b1, with_kind(flits[15], KIND_BODY), out);
    push_to(in, 1'b1, flits[15], -1);
    good_packets(in, other, out, 1'b1);
    check_ingress(in, 8'h84, 0, 1, "late tail after 16 flits");

    // early tail on the control channel
    stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, PT_RSP, 8'd23, 3, free_payload());
    flits = staging;
    push_to(in, 1'b1, flits[0], out);
    push_aborted(in, 1'b1, with_kind(flits[1], KIND_TAIL), out);
    good_packets(in, other, out, 1'b1);
    check_ingress(in, 8'h84, 0, 1, "early tail on the control channel");

    // head inside a packet
    stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, PT_TRACE, 8'd5, 6, free_payload());
    flits = staging;
    push_to(in, 1'b0, flits[0], out);
    push_to(in, 1'b0, flits[1], out);
    stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, PT_TRACE, 8'd6, 3, free_payload());
    flits = staging;
    push_aborted(in, 1'b0, flits[0], out);
    push_to(in, 1'b0, flits[1], -1);
    push_to(in, 1'b0, flits[2], -1);
    good_packets(in, other, out, 1'b0);
    check_ingress(in, 8'h82, 0, 1, "head inside a packet");

    // body while idle
    stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, PT_TRACE, 8'd7, 3, free_payload());
    flits = staging;
    push_to(in, 1'b0, flits[1], -1);
    good_packets(in, other, out, 1'b0);
    check_ingress(in, 8'h02, 0, 0, "body while idle");

    // destination out of range, and a halt that is not addressed to every die
    stage_packet(4'd12, 4'd1, 4'(src), 4'd2, PT_TRACE, 8'd8, 3, free_payload());
    send_staged_to(in, 1'b0, '0);
    good_packets(in, other, out, 1'b0);
    check_ingress(in, 8'h08, 0, 1, "destination 12");
    stage_packet(4'(dst), 4'd0, 4'(src), 4'd0, PT_HALT, 8'd9, 1, free_payload());
    send_staged_to(in, 1'b1, '0);
    good_packets(in, other, out, 1'b1);
    check_ingress(in, 8'h08, 0, 1, "halt to one die");

    // type against virtual channel, reserved type, one-flit type with a longer length
    stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, PT_TRACE, 8'd10, 2, free_payload());
    send_staged_to(in, 1'b1, '0);
    good_packets(in, other, out, 1'b1);
    check_ingress(in, 8'h10, 0, 1, "trace packet on the control channel");
    stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, PT_REQ, 8'd11, 2, free_payload());
    send_staged_to(in, 1'b0, '0);
    good_packets(in, other, out, 1'b0);
    check_ingress(in, 8'h10, 0, 1, "request on the trace channel");
    stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, 4'd6, 8'd12, 1, free_payload());
    send_staged_to(in, 1'b1, '0);
    good_packets(in, other, out, 1'b1);
    check_ingress(in, 8'h10, 0, 1, "reserved type 6");
    stage_packet(4'(dst), 4'd0, 4'(src), 4'd2, PT_CFG_RD, 8'd13, 2, free_payload());
    send_staged_to(in, 1'b1, '0);
    good_packets(in, other, out, 1'b1);
    check_ingress(in, 8'h10, 0, 1, "two-flit CFG_RD");
    single_types = '{PT_CFG_WR, PT_HALT, PT_RESUME, PT_CFG_RSP, PT_BCAST_RSP, PT_ERR_RSP};
    for (int i = 0; i < 6; i++) begin
      ptype = single_types[i];
      broadcast = ptype == PT_HALT || ptype == PT_RESUME;
      stage_packet(broadcast ? BROADCAST_DIE : 4'(dst), broadcast ? 4'd0 : 4'd1, 4'(src), 4'd0, ptype, 8'(24 + i), 2,
                   free_payload());
      send_staged_to(in, 1'b1, '0);
      good_packets(in, other, out, 1'b1);
      check_ingress(in, 8'h10, 0, 1, $sformatf("two-flit packet of type %0d", ptype));
    end

    // length field against kind
    stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, PT_TRACE, 8'd14, 1, free_payload());
    push_to(in, 1'b0, with_len(staging[0], 3), -1);
    good_packets(in, other, out, 1'b0);
    check_ingress(in, 8'h04, 0, 1, "single with length 3");
    stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, PT_TRACE, 8'd15, 3, free_payload());
    flits = staging;
    push_to(in, 1'b0, with_len(flits[0], 1), -1);
    push_to(in, 1'b0, flits[1], -1);
    push_to(in, 1'b0, flits[2], -1);
    good_packets(in, other, out, 1'b0);
    check_ingress(in, 8'h04, 0, 1, "head with length 1");

  endtask

  // every link ingress drops more packets than its count can hold, and the count must stay at 0xFFFF
  localparam int COUNT_FULL = 16'hFFFF;

  task automatic drop_saturation();
    logic [127:0] flit;
    int pushed [4];
    bit more;
    $display("drop count saturation on every link ingress");
    for (int side = 0; side < link_count; side++)
      pushed[side] = 0;
    do begin
      more = 1'b0;
      for (int side = 0; side < link_count; side++) begin
        if (!present[side] || pushed[side] >= COUNT_FULL + 8)
          continue;
        more = 1'b1;
        if (send_count[side][0] > 8)
          continue;
        stage_packet(4'd12, 4'd1, 4'(neighbour_die(side)), 4'd2, PT_TRACE, 8'(pushed[side]), 1, free_payload());
        flit = staging[0];
        for (int i = 0; i < 16; i++)
          push_to(side, 1'b0, flit, -1);
        pushed[side] += 16;
      end
      wait_cycles(16);
    end while (more);
    settle(600);
    for (int side = 0; side < link_count; side++)
      if (present[side])
        check_ingress(side, 8'h08, 0, COUNT_FULL, "drop count saturation");
  endtask

  task automatic test_errors();
    logic [127:0] flits [16];
    int in;
    int out;
    int other;
    int dst;
    for (int side = 0; side < link_count; side++) begin
      if (!present[side])
        continue;
      out = opposite(side);
      for (int step = 1; step < link_count && !present[out]; step++)
        out = (side + step) % 4;
      other = -1;
      for (int link = 0; link < link_count; link++)
        if (present[link] && link != side && link != out && other < 0)
          other = link;
      link_errors(side, out, other < 0 ? PORT_DAN : other);
    end

    in = present[PORT_W] ? PORT_W : PORT_E;
    out = opposite(in);
    if (!present[out])
      out = present[PORT_N] ? PORT_N : PORT_S;
    dst = neighbour_die(out);

    // local ingress: body while idle, trace type, early tail, bad destination
    stage_packet(4'(dst), 4'd1, 4'(die), 4'd2, PT_RSP, 8'd16, 3, free_payload());
    flits = staging;
    push_to(PORT_DAN, 1'b1, flits[1], -1);
    good_packets(PORT_DAN, in, out, 1'b1);
    check_local(32'h0000_00FF, 32'h0000_0002, 0, "dan body while idle");
    stage_packet(4'(dst), 4'd1, 4'(die), 4'd2, PT_TRACE, 8'd17, 2, free_payload());
    send_staged_to(PORT_DAN, 1'b1, '0);
    good_packets(PORT_DAN, in, out, 1'b1);
    check_local(32'h0000_00FF, 32'h0000_0010, 1, "dan trace type");
    stage_packet(4'(dst), 4'd1, 4'(die), 4'd2, PT_RSP, 8'd18, 4, free_payload());
    flits = staging;
    push_to(PORT_DAN, 1'b1, flits[0], out);
    push_to(PORT_DAN, 1'b1, flits[1], out);
    push_aborted(PORT_DAN, 1'b1, with_kind(flits[2], KIND_TAIL), out);
    good_packets(PORT_DAN, in, out, 1'b1);
    check_local(32'h0000_00FF, 32'h0000_0084, 1, "dan early tail");
    stage_packet(4'd13, 4'd1, 4'(die), 4'd2, PT_TRACE, 8'd19, 2, free_payload());
    send_staged_to(PORT_TRC, 1'b0, '0);
    good_packets(PORT_TRC, in, out, 1'b0);
    check_local(32'h0000_FF00, 32'h0000_0800, 1, "trc destination 13");

    drop_saturation();
  endtask

  // down links, detours and route drops
  localparam int REQ_TIME_LINKS = 128;

  task automatic take_link(input int side, input bit on);
    int waited;
    adapter_ready[side] = on;
    waited = 0;
    while (up[side] != on && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (up[side] != on)
      fail($sformatf("%s did not come %s within 200 cycles", port_name(side), on ? "up" : "down"));
    wait_cycles(10);
  endtask

  // one single from every input that is up to every other die, each routed by the table
  task automatic spray(output int drops [PORTS]);
    int src;
    logic vc;
    int t;
    int count;
    int ids [16];
    int numbers [16];
    int targets [16];
    logic [127:0] head;
    for (int p = 0; p < port_count; p++)
      drops[p] = 0;
    for (int in = 0; in < port_count; in++) begin
      if (!up[in])
        continue;
      for (int dst = 0; dst < die_count; dst++) begin
        if (dst == die || (in < 4 && dst == neighbour_die(in)))
          continue;
        vc = (in == PORT_TRC) ? 1'b0 : (in == PORT_DAN) ? 1'b1 : dst[0];
        src = (in < 4) ? neighbour_die(in) : die;
        stage_packet(4'(dst), 4'd1, 4'(src), 4'd2, vc ? PT_RSP : PT_TRACE, 8'(random_word()), 1, free_payload());
        if (route_ports(in, staging[0], vc, usable_now()) == '0)
          drops[in]++;
        send_staged(in, vc);
      end
    end

    // a request that the route drops still holds its credit until its ERR_RSP, so each takes one of credits 4
    // to 15 and the configuration accesses keep 0 to 3
    count = 0;
    for (int dst = 0; dst < die_count && up[PORT_DAN]; dst++) begin
      if (dst == die)
        continue;
      stage_packet(4'(dst), 4'(random_range(1, 15)), 4'(die), 4'(random_range(1, 15)), PT_REQ, 8'(random_word()), 1,
                   free_payload());
      if (route_ports(PORT_DAN, staging[0], 1'b1, usable_now()) != '0)
        continue;
      t = -1;
      for (int c = 4; c < credit_count && t < 0; c++)
        if (!dan_busy[c] && !dan_reserved[c])
          t = c;
      if (t < 0) begin
        fail($sformatf("no free request credit left for a request to die %0d that the route drops", dst));
        break;
      end
      staging[0][CREDIT_HI:CREDIT_LO] = 4'(t);
      head = staging[0];
      dan_reserved[t] = 1'b1;
      ids[count] = expect_response(PORT_DAN, make_head(KIND_SINGLE, 4'(die), head[SRC_PORT_HI:SRC_PORT_LO], 4'(die),
                                   4'd0, PT_ERR_RSP, head[TAG_HI:TAG_LO], 5'd1, 8'd0, head[SEQ_HI:SEQ_LO],
                                   {4'd3, PT_REQ, 52'd0}), router_mask(1'b0));
      numbers[count] = t;
      targets[count] = dst;
      count++;
      send_staged(PORT_DAN, 1'b1);
      drops[PORT_DAN]++;
    end
    settle(3000);
    for (int i = 0; i < count; i++)
      if (!responses[ids[i]].matched)
        fail($sformatf("no ERR_RSP at dan_tx for the request on credit %0d to die %0d, which the route drops, %0d cycles after it with REQ_TIME %0d",
             numbers[i], targets[i], 3000, REQ_TIME_LINKS));
  endtask

  task automatic check_route_drops(input int drops [PORTS], input string what);
    logic [31:0] value;
    logic [31:0] expected;
    int local_drops;
    expected = '0;
    for (int side = 0; side < link_count; side++)
      if (drops[side] > 0)
        expected[8*side + STICKY_ROUTE] = 1'b1;
    cfg_read(REG_STICKY, value);
    if (value !== expected)
      fail($sformatf("%s: STICKY %08h, expected %08h", what, value, expected));
    for (int side = 0; side < link_count; side++) begin
      if (drops[side] == 0)
        continue;
      cfg_read(REG_DROP_COUNT + 8'(side), value);
      if (value !== 32'(drops[side]))
        fail($sformatf("%s: DROP_COUNT %s %0d, expected %0d route drops", what, port_name(side), value, drops[side]));
      cfg_write(REG_DROP_COUNT + 8'(side), 32'd0);
    end
    cfg_write(REG_STICKY, 32'hFFFF_FFFF);
    expected = '0;
    expected[STICKY_ROUTE] = drops[PORT_DAN] > 0;
    expected[8 + STICKY_ROUTE] = drops[PORT_TRC] > 0;
    local_drops = drops[PORT_DAN] + drops[PORT_TRC];
    check_local(32'h0000_FFFF, expected, local_drops, what);
  endtask

  function automatic logic [31:0] link_state(input logic [3:0] usable, input logic [3:0] lost);
    logic [3:0] link_ready;
    link_ready = usable;
    return {18'd0, 1'b1, 1'b1, lost, link_ready, usable};
  endfunction

  function automatic logic [3:0] present_links();
    logic [3:0] links;
    for (int side = 0; side < link_count; side++)
      links[side] = present[side];
    return links;
  endfunction

  task automatic check_link_state(input logic [3:0] usable, input logic [3:0] lost, input string what);
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] expected;
    mask = {18'd0, 2'b11, present_links(), present_links(), present_links()};
    expected = link_state(usable, lost);
    cfg_read(REG_LINK_STATE, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: LINK_STATE %08h, expected %08h under %08h", what, value, expected, mask));
  endtask

  // ready that falls for a lost link stays low until up has been low for 8 edges, even when the relink comes
  // before the adapter lowers up, so the relink is written at offsets around the bad flit that reaches the limit
  localparam int RELINK_OFFSETS = 14;

  task automatic relink_race(input int side);
    int id;
    logic [31:0] relink;
    relink = 32'h0000_0400 | (32'd1 << (4 + side));
    cfg_write(REG_LINK_CTRL, 32'h0000_0400);
    for (int offset = -4; offset < RELINK_OFFSETS - 4; offset++) begin
      stage_packet(4'(die), 4'd1, 4'(neighbour_die(side)), 4'd2, PT_TRACE, 8'(offset), 1, free_payload());
      send_staged(side, 1'b0);
      for (int i = 0; i < 3; i++) begin
        stage_packet(4'(die), 4'd1, 4'(neighbour_die(side)), 4'd2, PT_TRACE, 8'(i), 1, free_payload());
        push_bad(side, 1'b0, staging[0], -1);
      end
      wait_cycles(30);
      stage_packet(4'(die), 4'd1, 4'(neighbour_die(side)), 4'd2, PT_TRACE, 8'd3, 1, free_payload());
      if (offset < 0) begin
        push_bad(side, 1'b0, staging[0], -1);
        wait_cycles(-offset);
        cfg_post(REG_LINK_CTRL, relink, id);
      end else begin
        cfg_post(REG_LINK_CTRL, relink, id);
        wait_cycles(offset);
        push_bad(side, 1'b0, staging[0], -1);
      end
      wait_response(id, 500, "CFG_RSP of a relink");
      wait_cycles(60);
      if (!up[side]) begin
        cfg_write(REG_LINK_CTRL, relink);
        take_link(side, 1'b1);
      end
    end
    cfg_write(REG_LINK_CTRL, 32'h0000_0800);
    cfg_write(REG_STICKY, 32'hFF << (8 * side));
    cfg_write(REG_CRC_COUNT + 8'(side), 32'd0);
    cfg_write(REG_DROP_COUNT + 8'(side), 32'd0);
  endtask

  // the same for force_down, released one to six cycles after it is set
  task automatic force_race(input int side);
    int first;
    int second;
    for (int gap = 0; gap < 6; gap++) begin
      cfg_post(REG_LINK_CTRL, 32'h0000_0800 | (32'd1 << side), first);
      wait_cycles(gap);
      cfg_post(REG_LINK_CTRL, 32'h0000_0800, second);
      wait_response(first, 500, "CFG_RSP of a force_down");
      wait_response(second, 500, "CFG_RSP of a force_down release");
      wait_cycles(60);
      if (!up[side])
        take_link(side, 1'b1);
    end
  endtask

  task automatic test_links();
    int drops [PORTS];
    int none [PORTS];
    int side;
    int detour_side;
    int waited;
    for (int p = 0; p < port_count; p++)
      none[p] = 0;
    cfg_write(REG_REQ_TIME, 32'(REQ_TIME_LINKS));

    for (int down = 0; down < link_count; down++) begin
      if (!present[down])
        continue;
      $display("links: %s down", port_name(down));
      take_link(down, 1'b0);
      spray(drops);
      check_route_drops(drops, $sformatf("%s down", port_name(down)));
      take_link(down, 1'b1);
    end

    // an x link and the y link of its detour both down
    detour_side = (my_y == 2) ? PORT_S : PORT_N;
    for (int x_side = PORT_E; x_side <= PORT_W; x_side += 2) begin
      if (!present[x_side] || !present[detour_side])
        continue;
      $display("links: %s and %s down", port_name(x_side), port_name(detour_side));
      take_link(x_side, 1'b0);
      take_link(detour_side, 1'b0);
      spray(drops);
      check_route_drops(drops, $sformatf("%s and %s down", port_name(x_side), port_name(detour_side)));
      take_link(x_side, 1'b1);
      take_link(detour_side, 1'b1);
    end

    // forced down by LINK_CTRL
    side = present[PORT_E] ? PORT_E : PORT_W;
    $display("links: %s forced down", port_name(side));
    cfg_write(REG_LINK_CTRL, 32'h0000_0800 | (32'd1 << side));
    waited = 0;
    while (ready[side] && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (ready[side])
      fail($sformatf("%s_ready still high 100 cycles after force_down", port_name(side)));
    take_link(side, 1'b0);
    adapter_ready[side] = 1'b1;
    check_link_state(present_links() & ~(4'd1 << side), 4'd0, "forced down");
    spray(drops);
    check_route_drops(drops, $sformatf("%s forced down", port_name(side)));
    cfg_write(REG_LINK_CTRL, 32'h0000_0800);
    take_link(side, 1'b1);
    check_link_state(present_links(), 4'd0, "force released");
    spray(drops);
    check_route_drops(none, "all links up");

    // lost after lost_limit consecutive bad CRCs
    side = present[PORT_S] ? PORT_S : PORT_N;
    $display("links: %s lost", port_name(side));
    cfg_write(REG_LINK_CTRL, 32'h0000_0300);
    for (int i = 0; i < 6; i++) begin
      stage_packet(4'(die), 4'd1, 4'(neighbour_die(side)), 4'd2, PT_TRACE, 8'(i), 1, free_payload());
      if (i == 2)
        send_staged(side, 1'b0);
      else
        push_bad(side, 1'b0, staging[0], -1);
      if (i == 4) begin
        settle(300);
        if (!ready[side] || !up[side])
          fail($sformatf("%s lost after two bad CRCs, one good flit and two bad CRCs with lost_limit 3",
               port_name(side)));
      end
    end
    waited = 0;
    while (ready[side] && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (ready[side])
      fail($sformatf("%s_ready still high after three consecutive bad CRCs with lost_limit 3", port_name(side)));
    wait_cycles(10);
    check_link_state(present_links() & ~(4'd1 << side), 4'd1 << side, "lost");
    cfg_write(REG_LINK_CTRL, 32'h0000_0300 | (32'd1 << (4 + side)));
    take_link(side, 1'b1);
    cfg_expect(REG_LINK_CTRL, 32'h0000_0300, "relink bit reads 0");
    check_link_state(present_links(), 4'd0, "relinked");
    check_ingress(side, 8'h41, 5, 2, "lost link");
    cfg_write(REG_LINK_CTRL, 32'h0000_0800);
    spray(drops);
    check_route_drops(none, "after relink");

    for (int link = 0; link < link_count; link++) begin
      if (!present[link])
        continue;
      $display("links: %s relinked and released from force_down before its up falls", port_name(link));
      relink_race(link);
      force_race(link);
    end
    cfg_write(REG_REQ_TIME, 32'h0000_2000);
  endtask

  // broadcasts and the merge table
  task automatic test_broadcast();
    halt_t halt;
    halt_t halts [16];
    int ids [16];
    halt_t held [16];
    int held_ids [16];
    logic [127:0] flits [16];
    int parent;
    int locker;
    int id;
    int side;
    int yside;
    int down;
    int origin;
    int elapsed;
    int timer;
    logic [6:0] targets;
    int unsigned answered;

    side = present[PORT_W] ? PORT_W : PORT_E;
    yside = present[PORT_N] ? PORT_N : PORT_S;
    cfg_write(REG_BCAST_TIME, {16'd100, 16'd600});

    // every port answers
    make_halt(PORT_DAN, die, PT_HALT, halt);
    id = expect_merged(halt, 4'd0, tree_mask(PORT_DAN, usable_now()));
    send_halt(halt);
    settle(1500);
    make_halt(PORT_DAN, die, PT_RESUME, halt);
    id = expect_merged(halt, 4'd0, tree_mask(PORT_DAN, usable_now()));
    send_halt(halt);
    settle(1500);
    make_halt(side, neighbour_die(side), PT_HALT, halt);
    id = expect_merged(halt, 4'd0, tree_mask(side, usable_now()));
    send_halt(halt);
    settle(1500);
    origin = (my_x > 0) ? neighbour_die(yside) - 1 : neighbour_die(yside) + 1;
    make_halt(yside, origin, PT_RESUME, halt);
    id = expect_merged(halt, 4'd0, tree_mask(yside, usable_now()));
    send_halt(halt);
    settle(1500);

    // silent debug access network: timeout with the die missing, then its late answer
    answer_broadcasts[PORT_DAN] = 1'b0;
    make_halt(side, neighbour_die(side), PT_HALT, halt);
    id = expect_merged(halt, 4'd2, tree_mask(side, usable_now()) & ~(12'd1 << die));
    send_halt(halt);
    wait_response(id, 2000, "merged response after a timeout");
    timer = 16 * ((600 - 100) / 16);
    elapsed = int'(responses[id].cycle) - int'(sent_cycle_of[int'(halt.packet)]);
    $display("broadcast timeout after %0d cycles, timer %0d", elapsed, timer);
    if (elapsed < timer - 15 + 4 || elapsed > timer + 50)
      fail($sformatf("timed-out merged response %0d cycles after the halt, timer expires %0d to %0d cycles after it opens",
           elapsed, timer - 15, timer));
    push_flit(PORT_DAN, 1'b1, child_answer(PORT_DAN, halt), 1'b1, '0, 1'b0, 0);
    settle(300);
    answer_broadcasts[PORT_DAN] = 1'b1;
    cfg_expect(REG_UNMATCHED_COUNT, 32'd1, "late broadcast response");
    cfg_write(REG_UNMATCHED_COUNT, 32'd0);
    check_local(32'h0000_0001 << LOCAL_UNMATCHED, 32'h0000_0001 << LOCAL_UNMATCHED, -1, "late broadcast response");

    // every child answers in one cycle
    for (int p = 0; p < port_count; p++)
      answer_broadcasts[p] = 1'b0;
    make_halt(side, neighbour_die(side), PT_HALT, halt);
    id = expect_merged(halt, 4'd0, tree_mask(side, usable_now()));
    send_halt(halt);
    wait_cycles(40);
    targets = broadcast_ports(side, usable_now());
    answered = cycle;
    for (int p = 0; p < port_count; p++)
      if (targets[p])
        push_flit(p, 1'b1, child_answer(p, halt), 1'b1, '0, 1'b0, 0);
    wait_response(id, 300, "merged response to answers in one cycle");
    $display("merged response %0d cycles after the answers", responses[id].cycle - answered);
    if (responses[id].cycle - answered > 30)
      fail($sformatf("merged response %0d cycles after the last answer", responses[id].cycle - answered));

    // sixteen outstanding from one origin, and a seventeenth answered busy
    cfg_write(REG_BCAST_TIME, {16'd100, 16'd4000});
    for (int i = 0; i < credit_count; i++) begin
      make_halt(PORT_DAN, die, PT_HALT, halts[i]);
      ids[i] = expect_merged(halts[i], 4'd0, tree_mask(PORT_DAN, usable_now()));
      send_halt(halts[i]);
    end
    wait_cycles(150);
    if (expected_left() != 0)
      fail($sformatf("%0d halt copies not delivered with 16 broadcasts open", expected_left()));
    make_halt(side, neighbour_die(side), PT_HALT, halt);
    id = expect_merged(halt, 4'd1, 12'd0);
    push_flit(side, 1'b1, halt.head, 1'b0, '0, 1'b0, int'(halt.packet));
    wait_response(id, 300, "busy answer with the merge table full");
    targets = broadcast_ports(PORT_DAN, usable_now());
    for (int i = 0; i < credit_count; i++)
      for (int p = 0; p < port_count; p++)
        if (targets[p])
          push_flit(p, 1'b1, child_answer(p, halts[i]), 1'b1, '0, 1'b0, 0);
    for (int i = 0; i < credit_count; i++)
      wait_response(ids[i], 600, "merged response with the table full");

    // fifteen from this die and one from a neighbour, and a seventeenth from this die answered busy
    for (int i = 0; i < credit_count; i++) begin
      make_halt((i == 15) ? side : PORT_DAN, (i == 15) ? neighbour_die(side) : die, PT_RESUME, halts[i]);
      ids[i] = expect_merged(halts[i], 4'd0, tree_mask(int'(halts[i].port), usable_now()));
      send_halt(halts[i]);
    end
    wait_cycles(150);
    if (expected_left() != 0)
      fail($sformatf("%0d resume copies not delivered with 16 broadcasts open", expected_left()));
    make_halt(PORT_DAN, die, PT_HALT, halt);
    id = expect_merged(halt, 4'd1, 12'd0);
    push_flit(PORT_DAN, 1'b1, halt.head, 1'b0, '0, 1'b0, int'(halt.packet));
    dan_reserved[int'(credit_of(halt.head))] = 1'b0;
    dan_busy[int'(credit_of(halt.head))] = 1'b1;
    dan_stamp_known[int'(credit_of(halt.head))] = 1'b0;
    wait_response(id, 300, "busy answer to this die with the merge table full");
    for (int i = 0; i < credit_count; i++) begin
      targets = broadcast_ports(int'(halts[i].port), usable_now());
      for (int p = 0; p < port_count; p++)
        if (targets[p])
          push_flit(p, 1'b1, child_answer(p, halts[i]), 1'b1, '0, 1'b0, 0);
    end
    for (int i = 0; i < credit_count; i++)
      wait_response(ids[i], 600, "merged response with the table full");

    cfg_expect(REG_BUSY_COUNT, 32'd2, "merge table full");
    cfg_write(REG_BUSY_COUNT, 32'd0);
    check_local(32'h0000_0001 << LOCAL_MERGE_BUSY, 32'h0000_0001 << LOCAL_MERGE_BUSY, -1, "merge table full");

    // busy answers held behind a locked output keep their own request type and generation bit
    parent = present[PORT_E] ? PORT_E : PORT_W;
    locker = -1;
    for (int link = 0; link < link_count; link++)
      if (present[link] && link != parent && locker < 0)
        locker = link;
    for (int i = 0; i < credit_count; i++) begin
      make_halt(PORT_DAN, die, PT_HALT, halts[i]);
      ids[i] = expect_merged(halts[i], 4'd0, tree_mask(PORT_DAN, usable_now()));
      send_halt(halts[i]);
    end
    wait_cycles(150);
    stage_packet(4'(neighbour_die(parent)), 4'd1, 4'(neighbour_die(locker)), 4'd2, PT_RSP, 8'd3, 16, free_payload());
    flits = staging;
    push_to(locker, 1'b1, flits[0], parent);
    push_to(locker, 1'b1, flits[1], parent);
    wait_cycles(20);
    for (int i = 0; i < credit_count; i++) begin
      make_halt(parent, neighbour_die(parent), PT_RESUME, held[i]);
      held[i].head[CREDIT_HI:CREDIT_LO] = 4'(i);
      held[i].head[GEN_BIT] = 1'b1;
      held_ids[i] = expect_merged(held[i], 4'd1, 12'd0);
      push_flit(parent, 1'b1, held[i].head, 1'b0, '0, 1'b0, int'(held[i].packet));
    end
    wait_cycles(100);
    for (int i = 0; i < credit_count; i++)
      if (responses[held_ids[i]].matched)
        fail("busy answer left while its output virtual channel was locked by an open packet");
    for (int i = 2; i < 16; i++)
      push_to(locker, 1'b1, flits[i], parent);
    for (int i = 0; i < credit_count; i++)
      wait_response(held_ids[i], 600, "busy answer held behind a locked output");
    targets = broadcast_ports(PORT_DAN, usable_now());
    for (int i = 0; i < credit_count; i++)
      for (int p = 0; p < port_count; p++)
        if (targets[p])
          push_flit(p, 1'b1, child_answer(p, halts[i]), 1'b1, '0, 1'b0, 0);
    for (int i = 0; i < credit_count; i++)
      wait_response(ids[i], 600, "merged response after the busy answers");
    cfg_expect(REG_BUSY_COUNT, 32'd16, "busy answers held back");
    cfg_write(REG_BUSY_COUNT, 32'd0);

    // every entry of a full table times out while the debug access network is silent
    for (int p = 0; p < port_count; p++)
      answer_broadcasts[p] = 1'b1;
    answer_broadcasts[PORT_DAN] = 1'b0;
    cfg_write(REG_BCAST_TIME, {16'd100, 16'd600});
    for (int i = 0; i < credit_count; i++) begin
      make_halt(PORT_DAN, die, i[0] ? PT_RESUME : PT_HALT, halts[i]);
      ids[i] = expect_merged(halts[i], 4'd2, tree_mask(PORT_DAN, usable_now()) & ~(12'd1 << die));
      send_halt(halts[i]);
    end
    timer = 16 * (600 / 16);
    for (int i = 0; i < credit_count; i++) begin
      wait_response(ids[i], 1000, "merged response after a timeout with every entry open");
      elapsed = int'(responses[ids[i]].cycle) - int'(sent_cycle_of[int'(halts[i].packet)]);
      if (i == 0 || i == credit_count - 1)
        $display("entry %0d timed out %0d cycles after its halt, timer %0d", i, elapsed, timer);
      if (elapsed < timer - 15 + 4 || elapsed > timer + 50)
        fail($sformatf("entry timed out %0d cycles after its halt, timer expires %0d to %0d cycles after it opens",
             elapsed, timer - 15, timer));
    end
    settle(300);

    for (int p = 0; p < port_count; p++)
      answer_broadcasts[p] = 1'b1;

    // a down link is skipped and its dies are missing from the mask
    cfg_write(REG_BCAST_TIME, {16'd100, 16'd600});
    down = present[opposite(side)] ? opposite(side) : yside;
    take_link(down, 1'b0);
    make_halt(PORT_DAN, die, PT_HALT, halt);
    id = expect_merged(halt, 4'd0, tree_mask(PORT_DAN, usable_now()));
    send_halt(halt);
    settle(1500);
    make_halt(side, neighbour_die(side), PT_RESUME, halt);
    id = expect_merged(halt, 4'd0, tree_mask(side, usable_now()));
    send_halt(halt);
    settle(1500);
    take_link(down, 1'b1);

    // a halt from an origin outside the mesh, from every link. whether it is forwarded and where its merged
    // response goes are left free, but the endpoint must go on answering
    for (int link = 0; link < link_count; link++) begin
      if (!present[link])
        continue;
      origin = 12 + link;
      $display("broadcast: halt from origin %0d on %s", origin, port_name(link));
      make_halt(link, origin, PT_HALT, halt);
      push_optional(link, 1'b1, halt.head, 1'b1, int'(halt.packet));
      for (int p = 0; p < link_count; p++)
        if (present[p])
          allow_response(p, make_head(KIND_SINGLE, 4'd0, 4'd0, 4'd0, 4'd0, PT_BCAST_RSP, 8'd0, 5'd0, 8'd0, 8'd0,
                                      bcast_payload(4'd0, 4'd0, 4'(origin), 12'd0)),
                         bits(PTYPE_HI, PTYPE_LO) | bits(ORIGIN_HI, ORIGIN_LO));
      wait_cycles(300);
      cfg_expect(REG_ID, 32'h0DA2_0100, $sformatf("after a halt from origin %0d", origin));
      make_halt(PORT_DAN, die, PT_RESUME, halt);
      id = expect_merged(halt, 4'd0, tree_mask(PORT_DAN, usable_now()));
      send_halt(halt);
      wait_response(id, 1500, $sformatf("merged response after a halt from origin %0d", origin));
      settle(300);
    end
  endtask

  // configuration registers and request credits
  task automatic test_config();
    logic [127:0] flits [16];
    int first_response;
    logic [31:0] value;
    logic [31:0] sticky;
    logic [3:0] status;
    logic [7:0] addresses [5];
    logic [7:0] tag;
    logic [127:0] head;
    logic [127:0] reply;
    int east;
    int t;
    int id;
    int received_earlier;
    int elapsed;
    int unsigned sent_at;

    // reset values
    cfg_expect(REG_ID, 32'h0DA2_0100, "reset value");
    cfg_expect(REG_DIE, 32'(my_x) | (32'(my_y) << 2), "reset value");
    cfg_expect(REG_LINK_CTRL, 32'h0000_0800, "reset value");
    check_link_state(present_links(), 4'd0, "reset value");
    cfg_expect(REG_BCAST_TIME, 32'h0200_1000, "reset value");
    cfg_expect(REG_REQ_TIME, 32'h0000_2000, "reset value");
    cfg_expect(REG_LOCAL_CREDITS, 32'h0000_0808, "reset value");
    cfg_expect(REG_STICKY, 32'd0, "reset value");
    cfg_expect(REG_STICKY_LOCAL, 32'd0, "reset value");
    for (int address = 8'h10; address <= 8'h1C; address++)
      cfg_expect(8'(address), 32'd0, "reset value");

    // read-only registers refuse writes
    addresses[0] = REG_ID;
    addresses[1] = REG_DIE;
    addresses[2] = REG_LINK_STATE;
    for (int i = 0; i < 3; i++) begin
      cfg_access_from(PORT_DAN, 1'b1, addresses[i], 32'hFFFF_FFFF, status, value);
      if (status != 4'd1)
        fail($sformatf("CFG_WR to read-only register %02h: status %0d, expected 1", addresses[i], status));
    end
    cfg_expect(REG_ID, 32'h0DA2_0100, "after a write");
    cfg_expect(REG_DIE, 32'(my_x) | (32'(my_y) << 2), "after a write");
    check_link_state(present_links(), 4'd0, "after a write");

    // read-write registers
    cfg_write(REG_BCAST_TIME, 32'h1234_5678);
    cfg_expect(REG_BCAST_TIME, 32'h1234_5678, "read back");
    cfg_write(REG_BCAST_TIME, 32'h0200_1000);
    cfg_write(REG_REQ_TIME, 32'hFFFF_1234);
    cfg_expect(REG_REQ_TIME, 32'h0000_1234, "read back");
    cfg_write(REG_REQ_TIME, 32'h0000_2000);
    cfg_write(REG_SCRATCH, 32'hA5A5_5A5A);
    cfg_expect(REG_SCRATCH, 32'hA5A5_5A5A, "read back");
    cfg_write(REG_SCRATCH, 32'h5A5A_A5A5);
    cfg_expect(REG_SCRATCH, 32'h5A5A_A5A5, "read back");
    cfg_write(REG_LINK_CTRL, 32'hFFFF_F5F0);
    cfg_expect(REG_LINK_CTRL, 32'h0000_0500, "read back");
    cfg_write(REG_LINK_CTRL, 32'h0000_0800);
    cfg_write(REG_LOCAL_CREDITS, 32'hFFFF_0A09);
    cfg_expect(REG_LOCAL_CREDITS, 32'h0000_0A09, "read back");
    cfg_write(REG_LOCAL_CREDITS, 32'h0000_0808);

    // unknown addresses
    addresses[0] = 8'h09;
    addresses[1] = 8'h0F;
    addresses[2] = 8'h1D;
    addresses[3] = 8'h20;
    addresses[4] = 8'hFF;
    for (int i = 0; i < 5; i++) begin
      cfg_access_from(PORT_DAN, i[0], addresses[i], 32'h1234_5678, status, value);
      if (status != 4'd1)
        fail($sformatf("CFG_%s to unknown address %02h: status %0d, expected 1", i[0] ? "WR" : "RD",
             addresses[i], status));
    end
    cfg_expect(REG_SCRATCH, 32'h5A5A_A5A5, "after writes to unknown addresses");

    // write-one-to-clear and write-to-clear
    for (int side = 0; side < link_count; side++) begin
      if (!present[side])
        continue;
      stage_packet(4'(die), 4'd1, 4'(neighbour_die(side)), 4'd2, PT_TRACE, 8'd1, 1, free_payload());
      push_bad(side, 1'b0, staging[0], -1);
    end
    settle(300);
    sticky = '0;
    for (int side = 0; side < link_count; side++)
      if (present[side])
        sticky[8*side] = 1'b1;
    cfg_expect(REG_STICKY, sticky, "one bad CRC on each link");
    for (int side = 0; side < link_count; side++) begin
      if (!present[side])
        continue;
      cfg_expect(REG_CRC_COUNT + 8'(side), 32'd1, "one bad CRC");
      cfg_expect(REG_DROP_COUNT + 8'(side), 32'd1, "one bad CRC");
      cfg_write(REG_CRC_COUNT + 8'(side), 32'hFFFF_FFFF);
      cfg_expect(REG_CRC_COUNT + 8'(side), 32'd0, "after a write");
      cfg_write(REG_DROP_COUNT + 8'(side), 32'd0);
      cfg_expect(REG_DROP_COUNT + 8'(side), 32'd0, "after a write");
    end
    cfg_write(REG_STICKY, 32'd0);
    cfg_expect(REG_STICKY, sticky, "after writing zeros");
    for (int side = 0; side < link_count; side++) begin
      if (!present[side])
        continue;
      cfg_write(REG_STICKY, 32'd1 << (8 * side));
      sticky[8*side] = 1'b0;
      cfg_expect(REG_STICKY, sticky, "after clearing one bit");
    end

    // configuration requests on every request credit: 4 and above are dropped and time out
    cfg_write(REG_REQ_TIME, 32'd64);
    for (int credit_number = 0; credit_number < 16; credit_number++) begin
      forced_credit = credit_number;
      if (credit_number < 4) begin
        cfg_access_from(PORT_DAN, 1'b0, REG_ID, 32'd0, status, value);
        if (status != 4'd0 || value !== 32'h0DA2_0100)
          fail($sformatf("CFG_RD ID on request credit %0d: status %0d value %08h", credit_number, status, value));
      end else begin
        take_credit(t, 16);
        tag = {4'h5, 4'(t)};
        stage_packet(4'(die), 4'd0, 4'(die), 4'd2, PT_CFG_RD, tag, 1, cfg_payload(4'd0, REG_ID, 32'd0));
        head = staging[0];
        send_staged(PORT_DAN, 1'b1);
        reply = make_head(KIND_SINGLE, 4'(die), 4'd2, 4'(die), 4'd0, PT_ERR_RSP, tag, 5'd1, 8'd0, head[SEQ_HI:SEQ_LO],
                          {4'd3, PT_CFG_RD, 52'd0});
        id = expect_response(PORT_DAN, reply, router_mask(1'b0));
        wait_response(id, 400, $sformatf("ERR_RSP for a CFG_RD on request credit %0d", t));
      end
      forced_credit = -1;
    end
    check_local(32'h0000_0001 << LOCAL_BAD_REQUEST, 32'h0000_0001 << LOCAL_BAD_REQUEST, -1,
                "CFG_RD on request credits 4 to 15");
    cfg_expect(REG_TIMEOUT_COUNT, 32'd12, "CFG_RD on request credits 4 to 15");
    cfg_write(REG_TIMEOUT_COUNT, 32'd0);
    cfg_write(REG_REQ_TIME, 32'h0000_2000);

    // access from a neighbour as another die
    east = present[PORT_E] ? PORT_E : PORT_W;
    for (int side = 0; side < link_count; side++) begin
      if (!present[side])
        continue;
      cfg_access_from(side, 1'b0, REG_ID, 32'd0, status, value);
      if (status != 4'd0 || value !== 32'h0DA2_0100)
        fail($sformatf("CFG_RD ID from %s: status %0d value %08h", port_name(side), status, value));
      cfg_access_from(side, 1'b1, REG_SCRATCH, 32'h0100_0000 * side + 32'h55, status, value);
      if (status != 4'd0)
        fail($sformatf("CFG_WR SCRATCH from %s: status %0d", port_name(side), status));
      cfg_expect(REG_SCRATCH, 32'h0100_0000 * side + 32'h55, $sformatf("written from %s", port_name(side)));
      cfg_access_from(side, 1'b0, 8'h30, 32'd0, status, value);
      if (status != 4'd1)
        fail($sformatf("CFG_RD of address 30 from %s: status %0d, expected 1", port_name(side), status));
    end

    // one request from each source die at a time, from the highest die number down
    for (int source = DIES - 1; source >= 0; source--) begin
      if (source == die)
        continue;
      id = cfg_read_as(source, source % 4, -1);
      wait_response(id, 300, $sformatf("CFG_RSP to die %0d", source));
    end

    // a request of another type to access port 0
    stage_packet(4'(die), 4'd0, 4'(neighbour_die(east)), 4'd2, PT_REQ, 8'd7, 1, free_payload());
    send_staged(east, 1'b1);
    settle(300);
    check_local(32'h0000_0001 << LOCAL_BAD_REQUEST, 32'h0000_0001 << LOCAL_BAD_REQUEST, -1, "REQ to access port 0");

    // streams of reads both ways over one link, with back-pressure
    cfg_write(REG_SCRATCH, 32'hCAFE_0001);
    return_percent[east] = 30;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++) begin
        take_credit(t, 4);
        stage_packet(4'(neighbour_die(east)), 4'd0, 4'(die), 4'd3, PT_CFG_RD, 8'(t), 1,
                     cfg_payload(4'd0, REG_SCRATCH, 32'd0));
        send_staged(PORT_DAN, 1'b1);
        cfg_read_request(east, REG_SCRATCH, 32'hCAFE_0001);
      end
      settle(2000);
    end
    return_percent[east] = 100;

    // responses held behind a packet that locks their output virtual channel
    stage_packet(4'(neighbour_die(east)), 4'd1, 4'(neighbour_die(opposite(east))), 4'd2, PT_REQ, 8'd3, 16,
                 free_payload());
    flits = staging;
    push_to(opposite(east), 1'b1, flits[0], east);
    push_to(opposite(east), 1'b1, flits[1], east);
    wait_cycles(20);
    first_response = (responses_open == 0) ? 0 : response_count;
    for (int i = 0; i < 3; i++)
      cfg_read_request(east, REG_ID, 32'h0DA2_0100);
    wait_cycles(100);
    for (int i = first_response; i < response_count; i++)
      if (responses[i].matched)
        fail("CFG_RSP left while its output virtual channel was locked by an open packet");
    for (int i = 2; i < 16; i++)
      push_to(opposite(east), 1'b1, flits[i], east);
    settle(1000);

    // requests from every die wait behind a blocked output, with none to four responses ahead of them
    for (int ahead = 0; ahead <= 4; ahead++) begin
      stage_packet(4'(neighbour_die(east)), 4'd1, 4'(neighbour_die(opposite(east))), 4'd2, PT_REQ, 8'd3, 16,
                   free_payload());
      flits = staging;
      push_to(opposite(east), 1'b1, flits[0], east);
      push_to(opposite(east), 1'b1, flits[1], east);
      wait_cycles(20);
      for (int i = 0; i < ahead; i++)
        void'(cfg_read_as(neighbour_die(east), i, opposite(east)));
      wait_cycles(20);
      for (int source = DIES - 1; source >= 0; source--) begin
        if (source == die || source == neighbour_die(east))
          continue;
        void'(cfg_read_as(source, 0, opposite(east)));
        wait_cycles(10);
      end
      wait_cycles(100);
      for (int i = 2; i < 16; i++)
        push_to(opposite(east), 1'b1, flits[i], east);
      settle(1000);
    end

    // request credits: busy credit, timeout, late response
    cfg_write(REG_REQ_TIME, 32'd200);
    answer_requests[east] = 1'b0;
    take_credit(t, 16);
    tag = {4'h9, 4'(t)};
    stage_packet(4'(neighbour_die(east)), 4'd1, 4'(die), 4'd2, PT_REQ, tag, 1, free_payload());
    head = staging[0];
    send_staged(PORT_DAN, 1'b1);
    wait_cycles(30);
    sent_at = sent_cycle_of[staging_packet];
    stage_packet(4'(neighbour_die(east)), 4'd1, 4'(die), 4'd2, PT_REQ, tag, 1, free_payload());
    push_to(PORT_DAN, 1'b1, staging[0], -1);
    reply = make_head(KIND_SINGLE, 4'(die), 4'd2, 4'(die), 4'd0, PT_ERR_RSP, tag, 5'd1, 8'd0, head[SEQ_HI:SEQ_LO],
                      {4'd3, PT_REQ, 52'd0});
    id = expect_response(PORT_DAN, reply, router_mask(1'b0));
    wait_response(id, 800, "ERR_RSP after REQ_TIME");
    elapsed = int'(responses[id].cycle - sent_at);
    $display("ERR_RSP %0d cycles after the request, REQ_TIME 200", elapsed);
    if (elapsed < 200 - 32 || elapsed > 260)
      fail($sformatf("ERR_RSP %0d cycles after its request, REQ_TIME is 200 in steps of 16", elapsed));
    // the late response has three flits, so that its body and tail must go with it
    reply = make_head(KIND_HEAD, 4'(die), 4'd2, 4'(neighbour_die(east)), 4'd1, PT_RSP, tag, 5'd3, 8'd0,
                      responses[id].seen[SEQ_HI:SEQ_LO], free_payload());
    push_flit(east, 1'b1, reply, 1'b0, '0, 1'b0, 0);
    push_flit(east, 1'b1, make_data(KIND_BODY, {32'd0, 8'd2, random_data()}), 1'b0, '0, 1'b0, 0);
    push_flit(east, 1'b1, make_data(KIND_TAIL, {32'd0, 8'd3, random_data()}), 1'b0, '0, 1'b0, 0);
    settle(300);
    answer_requests[east] = 1'b1;
    cfg_expect(REG_TIMEOUT_COUNT, 32'd1, "one timeout");
    cfg_expect(REG_LATE_COUNT, 32'd2, "busy credit and late response");
    check_local((32'd1 << LOCAL_CREDIT_BUSY) | (32'd1 << LOCAL_LATE),
                (32'd1 << LOCAL_CREDIT_BUSY) | (32'd1 << LOCAL_LATE), -1, "request credits");
    cfg_write(REG_TIMEOUT_COUNT, 32'd0);
    cfg_write(REG_LATE_COUNT, 32'd0);
    cfg_write(REG_REQ_TIME, 32'h0000_2000);

    // LOCAL_CREDITS is taken while the port is down
    cfg_write(REG_LOCAL_CREDITS, 32'h0000_0308);
    take_link(PORT_TRC, 1'b0);
    take_link(PORT_TRC, 1'b1);
    return_percent[PORT_TRC] = 0;
    received_earlier = flits_received[PORT_TRC];
    for (int i = 0; i < 6; i++) begin
      stage_packet(4'(die), 4'd1, 4'(neighbour_die(east)), 4'd2, PT_TRACE, 8'(i), 1, free_payload());
      send_staged(east, 1'b0);
    end
    wait_cycles(100);
    if (flits_received[PORT_TRC] - received_earlier != 3)
      fail($sformatf("trc_tx sent %0d flits on 3 credits", flits_received[PORT_TRC] - received_earlier));
    return_percent[PORT_TRC] = 100;
    settle(300);
    cfg_write(REG_LOCAL_CREDITS, 32'h0000_0808);
    take_link(PORT_TRC, 1'b0);
    take_link(PORT_TRC, 1'b1);

    // a response that no link can carry is dropped from behind another
    for (int yside = PORT_N; yside <= PORT_S; yside += 2) begin
      int blocked;
      if (!present[yside])
        continue;
      blocked = -1;
      for (int side = PORT_E; side <= PORT_W; side += 2)
        if (present[side] && (blocked < 0 || side == ((yside == PORT_N) ? PORT_W : PORT_E)))
          blocked = side;
      for (int delay = 2; delay <= 10; delay += 8) begin
        $display("config: response to %s dropped behind one waiting for %s, credits back %0d cycles after the drop",
                 port_name(yside), port_name(blocked), delay);
        unroutable_response(blocked, yside, delay);
      end
    end

    // request credits after timeouts and resets
    test_timeouts();
    expired_timeout_marks();
    own_value_marks();
  endtask

  // a configuration response waits in the endpoint for credits on one link while the next, for the die behind a
  // Y link, is chosen behind it. the Y link goes down, so the second has no route when the first leaves, and it
  // must be dropped with the endpoint still answering
  task automatic unroutable_response(input int blocked, input int cut, input int delay);
    int source;
    int waited;
    logic [7:0] tag;
    logic [127:0] head;
    source = -1;
    for (int side = 0; side < link_count; side++)
      if (present[side] && side != blocked && side != cut && source < 0)
        source = side;
    return_percent[blocked] = 0;
    for (int i = 0; i < 5; i++) begin
      stage_packet(4'(neighbour_die(blocked)), 4'd1, 4'(neighbour_die(source)), 4'd2, PT_RSP, 8'(i), 16,
                   free_payload());
      send_staged(source, 1'b1);
    end
    waited = 0;
    while (outstanding[blocked][1] < CONTROL_DEPTH && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    cfg_read_request(blocked, REG_ID, 32'h0DA2_0100);
    wait_cycles(30);
    tag = 8'(random_word());
    tag[3:0] = 4'd2;
    packet_count++;
    head = make_head(KIND_SINGLE, die[3:0], 4'd0, 4'(neighbour_die(cut)), 4'd3, PT_CFG_RD, tag, 5'd1,
                     packet_count[7:0], 8'(random_word()), cfg_payload(4'd0, REG_ID, 32'd0));
    push_flit(cut, 1'b1, head, 1'b0, '0, 1'b0, int'(packet_count));
    wait_cycles(20);
    adapter_ready[cut] = 1'b0;
    waited = 0;
    while (up[cut] && waited < 50) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(delay);
    return_percent[blocked] = 100;
    settle(1000);
    cfg_expect(REG_ID, 32'h0DA2_0100, $sformatf("after a response to die %0d found %s down", neighbour_die(cut),
               port_name(cut)));
    cfg_read_request(blocked, REG_ID, 32'h0DA2_0100);
    settle(1000);
    take_link(cut, 1'b1);
    settle(300);
  endtask

  // resets of one port, of the router and of the PLL lock, in mid-traffic
  function automatic void make_rogue(input int port);
    int dst;
    dst = (port < 4) ? die : neighbour_die(present[PORT_E] ? PORT_E : PORT_W);
    packet_count++;
    rogue_flit[port] = make_head(KIND_SINGLE, 4'(dst), 4'd1, 4'((port < 4) ? neighbour_die(port) : die), 4'd2,
                                 (port == PORT_DAN) ? PT_RSP : PT_TRACE, 8'hEE, 5'd1, 8'hEE, 8'hEE,
                                 {packet_count[27:0], 32'hDEAD_BEEF});
    rogue_flit[port] = seal(rogue_flit[port]);
  endfunction

  task automatic port_reset(input int port);
    int waited;
    if (port < 4)
      unstable = 4'd1 << port;
    purge_unstable();
    wait_cycles(30);
    make_rogue(port);
    rogue[port] = 1'b1;
    adapter_ready[port] = 1'b0;
    wait_cycles(40);
    if (up[port])
      fail($sformatf("%s_up did not fall", port_name(port)));
    rogue[port] = 1'b0;
    if (port == PORT_DAN)
      stage_packet(4'(neighbour_die(present[PORT_E] ? PORT_E : PORT_W)), 4'd1, 4'(die), 4'd2, PT_RSP, 8'd0, 1,
                   free_payload());
    else
      stage_packet(4'(die), 4'd1, 4'((port < 4) ? neighbour_die(port) : die), 4'd2, PT_TRACE, 8'd0, 1,
                   free_payload());
    send_staged(port, port == PORT_DAN);
    adapter_ready[port] = 1'b1;
    waited = 0;
    while (!up[port] && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);
    if (!up[port])
      fail($sformatf("%s_ready did not rise after its up fell", port_name(port)));
    else if (!sent_on_rise[port])
      fail($sformatf("bench: nothing queued at %s in the first cycle after up", port_name(port)));
    wait_cycles(30);
    unstable = 4'd0;
    wait_cycles(60);
  endtask

  task automatic router_reset(input bit lock_loss);
    int high;
    int pulses;
    int waited;
    // let each reset fall between clock edges while valid or credit outputs are high
    waited = 0;
    do begin
      @(posedge clk);
      #0.3;
      waited++;
    end while (waited < 200 && pulses_high() == 0);
    high = outputs_high();
    pulses = pulses_high();
    if (pulses == 0)
      fail($sformatf("bench: no valid or credit output high before the %s", lock_loss ? "lock loss" : "rst_n fall"));
    if (lock_loss) begin
      pll_div = 6'd12;
      waited = 0;
      while (ready[PORT_DAN] && waited < 20000) begin
        #0.1;
        waited++;
      end
      #0.01;
      check_outputs_low("lock loss");
      $display("lock loss after %0.1f ns, %0d ready, valid and credit outputs were high, %0d of them valid or credit",
               waited * 0.1, high, pulses);
    end else begin
      rst_n = 1'b0;
      #0.02;
      check_outputs_low("rst_n fall");
      $display("rst_n fell between clock edges, %0d ready, valid and credit outputs were high, %0d of them valid or credit",
               high, pulses);
    end
    repeat (5) @(posedge ref_clk);
    local_credits_dan = 8;
    local_credits_trc = 8;
    for (int i = 0; i < response_count; i++)
      responses[i].matched = 1'b1;
    responses_open = 0;
    if (lock_loss) begin
      check_outputs_low("out of lock");
      rst_n = 1'b0;
      pll_div = 6'd10;
      repeat (2) @(posedge ref_clk);
    end
    rst_n = 1'b1;
    waited = 0;
    while (!all_up() && waited < 20000) begin
      @(posedge ref_clk or posedge clk);
      waited++;
    end
    if (!all_up())
      fail($sformatf("ports not up again after %s", lock_loss ? "lock loss" : "rst_n"));
    req_time = 8192;
    req_time_written = 8192;
    stale_until = 0;
    marks_reset();
    for (int p = 0; p < port_count; p++)
      if (present[p] && !sent_on_rise[p] && queued(p) > 0)
        fail($sformatf("bench: %s did not send in its first cycle up", port_name(p)));
    wait_cycles(200);
  endtask

  // rst_n in capture mode, where the bypass clock keeps running through the reset and only rst_n closes the
  // gate. the ports carry no traffic and are not judged there, because test_mode holds every clock gate open
  // and the gated registers load in every cycle. test_mode changes only while rst_n and ref_clk are low, so
  // that the clock mux makes no short pulse.
  task automatic capture_reset();
    int high;
    stop_traffic();
    settle(2000);
    #0.3;
    rst_n = 1'b0;
    @(negedge ref_clk);
    judge = 1'b0;
    test_mode = 1'b1;
    repeat (2) @(posedge ref_clk);
    #0.3;
    rst_n = 1'b1;
    wait_all_up(200, "capture mode");
    wait_cycles(20);

    // a reset that begins and ends in capture mode outlasts the 8 edges that ready waits with up low, so that
    // only the router's own reset keeps ready low after rst_n rises, and the gate monitor sees it
    #0.3;
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    wait_all_up(200, "capture mode, after a reset in it");
    wait_cycles(20);

    #0.3;
    high = outputs_high();
    if (high == 0)
      fail("bench: no output high in capture mode before the rst_n fall");
    rst_n = 1'b0;
    #0.02;
    check_outputs_low("rst_n fall in capture mode");
    $display("rst_n fell in capture mode, %0d ready, valid and credit outputs were high", high);
    repeat (5) @(posedge clk);
    @(negedge ref_clk);
    test_mode = 1'b0;
    repeat (2) @(posedge ref_clk);
    judge = 1'b1;
    rst_n = 1'b1;
    wait_all_up(2000, "after capture mode");
    wait_cycles(20);
  endtask

  // a packet of three flits from a port on each of its channels, so that its queues have opened and closed one
  task automatic close_packets(input int port);
    int out;
    int src;
    int t;
    logic [7:0] tag;
    out = -1;
    for (int side = 0; side < link_count; side++)
      if (present[side] && side != port && out < 0)
        out = side;
    src = (port < 4) ? neighbour_die(port) : die;
    if (port != PORT_DAN) begin
      stage_packet(4'(neighbour_die(out)), 4'd1, 4'(src), 4'd2, PT_TRACE, 8'(random_word()), 3, free_payload());
      send_staged(port, 1'b0);
    end
    if (port == PORT_DAN) begin
      take_credit(t, 16);
      tag = 8'(random_word());
      tag[3:0] = 4'(t);
      stage_packet(4'(neighbour_die(out)), 4'd1, 4'(die), 4'd2, PT_REQ, tag, 3, free_payload());
      send_staged(port, 1'b1);
    end else if (port != PORT_TRC) begin
      stage_packet(4'(neighbour_die(out)), 4'd1, 4'(src), 4'd2, PT_RSP, 8'(random_word()), 3, free_payload());
      send_staged(port, 1'b1);
    end
    settle(1000);
  endtask

  // a port reset while no packet is open from it must send no abort tail
  task automatic quiet_reset(input int port);
    close_packets(port);
    take_link(port, 1'b0);
    wait_cycles(20);
    take_link(port, 1'b1);
    settle(300);
  endtask

  // an output sends exactly as many flits as the credits it starts with
  task automatic credit_limit(input int port);
    int source;
    int dst;
    logic [3:0] ptype;
    source = -1;
    for (int side = 0; side < link_count; side++)
      if (present[side] && side != port && (source < 0 || side == opposite(port)))
        source = side;
    dst = (port < 4) ? neighbour_die(port) : die;
    return_percent[port] = 0;
    answer_requests[PORT_DAN] = 1'b0;
    for (int v = 0; v < vc_count; v++) begin
      if (capacity[port][v] == 0)
        continue;
      ptype = (v == 0) ? PT_TRACE : (port == PORT_DAN) ? PT_REQ : PT_RSP;
      for (int i = 0; i < capacity[port][v] + 6; i++) begin
        stage_packet(4'(dst), 4'd1, 4'(neighbour_die(source)), 4'd2, ptype, 8'(random_word()), 1, free_payload());
        send_staged(source, v[0]);
      end
    end
    wait_cycles(500);
    for (int v = 0; v < vc_count; v++)
      if (outstanding[port][v] != capacity[port][v])
        fail($sformatf("%s_tx vc %0d sent %0d flits on %0d credits after its reset", port_name(port), v,
             outstanding[port][v], capacity[port][v]));
    return_percent[port] = 100;
    settle(2000);
    answer_requests[PORT_DAN] = 1'b1;
  endtask

  // an abort tail still waits for its skid credit when its link returns, behind a lock on its output, and a
  // single from that link reaches the empty queue at an offset swept around the return of the credit
  localparam int ABORT_OFFSETS = 24;

  task automatic abort_sweep(input int in, input logic vc);
    int out;
    int holder_in;
    out = opposite(in);
    holder_in = other_link(in, out);
    for (int offset = 0; offset < ABORT_OFFSETS; offset++) begin
      hold_output(holder_in, out, vc);
      stage_packet(4'(neighbour_die(out)), 4'd1, 4'(neighbour_die(in)), 4'd2, vc ? PT_RSP : PT_TRACE, 8'd1, 16,
                   free_payload());
      send_staged(in, vc);
      wait_cycles(40);
      take_link(in, 1'b0);
      take_link(in, 1'b1);
      release_output(holder_in, out, vc);
      wait_cycles(offset);
      stage_packet(4'(neighbour_die(out)), 4'd1, 4'(neighbour_die(in)), 4'd2, vc ? PT_RSP : PT_TRACE, 8'd2, 1,
                   free_payload());
      send_staged(in, vc);
      settle(500);
    end
  endtask

  // heads granted to a link output while it is down must not leave once it is back, since they spent no credit.
  // three inputs keep the output busy, the link goes down for 4 cycles at a swept offset, and after its return the
  // adapter returns no credit while more flits than its credits are offered
  localparam int GRANT_OFFSETS = 6;

  task automatic down_grant_sweep(input int out, input logic vc);
    int sources [3];
    int count;
    int waited;
    int pending;
    int src;
    int filler;
    logic [3:0] ptype;
    count = 0;
    sources[count] = vc ? PORT_DAN : PORT_TRC;
    count++;
    for (int side = 0; side < link_count; side++)
      if (present[side] && side != out && count < 3) begin
        sources[count] = side;
        count++;
      end
    filler = sources[count - 1];
    ptype = vc ? PT_RSP : PT_TRACE;
    for (int offset = 0; offset < GRANT_OFFSETS; offset++) begin
      return_percent[out] = 30;
      for (int i = 0; i < 8; i++)
        for (int s = 0; s < count; s++) begin
          src = (sources[s] < 4) ? neighbour_die(sources[s]) : die;
          stage_packet(4'(neighbour_die(out)), 4'd1, 4'(src), 4'd2, ptype, 8'(i), random_range(2, 5), free_payload());
          send_staged(sources[s], vc);
        end
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        pending = 0;
        for (int s = 0; s < count; s++)
          pending += send_count[sources[s]][vc];
      end while (pending > 0 && waited < 300);
      wait_cycles(3 + offset);

      adapter_ready[out] = 1'b0;
      waited = 0;
      while (up[out] && waited < 50) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(4);
      adapter_ready[out] = 1'b1;
      waited = 0;
      while (!up[out] && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (!up[out])
        fail($sformatf("%s_ready did not rise after its up fell", port_name(out)));

      return_percent[out] = 0;
      for (int i = 0; i < capacity[out][vc] / 8 + 2; i++) begin
        src = (filler < 4) ? neighbour_die(filler) : die;
        stage_packet(4'(neighbour_die(out)), 4'd1, 4'(src), 4'd2, ptype, 8'(i), 8, free_payload());
        send_staged(filler, vc);
      end
      wait_cycles(400);
      if (outstanding[out][vc] != capacity[out][vc])
        fail($sformatf("%s_tx vc %0d sent %0d flits on %0d credits after it was down for 4 cycles", port_name(out), vc,
             outstanding[out][vc], capacity[out][vc]));
      return_percent[out] = 100;
      settle(2000);
    end
  endtask

  // requests on one credit between clears of the request credits, with the responses to the earlier ones still on
  // their way. no response from before a clear may reach dan_tx, and the request after the last clear gets exactly
  // one answer, its own response or an ERR_RSP, which after a single clear must be its own response
  localparam int REQ_TIME_CLEARS = 1024;

  // a failed case leaves an answer expected and its credit busy, which would be blamed on the phases after it
  function automatic void free_failed(input int side, input int t);
    int stream;
    expect_t entry;
    dan_busy[t] = 1'b0;
    dan_gen_known[t] = 1'b0;
    stream = stream_index(side, 1, PORT_DAN);
    for (int i = 0; i < expect_count[stream]; i++) begin
      entry = expect_at(stream, i);
      entry.cut = 1'b1;
      expect_put(stream, i, entry);
    end
  endfunction

  task automatic stale_responses();
    int side;
    int t;
    int waited;
    int id;
    int unsigned sent;
    logic [7:0] tag;
    logic [127:0] head;
    logic [127:0] reply;
    side = present[PORT_E] ? PORT_E : PORT_W;
    cfg_write(REG_REQ_TIME, 32'(REQ_TIME_CLEARS));
    answer_requests[side] = 1'b0;
    for (int clears = 1; clears <= 3; clears++) begin
      $display("resets: dan_up low %0d times with a request on credit %0d before each", clears, 5 + clears);
      t = 5 + clears;
      for (int i = 0; i <= clears; i++) begin
        if (i > 0) begin
          wait_cycles(30);
          adapter_ready[PORT_DAN] = 1'b0;
          wait_cycles(12);
          adapter_ready[PORT_DAN] = 1'b1;
          waited = 0;
          while (!up[PORT_DAN] && waited < 200) begin
            @(posedge clk);
            waited++;
          end
          if (!up[PORT_DAN])
            fail("dan_ready did not rise after dan_up fell");
        end
        tag = {2'(clears), 2'(i), 4'(t)};
        stage_packet(4'(neighbour_die(side)), 4'd1, 4'(die), 4'd2, PT_REQ, tag, 1, free_payload());
        head = staging[0];
        sent = cycle;
        push_optional(PORT_DAN, 1'b1, head, 1'b1, staging_packet);
        waited = 0;
        while (!observed_head.exists(staging_packet) && waited < 60) begin
          @(posedge clk);
          waited++;
        end
        if (!observed_head.exists(staging_packet))
          continue;
        reply = make_head(KIND_SINGLE, 4'(die), 4'd2, 4'(neighbour_die(side)), 4'd1, PT_RSP, tag, 5'd1,
                          head[FLOW_HI:FLOW_LO], observed_head[staging_packet][SEQ_HI:SEQ_LO], free_payload());
        if (i < clears) begin
          stale[stale_count] = seal(reply);
          stale_count++;
          schedule_at(side, sent + 120, reply, 1'b0);
        end else
          schedule_at(side, sent + 300, reply, 1'b1);
      end

      // the request after the last clear
      if (observed_head.exists(staging_packet)) begin
        wait_cycles(int'(sent + 400 - cycle));
        if (dan_busy[t])
          fail($sformatf("the request on credit %0d after %0d clears got no answer 400 cycles after it", t, clears));
      end else begin
        if (clears == 1)
          fail($sformatf("the request on credit %0d after one clear was not forwarded", t));
        reply = make_head(KIND_SINGLE, 4'(die), 4'd2, 4'(die), 4'd0, PT_ERR_RSP, tag, 5'd1, 8'd0, head[SEQ_HI:SEQ_LO],
                          {4'd3, PT_REQ, 52'd0});
        id = expect_response(PORT_DAN, reply, router_mask(1'b0));
        wait_response(id, REQ_TIME_CLEARS + 400, $sformatf("ERR_RSP for a request after %0d clears", clears));
      end
      settle(1000);

      free_failed(side, t);
    end
    answer_requests[side] = 1'b1;
    stale_count = 0;
    wait_cycles(2 * REQ_TIME_CLEARS);
    cfg_write(REG_REQ_TIME, 32'h0000_2000);
  endtask

  // generation bits across rst_n. credit 10 waits with value 0 marked stale by one dan_up clear, credit 11 with
  // both values marked by two, and rst_n then clears the marks with the generation bits, so that each credit
  // carries 0, then 1, and gets its own responses
  localparam int MARKED_ONE = 10;
  localparam int MARKED_BOTH = 11;

  task automatic dan_down();
    int waited;
    wait_cycles(30);
    adapter_ready[PORT_DAN] = 1'b0;
    wait_cycles(12);
    adapter_ready[PORT_DAN] = 1'b1;
    waited = 0;
    while (!up[PORT_DAN] && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!up[PORT_DAN])
      fail("dan_ready did not rise after dan_up fell");
  endtask

  // a request on credit t to the neighbour at side, and the head as it left there (0 when it did not)
  task automatic stamped_request(input int side, input int t, input bit optional, output logic [127:0] head);
    logic [7:0] tag;
    logic [127:0] staged;
    tag = 8'(random_word());
    tag[3:0] = 4'(t);
    tagged_request(side, tag, optional, head, staged);
  endtask

  task automatic tagged_request(input int side, input logic [7:0] tag, input bit optional, output logic [127:0] head,
                                output logic [127:0] staged);
    int packet;
    int waited;
    stage_packet(4'(neighbour_die(side)), 4'd1, 4'(die), 4'd2, PT_REQ, tag, 1, free_payload());
    staged = staging[0];
    packet = staging_packet;
    if (optional)
      push_optional(PORT_DAN, 1'b1, staging[0], 1'b1, packet);
    else
      send_staged(PORT_DAN, 1'b1);
    waited = 0;
    while (!observed_head.exists(packet) && waited < 60) begin
      @(posedge clk);
      waited++;
    end
    head = '0;
    if (observed_head.exists(packet))
      head = observed_head[packet];
  endtask

  task automatic wait_free(input int t, input int limit);
    int waited;
    waited = 0;
    while (dan_busy[t] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic mark_stamps(input int side);
    logic [127:0] head;
    logic [127:0] first;
    logic [127:0] reply;

    // marks of earlier clears expire 256 cycles after this one, so that both values of every credit are free
    cfg_write(REG_REQ_TIME, 32'd128);
    dan_down();
    wait_cycles(int'(stale_until - cycle));
    cfg_write(REG_REQ_TIME, 32'h0000_2000);
    answer_requests[side] = 1'b0;

    stamped_request(side, MARKED_ONE, 1'b1, head);
    if (head != '0 && head[GEN_BIT]) begin
      reply = make_head(KIND_SINGLE, 4'(die), 4'd2, 4'(neighbour_die(side)), 4'd1, PT_RSP, head[TAG_HI:TAG_LO], 5'd1,
                        head[FLOW_HI:FLOW_LO], head[SEQ_HI:SEQ_LO], free_payload());
      schedule_at(side, cycle + 10, reply, 1'b1);
      wait_free(MARKED_ONE, 300);
      stamped_request(side, MARKED_ONE, 1'b1, head);
    end
    if (head == '0 || head[GEN_BIT])
      fail($sformatf("bench: no request on credit %0d left with generation 0 before the dan_up reset", MARKED_ONE));

    stamped_request(side, MARKED_BOTH, 1'b1, first);
    dan_down();
    stamped_request(side, MARKED_BOTH, 1'b1, head);
    if (first == '0 || head == '0)
      fail($sformatf("request on credit %0d around a dan_up reset was not forwarded", MARKED_BOTH));
    else if (head[GEN_BIT] == first[GEN_BIT])
      fail($sformatf("request on credit %0d after a dan_up reset kept generation %0d, which the reset marked stale",
           MARKED_BOTH, head[GEN_BIT]));
    dan_down();

    answer_requests[side] = 1'b1;
    dan_reserved[MARKED_ONE] = 1'b1;
    dan_reserved[MARKED_BOTH] = 1'b1;
  endtask

  task automatic fresh_stamps(input int side);
    logic [127:0] head;
    int t;
    for (int marks = 1; marks <= 2; marks++) begin
      t = (marks == 1) ? MARKED_ONE : MARKED_BOTH;
      for (int expected = 0; expected < 2; expected++) begin
        stamped_request(side, t, 1'b0, head);
        if (head == '0) begin
          fail($sformatf("request %0d on credit %0d after rst_n did not leave on %s", expected + 1, t, port_name(side)));
          break;
        end
        if (head[GEN_BIT] != expected[0])
          fail($sformatf("request %0d on credit %0d after rst_n left with generation %0d, expected %0d", expected + 1, t,
               head[GEN_BIT], expected));
        wait_free(t, 300);
        if (dan_busy[t]) begin
          fail($sformatf("request %0d on credit %0d after rst_n got no response in 300 cycles", expected + 1, t));
          break;
        end
      end
    end
  endtask

  // both values of every credit are marked stale by two dan_up clears, with the requests that carried them still
  // unanswered. once the marks expire, 2 x REQ_TIME after the second clear, every credit must take a request again,
  // with the value it had before the clears, and get its own response
  localparam int REQ_TIME_MARKS = 1024;

  task automatic expired_marks(input int side);
    logic [127:0] head;
    logic [127:0] first [16];
    cfg_write(REG_REQ_TIME, 32'(REQ_TIME_MARKS));
    answer_requests[side] = 1'b0;

    for (int t = 0; t < credit_count; t++)
      stamped_request(side, t, 1'b1, first[t]);
    dan_down();
    for (int t = 0; t < credit_count; t++) begin
      stamped_request(side, t, 1'b1, head);
      if (first[t] == '0 || head == '0)
        fail($sformatf("request on credit %0d around a dan_up reset was not forwarded", t));
      else if (head[GEN_BIT] == first[t][GEN_BIT])
        fail($sformatf("request on credit %0d after a dan_up reset kept generation %0d, which the reset marked stale",
             t, head[GEN_BIT]));
    end
    dan_down();

    wait_cycles(int'(stale_until - cycle));
    answer_requests[side] = 1'b1;
    for (int t = 0; t < credit_count; t++) begin
      stamped_request(side, t, 1'b0, head);
      if (head == '0)
        fail($sformatf("request on credit %0d after its stale marks expired did not leave on %s", t,
             port_name(side)));
      else if (first[t] != '0 && head[GEN_BIT] != first[t][GEN_BIT])
        fail($sformatf("request on credit %0d after its stale marks expired left with generation %0d, expected %0d", t,
             head[GEN_BIT], first[t][GEN_BIT]));
    end
    for (int t = 0; t < credit_count; t++) begin
      wait_free(t, 300);
      if (dan_busy[t])
        fail($sformatf("request on credit %0d after its stale marks expired got no response in 300 cycles", t));
    end
    settle(1000);
    cfg_write(REG_REQ_TIME, 32'h0000_2000);
  endtask

  task automatic test_resets();
    $display("resets: dan_up with responses from before it in flight");
    stale_responses();
    $display("resets: stale marks on every request credit expire");
    expired_marks(present[PORT_E] ? PORT_E : PORT_W);

    trace_percent = 50;
    for (int p = 0; p < port_count; p++)
      traffic[p] = present[p];
    wait_cycles(200);
    for (int p = 0; p < port_count; p++) begin
      if (!present[p])
        continue;
      $display("resets: %s up alone", port_name(p));
      port_reset(p);
    end

    $display("resets: rst_n");
    stop_traffic();
    settle(2000);
    cfg_write(REG_LINK_CTRL, 32'h0000_0700);
    cfg_write(REG_SCRATCH, 32'h0BAD_0BAD);
    mark_stamps(present[PORT_E] ? PORT_E : PORT_W);
    for (int p = 0; p < port_count; p++)
      traffic[p] = present[p];
    wait_cycles(100);
    router_reset(1'b0);
    stop_traffic();
    settle(2000);
    cfg_expect(REG_LINK_CTRL, 32'h0000_0800, "after rst_n");
    fresh_stamps(present[PORT_E] ? PORT_E : PORT_W);

    $display("resets: lock loss");
    cfg_write(REG_LINK_CTRL, 32'h0000_0700);
    for (int p = 0; p < port_count; p++)
      traffic[p] = present[p];
    wait_cycles(100);
    router_reset(1'b1);
    stop_traffic();
    settle(2000);
    cfg_expect(REG_LINK_CTRL, 32'h0000_0800, "after lock loss");

    $display("resets: rst_n in capture mode");
    capture_reset();

    for (int p = 0; p < port_count; p++) begin
      if (!present[p])
        continue;
      $display("resets: %s up alone with no packet open, then its credits", port_name(p));
      quiet_reset(p);
      credit_limit(p);
    end

    for (int side = 0; side < link_count; side++) begin
      if (!present[side] || !present[opposite(side)] || other_link(side, opposite(side)) < 0)
        continue;
      for (int v = 0; v < vc_count; v++) begin
        $display("resets: %s up alone with an abort tail waiting, vc %0d, arrivals at %0d offsets", port_name(side), v,
                 ABORT_OFFSETS);
        abort_sweep(side, v[0]);
      end
    end

    for (int side = 0; side < link_count; side++) begin
      if (!present[side])
        continue;
      for (int v = 0; v < vc_count; v++) begin
        $display("resets: %s up low for 4 cycles under load from three inputs, vc %0d, at %0d offsets", port_name(side),
                 v, GRANT_OFFSETS);
        down_grant_sweep(side, v[0]);
      end
    end
  endtask

  // timeout marks on one request credit, with the die to the east answering at fixed delays
  localparam int REQ_TIME_TIMEOUTS = 256;
  localparam int TIMEOUT_CREDIT = 6;
  localparam int TIMEOUT_LATE_SECOND = 364;
  localparam int TIMEOUT_LATE_CLEAR = 480;
  // the third request of two timeouts in a row goes out after the first one's window has closed and while the
  // second one's is open
  localparam int TIMEOUT_THIRD = 628;
  // a request sent this many cycles before the earliest close of an earlier request's window, or after its latest
  // close, has a certain outcome. both requests take the same path into the table, so their latencies cancel
  localparam int WINDOW_BEFORE = 24;
  localparam int WINDOW_AFTER = 24;

  function automatic logic [127:0] east_answer(input int side, input logic [127:0] head);
    return make_head(KIND_SINGLE, 4'(die), 4'd2, 4'(neighbour_die(side)), 4'd1, PT_RSP, head[TAG_HI:TAG_LO], 5'd1,
                     head[FLOW_HI:FLOW_LO], head[SEQ_HI:SEQ_LO], free_payload());
  endfunction

  function automatic logic [127:0] timeout_error(input logic [127:0] head);
    return make_head(KIND_SINGLE, 4'(die), 4'd2, 4'(die), 4'd0, PT_ERR_RSP, head[TAG_HI:TAG_LO], 5'd1, 8'd0,
                     head[SEQ_HI:SEQ_LO], {4'd3, PT_REQ, 52'd0});
  endfunction

  // a request that must leave with the given seq[0] (any when stamp is -1), or be dropped whole. head is the
  // request as it left, or as the router should have stamped it
  task automatic timeout_request(input int side, input logic [7:0] tag, input bit forwarded, input int stamp,
                                 output logic [127:0] head, output int unsigned sent);
    logic [127:0] seen;
    logic [127:0] staged;
    request_seen[side] = '0;
    tagged_request(side, tag, !forwarded, seen, staged);
    sent = sent_cycle_of.exists(int'(packet_count)) ? sent_cycle_of[int'(packet_count)] : cycle;
    if (request_seen[side][TAG_HI:TAG_LO] == tag && seen == '0)
      seen = request_seen[side];
    head = staged;
    head[GEN_BIT] = stamp[0];
    if (seen != '0)
      head = seen;
    if (forwarded && seen == '0)
      fail($sformatf("timeouts: request %02h did not leave on %s_tx", tag, port_name(side)));
    else if (!forwarded && seen != '0)
      fail($sformatf("timeouts: request %02h left on %s_tx with seq[0] %0d, it must be dropped whole", tag,
           port_name(side), seen[GEN_BIT]));
    else if (forwarded && stamp >= 0 && seen[GEN_BIT] != stamp[0])
      fail($sformatf("timeouts: request %02h left on %s_tx with seq[0] %0d, expected %0d", tag, port_name(side),
           seen[GEN_BIT], stamp));
  endtask

  // an unanswered request and its ERR_RSP, which marks its value
  task automatic timed_out_request(input int side, input logic [7:0] tag, input int stamp, input int limit,
                                   output logic [127:0] head, output int unsigned sent);
    int id;
    timeout_request(side, tag, 1'b1, stamp, head, sent);
    id = expect_response(PORT_DAN, timeout_error(head), router_mask(1'b1));
    wait_response(id, limit, $sformatf("ERR_RSP for request %02h", tag));
  endtask

  // a request that must leave with the given seq[0] and is answered at once
  task automatic answered_request(input int side, input logic [7:0] tag, input int stamp);
    logic [127:0] head;
    int unsigned sent;
    timeout_request(side, tag, 1'b1, stamp, head, sent);
    schedule_at(side, cycle + 1, east_answer(side, head), 1'b1);
    wait_free(int'(tag[3:0]), 100);
    if (dan_busy[int'(tag[3:0])])
      fail($sformatf("timeouts: request %02h got no response on dan_tx", tag));
  endtask

  task automatic timeout_counts(input int late, input int dropped, input int timeouts, input string what);
    cfg_expect(REG_LATE_COUNT, 32'(late), what);
    cfg_expect(REG_DROP_COUNT_L, 32'(dropped), what);
    cfg_expect(REG_TIMEOUT_COUNT, 32'(timeouts), what);
    cfg_write(REG_LATE_COUNT, 32'd0);
    cfg_write(REG_DROP_COUNT_L, 32'd0);
    cfg_write(REG_TIMEOUT_COUNT, 32'd0);
  endtask

  // marks left by earlier traffic are waited out, so that both values of the credit are free
  task automatic wait_unmarked(input int t);
    while (cycle < stale_until || mark_now(t, 0) != MARK_NONE || mark_now(t, 1) != MARK_NONE)
      @(posedge clk);
  endtask

  task automatic test_timeouts();
    int side;
    int t;
    int id;
    int g;
    int unsigned sent;
    int unsigned first_sent;
    int unsigned late_due;
    logic [127:0] head;
    logic [127:0] late;
    logic [127:0] error;
    logic [127:0] flits [16];
    side = PORT_E;
    t = TIMEOUT_CREDIT;
    if (!present[side] || !present[PORT_W] || neighbour_die(side) != 6) begin
      fail("timeouts: the run needs die 5, with die 6 to the east");
      return;
    end

    cfg_write(REG_REQ_TIME, 32'(REQ_TIME_TIMEOUTS));
    cfg_write(REG_LATE_COUNT, 32'd0);
    cfg_write(REG_DROP_COUNT_L, 32'd0);
    cfg_write(REG_TIMEOUT_COUNT, 32'd0);
    wait_unmarked(t);
    answer_requests[side] = 1'b0;

    // two timeouts in a row mark both values, and the first mark ends with its window
    $display("timeouts: two timeouts in a row, then a request after the first one's window");
    timed_out_request(side, {4'h1, 4'(t)}, -1, REQ_TIME_TIMEOUTS + 100, head, first_sent);
    g = int'(head[GEN_BIT]);
    wait_cycles(40);
    timed_out_request(side, {4'h2, 4'(t)}, 1 - g, REQ_TIME_TIMEOUTS + 100, head, sent);
    while (cycle < first_sent + TIMEOUT_THIRD)
      @(posedge clk);
    if (cycle >= sent + 2 * REQ_TIME_TIMEOUTS - WINDOW_BEFORE)
      fail("bench: request 36 does not fall inside the window of 26");
    answer_requests[side] = 1'b1;
    timeout_request(side, {4'h3, 4'(t)}, 1'b1, g, head, sent);
    wait_free(t, 100);
    if (dan_busy[t])
      fail("timeouts: request 36 got no response on dan_tx");
    settle(1000);
    timeout_counts(0, 0, 2, "timeouts: two timeouts in a row");
    answer_requests[side] = 1'b0;

    // the late response comes within 2 x REQ_TIME of its request, while the request after it is busy
    $display("timeouts: a mark in force shortly before its window closes, with a late response");
    wait_unmarked(t);
    timeout_request(side, {4'h4, 4'(t)}, 1'b1, -1, head, first_sent);
    g = int'(head[GEN_BIT]);
    late = east_answer(side, head);
    stale[stale_count] = seal(late);
    stale_count++;
    late_due = first_sent + 2 * REQ_TIME_TIMEOUTS - 16;
    schedule_at(side, late_due, late, 1'b0);
    id = expect_response(PORT_DAN, timeout_error(head), router_mask(1'b1));
    wait_response(id, REQ_TIME_TIMEOUTS + 100, "ERR_RSP for request 46");
    answered_request(side, {4'h5, 4'(t)}, 1 - g);
    while (cycle < first_sent + 2 * REQ_TIME_TIMEOUTS - WINDOW_BEFORE)
      @(posedge clk);
    timeout_request(side, {4'h6, 4'(t)}, 1'b1, 1 - g, head, sent);
    if (sent + 4 > late_due)
      fail("bench: the late response to 46 does not fall while 66 is busy");
    schedule_at(side, late_due + 40, east_answer(side, head), 1'b1);
    wait_free(t, late_due + 200 - cycle);
    if (dan_busy[t])
      fail("timeouts: request 66 got no response on dan_tx");
    settle(1000);
    timeout_counts(1, 0, 1, "timeouts: late response to 46");
    if (dan_busy[t])
      free_failed(side, t);

    // no response comes, so only the window's close removes the mark
    $display("timeouts: a mark gone shortly after its window closes");
    wait_unmarked(t);
    timed_out_request(side, {4'h7, 4'(t)}, -1, REQ_TIME_TIMEOUTS + 100, head, first_sent);
    g = int'(head[GEN_BIT]);
    answered_request(side, {4'h8, 4'(t)}, 1 - g);
    while (cycle < first_sent + 2 * REQ_TIME_TIMEOUTS + 15 + WINDOW_AFTER)
      @(posedge clk);
    answered_request(side, {4'h9, 4'(t)}, g);
    settle(1000);
    timeout_counts(0, 0, 1, "timeouts: mark of 76 gone");

    $display("timeouts: both values marked, by a dan_up reset and by a timeout");
    wait_unmarked(t);
    timeout_request(side, {4'hA, 4'(t)}, 1'b1, -1, head, sent);
    g = int'(head[GEN_BIT]);
    dan_down();

    timeout_request(side, {4'hB, 4'(t)}, 1'b1, 1 - g, head, sent);
    late = east_answer(side, head);
    stale[stale_count] = seal(late);
    stale_count++;
    late_due = sent + TIMEOUT_LATE_SECOND;
    schedule_at(side, late_due, late, 1'b0);
    id = expect_response(PORT_DAN, timeout_error(head), router_mask(1'b1));
    wait_response(id, REQ_TIME_TIMEOUTS + 100, "ERR_RSP for request b6");

    // c6 finds one value marked by the clear and the other by the timeout of b6, so it is dropped with the
    // value of b6, and its ERR_RSP waits until the late response to b6 has removed that mark
    timeout_request(side, {4'hC, 4'(t)}, 1'b0, 1 - g, head, sent);
    id = expect_response(PORT_DAN, timeout_error(head), router_mask(1'b1));
    wait_response(id, 2 * REQ_TIME_TIMEOUTS + 100, "ERR_RSP for request c6, which was dropped");
    if (responses[id].matched && responses[id].cycle < late_due)
      fail($sformatf("timeouts: ERR_RSP for c6 at cycle %0d, before the late response to b6 at cycle %0d", responses[id].cycle,
           late_due));
    if (dan_busy[t])
      fail("timeouts: credit 6 still busy after the ERR_RSP for c6");

    // nothing more may come for credit 6
    wait_cycles(2 * REQ_TIME_TIMEOUTS);
    settle(1000);
    timeout_counts(1, 1, 2, "timeouts: both values marked");

    // the ERR_RSP waits at the endpoint behind a packet from the west that locks the control output to dan_tx,
    // which a dan_up reset leaves locked
    $display("timeouts: an ERR_RSP taken before a dan_up reset reaches dan_tx after it");
    answer_requests[PORT_DAN] = 1'b0;
    timeout_request(side, {4'hD, 4'(t)}, 1'b1, -1, head, first_sent);
    g = int'(head[GEN_BIT]);
    late = east_answer(side, head);
    error = timeout_error(head);
    stale[stale_count] = seal(late);
    stale_count++;
    stale[stale_count] = seal(error);
    stale_count++;
    late_due = first_sent + TIMEOUT_LATE_CLEAR;
    schedule_at(side, late_due, late, 1'b0);
    stage_packet(4'(die), 4'd2, 4'(neighbour_die(PORT_W)), 4'd1, PT_REQ, 8'h5A, 16, free_payload());
    flits = staging;
    push_to(PORT_W, 1'b1, flits[0], PORT_DAN);
    push_to(PORT_W, 1'b1, flits[1], PORT_DAN);
    while (cycle < first_sent + REQ_TIME_TIMEOUTS + 40)
      @(posedge clk);
    if (!dan_busy[t])
      fail("timeouts: credit 6 freed while its ERR_RSP should wait behind the locked output");
    dan_down();
    for (int i = 2; i < 16; i++)
      push_to(PORT_W, 1'b1, flits[i], -1);
    wait_cycles(20);

    // the old value stays marked for the real response, so both requests after the reset take the other one
    answered_request(side, {4'hE, 4'(t)}, 1 - g);
    timeout_request(side, {4'hF, 4'(t)}, 1'b1, 1 - g, head, sent);
    if (sent + 20 > late_due)
      fail("bench: the late response to d6 does not fall while f6 is busy");
    schedule_at(side, late_due + 40, east_answer(side, head), 1'b1);
    wait_free(t, late_due + 200 - cycle);
    if (dan_busy[t])
      fail("timeouts: request f6 got no response on dan_tx");
    settle(1000);
    timeout_counts(2, 0, 1, "timeouts: ERR_RSP after a dan_up reset");
    if (dan_busy[t])
      free_failed(side, t);
    answer_requests[PORT_DAN] = 1'b1;
    answer_requests[side] = 1'b1;
    stale_count = 0;
    cfg_write(REG_REQ_TIME, 32'h0000_2000);
  endtask

  // REQ_TIME lowered while a timeout mark stands. the mark keeps the window of its request, taken at the higher
  // REQ_TIME, and ends with it. the other value is then marked by a second timeout on credit 8 and by a dan_up
  // reset on credit 9, so a mark that outlives its window leaves both values stale
  localparam int REQ_TIME_EXPIRY_HIGH = 512;
  localparam int REQ_TIME_EXPIRY = 128;
  localparam int EXPIRY_CREDIT = 8;
  localparam int EXPIRY_CLEAR_CREDIT = 9;

  task automatic expired_timeout_marks();
    int side;
    int t;
    int g;
    int unsigned first_sent;
    int unsigned sent;
    logic [127:0] head;
    side = present[PORT_E] ? PORT_E : PORT_W;
    settle(1000);
    cfg_write(REG_LATE_COUNT, 32'd0);
    cfg_write(REG_DROP_COUNT_L, 32'd0);
    cfg_write(REG_TIMEOUT_COUNT, 32'd0);
    answer_requests[side] = 1'b0;

    for (t = EXPIRY_CREDIT; t <= EXPIRY_CLEAR_CREDIT; t++) begin
      wait_unmarked(t);
      cfg_write(REG_REQ_TIME, 32'(REQ_TIME_EXPIRY_HIGH));
      $display("timeouts: REQ_TIME lowered to %0d while a mark from REQ_TIME %0d stands on credit %0d", REQ_TIME_EXPIRY,
               REQ_TIME_EXPIRY_HIGH, t);
      timed_out_request(side, {4'h1, 4'(t)}, -1, REQ_TIME_EXPIRY_HIGH + 100, head, first_sent);
      g = int'(head[GEN_BIT]);
      cfg_write(REG_REQ_TIME, 32'(REQ_TIME_EXPIRY));
      answered_request(side, {4'h2, 4'(t)}, 1 - g);

      while (cycle < first_sent + 2 * REQ_TIME_EXPIRY_HIGH - WINDOW_BEFORE)
        @(posedge clk);
      if (t == EXPIRY_CREDIT) begin
        timed_out_request(side, {4'h3, 4'(t)}, 1 - g, REQ_TIME_EXPIRY + 100, head, sent);
      end else begin
        timeout_request(side, {4'h3, 4'(t)}, 1'b1, 1 - g, head, sent);
        dan_down();
      end

      while (cycle < first_sent + 2 * REQ_TIME_EXPIRY_HIGH + 15 + WINDOW_AFTER)
        @(posedge clk);
      answered_request(side, {4'h4, 4'(t)}, g);
    end

    settle(1000);
    timeout_counts(0, 0, 3, "timeouts: expired marks");
    answer_requests[side] = 1'b1;
    cfg_write(REG_REQ_TIME, 32'h0000_2000);
  endtask

  // the ERR_RSP of a forwarded request marks only that request's own value, also while the other value's window is
  // open. on credit 7 an answered request keeps its window open past the next request's ERR_RSP, and a timeout at a
  // lower REQ_TIME then marks the first value while the second one's mark stands, so the late response to the
  // second request meets a mark beside its own
  localparam int REQ_TIME_OWN_HIGH = 1024;
  localparam int REQ_TIME_OWN_LOW = 256;
  localparam int OWN_CREDIT = 7;

  task automatic own_value_marks();
    int side;
    int t;
    int g;
    int unsigned first_sent;
    int unsigned second_sent;
    int unsigned fourth_sent;
    int unsigned sent;
    logic [127:0] head;
    logic [127:0] late;
    side = present[PORT_E] ? PORT_E : PORT_W;
    t = OWN_CREDIT;
    settle(1000);
    wait_unmarked(t);
    cfg_write(REG_REQ_TIME, 32'(REQ_TIME_OWN_HIGH));
    cfg_write(REG_LATE_COUNT, 32'd0);
    cfg_write(REG_DROP_COUNT_L, 32'd0);
    cfg_write(REG_TIMEOUT_COUNT, 32'd0);
    answer_requests[side] = 1'b0;

    $display("timeouts: a timeout marks its own value alone while the other value's window is open");
    timeout_request(side, {4'h1, 4'(t)}, 1'b1, -1, head, first_sent);
    g = int'(head[GEN_BIT]);
    schedule_at(side, cycle + 1, east_answer(side, head), 1'b1);
    wait_free(t, 100);
    if (dan_busy[t])
      fail("timeouts: request 17 got no response on dan_tx");
    timed_out_request(side, {4'h2, 4'(t)}, 1 - g, REQ_TIME_OWN_HIGH + 100, head, second_sent);
    late = east_answer(side, head);

    timeout_request(side, {4'h3, 4'(t)}, 1'b1, g, head, sent);
    if (sent >= first_sent + 2 * REQ_TIME_OWN_HIGH - WINDOW_BEFORE)
      fail("bench: request 37 does not fall inside the window of 17");
    schedule_at(side, cycle + 1, east_answer(side, head), 1'b1);
    wait_free(t, 100);
    if (dan_busy[t])
      fail("timeouts: request 37 got no response on dan_tx");

    // 47 takes the first value again and times out within the window of 27, and only then comes the late
    // response to 27
    $display("timeouts: a late response removes its own value's mark alone");
    cfg_write(REG_REQ_TIME, 32'(REQ_TIME_OWN_LOW));
    timed_out_request(side, {4'h4, 4'(t)}, g, REQ_TIME_OWN_LOW + 100, head, fourth_sent);
    if (cycle >= second_sent + 2 * REQ_TIME_OWN_HIGH - WINDOW_BEFORE)
      fail("bench: the late response to 27 does not fall inside its window");
    stale[stale_count] = seal(late);
    stale_count++;
    schedule_at(side, cycle + 1, late, 1'b0);
    wait_cycles(40);
    answered_request(side, {4'h5, 4'(t)}, 1 - g);
    timeout_request(side, {4'h6, 4'(t)}, 1'b1, 1 - g, head, sent);
    if (sent >= fourth_sent + 2 * REQ_TIME_OWN_LOW - WINDOW_BEFORE)
      fail("bench: request 67 does not fall inside the window of 47");
    schedule_at(side, cycle + 1, east_answer(side, head), 1'b1);
    wait_free(t, 100);
    if (dan_busy[t])
      fail("timeouts: request 67 got no response on dan_tx");

    settle(1000);
    timeout_counts(1, 0, 2, "timeouts: own value marks");
    if (dan_busy[t])
      free_failed(side, t);
    answer_requests[side] = 1'b1;
    stale_count = 0;
    cfg_write(REG_REQ_TIME, 32'h0000_2000);
  endtask

  // random mixed traffic
  task automatic test_random();
    halt_t halt;
    int side;
    int id;
    logic [31:0] value;
    trace_percent = random_range(30, 80);
    for (int p = 0; p < port_count; p++)
      traffic[p] = present[p];
    for (int phase = 0; phase < 8; phase++) begin
      for (int p = 0; p < port_count; p++) begin
        return_percent[p] = (p == PORT_DAN) ? 100 : random_range(20, 100);
        send_percent[p] = random_range(30, 100);
      end
      do
        side = random_range(0, 3);
      while (!present[side]);
      case (phase % 4)
        0: begin
          cfg_write(REG_SCRATCH, random_word());
          cfg_read(REG_ID, value);
          if (value !== 32'h0DA2_0100)
            fail($sformatf("ID reads %08h under traffic", value));
        end
        1: begin
          make_halt(PORT_DAN, die, chance(50) ? PT_HALT : PT_RESUME, halt);
          id = expect_merged(halt, 4'd0, tree_mask(PORT_DAN, usable_now()));
          send_halt(halt);
        end
        2: cfg_read_request(side, REG_ID, 32'h0DA2_0100);
        default: begin
          make_halt(side, neighbour_die(side), chance(50) ? PT_HALT : PT_RESUME, halt);
          id = expect_merged(halt, 4'd0, tree_mask(side, usable_now()));
          send_halt(halt);
        end
      endcase
      wait_cycles(400);
    end
  endtask

  // run selection
  initial begin
    real period;
    int value;
    // the period is the first clock of the level under test: ref_clk (10 ns) for
    // the top, the debug clock (1 ns) for a partition, which the PLL makes from
    // ten times that reference period
    if ($value$plusargs("period_ns=%f", period))
      ref_half_ns = (period < 5.0) ? period * 5.0 : period / 2.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("die=%d", value))
      die = value;
    verbose = $test$plusargs("verbose");
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0)
      random_state = 1;
    my_x = die % 4;
    my_y = die / 4;
    die_x = 2'(my_x);
    die_y = 2'(my_y);
    present[PORT_N] = my_y < 2;
    present[PORT_E] = my_x < 3;
    present[PORT_S] = my_y > 0;
    present[PORT_W] = my_x > 0;
    present[PORT_DAN] = 1'b1;
    present[PORT_TRC] = 1'b1;
    make_subtrees();
    $display("test %s seed %0d die %0d ref_clk period %0.3f ns", test_name, seed, die, 2.0 * ref_half_ns);
    load_route_table(test_name == "links");
    check_crc_vectors();
    start_router();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "resets": test_resets();
      "errors": test_errors();
      "links": test_links();
      "broadcast": test_broadcast();
      "config": test_config();
      "timeouts": begin
        test_timeouts();
        expired_timeout_marks();
        own_value_marks();
      end
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #200000;
    if (!finished) begin
      fail("watchdog: the run did not finish in 200 us");
      dump_state();
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
