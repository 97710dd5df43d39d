module dar_req_table
  import dar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic [15:0] req_time,
  input  logic [3:0]  lookup_credit,
  output logic        busy,
  output logic        gen,
  output logic        blocked,
  input  logic        alloc,
  input  logic        alloc_sent,
  input  logic [7:0]  alloc_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  alloc_seq,
  input  logic [3:0]  alloc_port,
  input  logic [3:0]  alloc_type,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        match_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  match_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        match_gen,
  input  logic        match_error,
  output logic        match_ok,
  output logic        to_valid,
  output logic [7:0]  to_tag,
  output logic [7:0]  to_seq,
  output logic [3:0]  to_port,
  output logic [3:0]  to_type,
  input  logic        to_take
);

  logic [CREDITS-1:0] credit_busy;
  logic [CREDITS-1:0] credit_gen;
  logic [1:0]         stale [CREDITS];
  logic [1:0]         clear_real [CREDITS];
  logic [1:0]         clear_error [CREDITS];
  logic [1:0]         timeout_real [CREDITS];
  logic [1:0]         timeout_error [CREDITS];
  logic [1:0]         window [CREDITS];
  logic [1:0]         window_open [CREDITS];
  logic [1:0]         window_close [CREDITS];
  logic [13:0]        window_end [CREDITS][2];
  logic [CREDITS-1:0] sent;
  logic [CREDITS-1:0] mark_real;
  logic [CREDITS-1:0] mark_error;
  logic [CREDITS-1:0] real_hit;
  logic [CREDITS-1:0] error_hit;
  logic [CREDITS-1:0] next_gen;
  logic [CREDITS-1:0] stamp_stale;
  logic [CREDITS-1:0] stale_hit;
  logic [16:0]        stale_time;
  logic [CREDITS-1:0] reported;
  logic [CREDITS-1:0] expired;
  logic [11:0]        deadline [CREDITS];
  logic [3:0]         tag_high [CREDITS];
  logic [7:1]         seq_high [CREDITS];
  logic [3:0]         port [CREDITS];
  logic [2:0]         ptype [CREDITS];
  logic [CREDITS-1:0] allocate;
  logic [CREDITS-1:0] release_credit;
  logic [CREDITS-1:0] taken;
  logic [CREDITS-1:0] waiting;
  logic [CREDITS-1:0] eligible;
  logic [3:0]         offer_next;
  logic               offer_valid;
  logic [3:0]         offer;
  logic [17:0]        clock_count;
  logic [17:0]        clock_next;
  logic [11:0]        now;
  logic [11:0]        deadline_next;
  logic [13:0]        window_now;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0]        window_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0]        window_next;

  // the generation bit is set to the inverse of the stamp when a credit is allocated,
  // so a busy credit's stamped seq[0] is the inverse of its generation bit. a stamp
  // that an earlier request's real response or ERR_RSP may still carry is stale, each
  // kind marked on its own, since both can be on their way. the next request takes the
  // other stamp, and with both stale it is dropped but still marked busy, so that it
  // times out.
  always_comb begin
    for (int c = 0; c < CREDITS; c++) begin
      stale[c] = clear_real[c] | clear_error[c] | timeout_real[c] | timeout_error[c];
      next_gen[c] = credit_gen[c] ^ stale[c][credit_gen[c]];
      stamp_stale[c] = stale[c][!credit_gen[c]];
    end
  end

  assign busy = credit_busy[lookup_credit];
  assign gen = next_gen[lookup_credit];
  assign blocked = &stale[lookup_credit];
  assign match_ok = credit_busy[match_tag[3:0]] && credit_gen[match_tag[3:0]] != match_gen && !stale[match_tag[3:0]][match_gen];

  always_comb begin
    for (int c = 0; c < CREDITS; c++) begin
      allocate[c] = alloc && alloc_tag[3:0] == 4'(c);
      release_credit[c] = match_valid && match_ok && match_tag[3:0] == 4'(c);
      stale_hit[c] = match_valid && stale[c][match_gen] && match_tag[3:0] == 4'(c);
      real_hit[c] = stale_hit[c] && !match_error;
      error_hit[c] = stale_hit[c] && match_error;
      taken[c] = to_take && offer_valid && offer == 4'(c);
      // freed by its ERR_RSP, a request that left the local port may still get its real
      // response; freed by the real response after the ERR_RSP was taken, that ERR_RSP
      // is still to come
      mark_real[c] = release_credit[c] && match_error && sent[c];
      mark_error[c] = release_credit[c] && !match_error && (reported[c] || taken[c]);
    end
  end

  // time in steps of 16 cycles
  assign clock_next = clock_count + 18'd1;
  assign now = clock_count[15:4];
  assign deadline_next = clock_next[15:4] + req_time[15:4];

  // the end of a request's window, the first step that starts at least 2 x req_time cycles after the
  // first cycle in which its credit is busy. a window lasts at most 8,193 steps, so 14 bits of time
  // reach its end before they wrap
  assign window_now = clock_count[17:4];
  assign window_sum = clock_next + {req_time, 1'b0} + 18'd15;
  assign window_next = window_sum[17:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_count <= '0;
    end else begin
      clock_count <= clock_next;
    end
  end

  // credit state, with the generation bits kept through a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_busy <= '0;
      credit_gen <= '0;
      reported <= '0;
      expired <= '0;
      sent <= '0;
    end else if (clear) begin
      credit_busy <= '0;
      reported <= '0;
      expired <= '0;
    end else begin
      for (int c = 0; c < CREDITS; c++) begin
        if (allocate[c]) begin
          credit_busy[c] <= 1'b1;
          credit_gen[c] <= !alloc_seq[0];
          sent[c] <= alloc_sent;
          reported[c] <= 1'b0;
          expired[c] <= 1'b0;
        end else begin
          if (release_credit[c]) begin
            credit_busy[c] <= 1'b0;
          end
          if (taken[c]) begin
            reported[c] <= 1'b1;
          end
          if (credit_busy[c] && now == deadline[c]) begin
            expired[c] <= 1'b1;
          end
        end
      end
    end
  end

  // clear marks. each clear marks the stamp of every busy credit, for its ERR_RSP too
  // once the endpoint has taken that, and restarts the count. all of them expire
  // 2 x req_time cycles after the last clear, when by the rule of use no response to a
  // request taken before it is left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_time <= '0;
      for (int c = 0; c < CREDITS; c++) begin
        clear_real[c] <= '0;
        clear_error[c] <= '0;
      end
    end else if (clear) begin
      stale_time <= {req_time, 1'b0};
      for (int c = 0; c < CREDITS; c++) begin
        if (credit_busy[c]) begin
          clear_real[c][!credit_gen[c]] <= 1'b1;
        end
        if (credit_busy[c] && reported[c]) begin
          clear_error[c][!credit_gen[c]] <= 1'b1;
        end
      end
    end else begin
      if (stale_time != '0) begin
        stale_time <= stale_time - 17'd1;
      end
      for (int c = 0; c < CREDITS; c++) begin
        if (stale_time == '0) begin
          clear_real[c] <= '0;
          clear_error[c] <= '0;
        end else begin
          if (real_hit[c]) begin
            clear_real[c][match_gen] <= 1'b0;
          end
          if (error_hit[c]) begin
            clear_error[c][match_gen] <= 1'b0;
          end
        end
      end
    end
  end

  // timeout marks. a request that takes a value no mark is on opens that value's window, which
  // closes 2 x req_time to 2 x req_time + 15 cycles after the first cycle in which its credit is
  // busy, with req_time as it stood then; by the rule of use no message of the request comes after
  // that. a timeout mark is set only while its request's window is open and expires as it closes,
  // so it lasts no longer than a message of its request can still come. a request that finds both
  // values stale opens no window and leaves the older request's window as it was. the windows and
  // marks are kept through a clear.
  always_comb begin
    for (int c = 0; c < CREDITS; c++) begin
      for (int v = 0; v < 2; v++) begin
        window_open[c][v] = allocate[c] && alloc_seq[0] == 1'(v) && !stale[c][v];
        window_close[c][v] = window[c][v] && window_now == window_end[c][v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CREDITS; c++) begin
        window[c] <= '0;
        timeout_real[c] <= '0;
        timeout_error[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CREDITS; c++) begin
        for (int v = 0; v < 2; v++) begin
          if (window_open[c][v]) begin
            window[c][v] <= 1'b1;
          end else if (window_close[c][v]) begin
            window[c][v] <= 1'b0;
          end
          if (window_close[c][v]) begin
            timeout_real[c][v] <= 1'b0;
            timeout_error[c][v] <= 1'b0;
          end else if (match_gen == 1'(v)) begin
            if (mark_real[c] && window[c][v]) begin
              timeout_real[c][v] <= 1'b1;
            end else if (real_hit[c]) begin
              timeout_real[c][v] <= 1'b0;
            end
            if (mark_error[c] && window[c][v]) begin
              timeout_error[c][v] <= 1'b1;
            end else if (error_hit[c]) begin
              timeout_error[c][v] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // each window's end is written as the window opens
  for (genvar c = 0; c < CREDITS; c++) begin : g_window
    for (genvar v = 0; v < 2; v++) begin : g_value
      logic window_clk;
      logic [13:0] stored_end;

      dar_clock_gate u_gate (
        .clk       (clk),
        .en        (window_open[c][v]),
        .test_mode (test_mode),
        .gclk      (window_clk)
      );

      always_ff @(posedge window_clk) begin
        stored_end <= window_next;
      end

      assign window_end[c][v] = stored_end;
    end
  end

  for (genvar c = 0; c < CREDITS; c++) begin : g_credit
    logic        credit_clk;
    logic [3:0]  stored_tag;
    logic [7:1]  stored_seq;
    logic [3:0]  stored_port;
    logic [2:0]  stored_type;
    logic [11:0] stored_deadline;

    dar_clock_gate u_gate (
      .clk       (clk),
      .en        (allocate[c]),
      .test_mode (test_mode),
      .gclk      (credit_clk)
    );

    always_ff @(posedge credit_clk) begin
      stored_tag <= alloc_tag[7:4];
      stored_seq <= alloc_seq[7:1];
      stored_port <= alloc_port;
      stored_type <= alloc_type[2:0];
      stored_deadline <= deadline_next;
    end

    assign tag_high[c] = stored_tag;
    assign seq_high[c] = stored_seq;
    assign port[c] = stored_port;
    assign ptype[c] = stored_type;
    assign deadline[c] = stored_deadline;
  end

  // expired credits are offered lowest number first, and a credit whose stamp is
  // stale waits until the stale response has come or the stale stamps expire
  assign waiting = credit_busy & expired & ~reported & ~stamp_stale;
  assign eligible = waiting & ~taken;

  always_comb begin
    logic seen;
    seen = 1'b0;
    offer_next = 4'd0;
    for (int c = 0; c < CREDITS; c++) begin
      if (eligible[c] && !seen) begin
        offer_next = 4'(c);
      end
      seen = seen | eligible[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      offer_valid <= 1'b0;
      offer <= 4'd0;
    end else begin
      offer_valid <= |eligible;
      offer <= offer_next;
    end
  end

  // the offer is one cycle old, so it is checked against the current state
  assign to_valid = offer_valid && waiting[offer] && !clear;
  assign to_tag = {tag_high[offer], offer};
  assign to_seq = {seq_high[offer], !credit_gen[offer]};
  assign to_port = port[offer];
  assign to_type = {1'b0, ptype[offer]};

endmodule
