module dar_local_egress
  import dar_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              in_valid,
  input  logic              in_vc,
  input  logic [FLIT_W-1:0] in_flit,
  output logic [1:0]        port_credit,
  input  logic              dan_up,
  input  logic              trc_up,
  input  logic              dan_usable,
  input  logic              trc_usable,
  input  logic              dan_tx_credit,
  input  logic              trc_tx_credit,
  output logic              match_valid,
  output logic [7:0]        match_tag,
  output logic              match_gen,
  output logic              match_error,
  input  logic              match_ok,
  output logic              dan_valid,
  output logic [FLIT_W-1:0] dan_flit,
  output logic              trc_valid,
  output logic [FLIT_W-1:0] trc_flit,
  output logic              crc_event,
  output logic              drop_event,
  output logic              late_event
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PACKET = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  localparam logic [111:0] ABORT_FIELDS = {KIND_TAIL, 1'b1, 109'd0};

  logic [15:0]       abort_crc;
  logic [FLIT_W-1:0] abort_flit;
  logic              input_clk;
  logic              check_clk;
  logic              dan_clk;
  logic              trc_clk;
  logic              input_valid;
  logic              input_vc;
  logic [FLIT_W-1:0] input_flit;
  logic [15:0]       computed_crc;
  logic              crc_good;
  logic [1:0]        kind;
  logic              starts;
  logic              response;
  logic              usable;
  logic [1:0]        state [2];
  logic [1:0]        current;
  logic [1:0]        next_state;
  logic              forward;
  logic              abort;
  logic              bad_crc;
  logic              late;
  logic              check_valid;
  logic              check_vc;
  logic [FLIT_W-1:0] check_flit;
  logic [1:0]        usable_q;
  logic [1:0]        usable_at_grant;
  logic              input_spent;
  logic              give_back;
  logic [1:0]        port_up;
  logic [1:0]        port_usable;
  logic [1:0]        return_credit;
  logic [1:0]        tx_credit_q;

  dar_crc16 u_abort_crc (
    .data (ABORT_FIELDS),
    .crc  (abort_crc)
  );

  assign abort_flit = {ABORT_FIELDS, abort_crc};

  // stage 6 input register
  dar_clock_gate u_input_gate (
    .clk       (clk),
    .en        (in_valid),
    .test_mode (test_mode),
    .gclk      (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_vc <= in_vc;
    input_flit <= in_flit;
  end

  // the allocator spent a credit for a flit only if the port was usable in
  // the cycle of its grant, three cycles before the ejection check (crossbar
  // register, the switch's local output register and the input register).
  assign port_usable = {dan_usable, trc_usable};
  assign port_up = {dan_up, trc_up};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      usable_q <= 2'b00;
      usable_at_grant <= 2'b00;
      input_spent <= 1'b0;
    end else begin
      usable_q <= port_usable;
      usable_at_grant <= usable_q;
      input_spent <= usable_at_grant[in_vc];
    end
  end

  // stage 7 ejection check
  dar_crc16 u_crc (
    .data (input_flit[127:16]),
    .crc  (computed_crc)
  );

  assign crc_good = computed_crc == input_flit[CRC_HI:CRC_LO];
  assign kind = input_flit[KIND_HI:KIND_LO];
  assign starts = kind[0];
  assign response = input_vc && input_flit[PTYPE_HI];
  assign usable = input_vc ? dan_usable : trc_usable;
  assign current = state[input_vc];

  assign match_tag = input_flit[TAG_HI:TAG_LO];
  assign match_gen = input_flit[GEN_BIT];
  assign match_error = input_flit[PTYPE_HI:PTYPE_LO] == PT_ERR_RSP;
  assign match_valid = input_valid && usable && input_spent && crc_good && starts && response && current != PACKET;

  always_comb begin
    forward = 1'b0;
    abort = 1'b0;
    bad_crc = 1'b0;
    late = 1'b0;
    next_state = current;
    if (!usable || !input_spent) begin
      next_state = DISCARD;
    end else if (current == PACKET) begin
      if (!crc_good) begin
        abort = 1'b1;
        bad_crc = 1'b1;
        next_state = DISCARD;
      end else begin
        forward = 1'b1;
        if (kind[1]) begin
          next_state = IDLE;
        end
      end
    end else if (crc_good && starts) begin
      if (response && !match_ok) begin
        late = 1'b1;
        next_state = kind[1] ? IDLE : DISCARD;
      end else begin
        forward = 1'b1;
        next_state = kind[1] ? IDLE : PACKET;
      end
    end else if (!crc_good) begin
      bad_crc = 1'b1;
      next_state = DISCARD;
    end else if (kind[1]) begin
      next_state = IDLE;
    end
  end

  // a port that is down discards up to the next head after it returns
  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      if (!rst_n) begin
        state[v] <= IDLE;
      end else if (!port_usable[v]) begin
        state[v] <= DISCARD;
      end else if (input_valid && input_vc == 1'(v)) begin
        state[v] <= next_state;
      end
    end
  end

  dar_clock_gate u_check_gate (
    .clk       (clk),
    .en        (input_valid),
    .test_mode (test_mode),
    .gclk      (check_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      crc_event <= 1'b0;
      drop_event <= 1'b0;
      late_event <= 1'b0;
    end else begin
      check_valid <= input_valid && (forward || abort);
      crc_event <= input_valid && bad_crc;
      drop_event <= input_valid && bad_crc && current != DISCARD;
      late_event <= input_valid && late;
    end
  end

  always_ff @(posedge check_clk) begin
    check_vc <= input_vc;
    check_flit <= abort ? abort_flit : input_flit;
  end

  // stage 8 transmit registers
  dar_clock_gate u_dan_gate (
    .clk       (clk),
    .en        (check_valid && check_vc),
    .test_mode (test_mode),
    .gclk      (dan_clk)
  );

  dar_clock_gate u_trc_gate (
    .clk       (clk),
    .en        (check_valid && !check_vc),
    .test_mode (test_mode),
    .gclk      (trc_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dan_valid <= 1'b0;
      trc_valid <= 1'b0;
    end else begin
      dan_valid <= check_valid && check_vc && dan_up;
      trc_valid <= check_valid && !check_vc && trc_up;
    end
  end

  always_ff @(posedge dan_clk) begin
    dan_flit <= check_flit;
  end

  always_ff @(posedge trc_clk) begin
    trc_flit <= check_flit;
  end

  // a spent flit dropped here returns its credit to the allocator
  assign give_back = input_valid && usable && input_spent && !forward && !abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_credit_q <= 2'b00;
      return_credit <= 2'b00;
    end else begin
      tx_credit_q[0] <= trc_tx_credit && trc_up;
      tx_credit_q[1] <= dan_tx_credit && dan_up;
      return_credit[0] <= give_back && !input_vc;
      return_credit[1] <= give_back && input_vc;
    end
  end

  // the merged pulse leaves without a register of its own, which keeps the credit
  // loop through the debug access network or trace funnel at 8 cycles despite the
  // switch's local output register. the allocator reloads the count while the
  // port is down, so the pulse needs no clear.
  for (genvar v = 0; v < 2; v++) begin : g_credit
    dar_pulse_merge #(
      .N          (2),
      .W          (8),
      .REGISTERED (1'b0)
    ) u_merge (
      .clk    (clk),
      .rst_n  (rst_n),
      .clear  (!port_usable[v] || !port_up[v]),
      .pulse  ({tx_credit_q[v], return_credit[v]}),
      .merged (port_credit[v])
    );
  end

endmodule
