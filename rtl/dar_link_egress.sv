module dar_link_egress
  import dar_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         lnk_up,
  input  logic         up,
  input  logic         own_usable,
  input  logic         sw_tx_valid,
  input  logic         sw_tx_vc,
  input  logic [127:0] sw_tx_flit,
  output logic [1:0]   sw_tx_credit,
  input  logic [1:0]   lnk_tx_credit,
  output logic         tx_valid,
  output logic         tx_vc,
  output logic [127:0] tx_flit
);

  // stage 6 input register
  logic         in_valid;
  logic         in_vc;
  logic [127:0] in_flit;
  logic         in_clk;
  logic         usable_at_grant;
  logic         paid;

  dar_clock_gate u_in_gate (
    .clk       (clk),
    .en        (sw_tx_valid),
    .test_mode (test_mode),
    .gclk      (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_vc <= sw_tx_vc;
    in_flit <= sw_tx_flit;
  end

  // the allocator spends a credit only when this link was usable in the grant
  // cycle, one cycle ahead of sw_tx_valid, so that is tracked to refund exactly
  // the credits spent on flits discarded here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      usable_at_grant <= 1'b0;
      paid <= 1'b0;
    end else begin
      in_valid <= sw_tx_valid;
      usable_at_grant <= own_usable;
      paid <= usable_at_grant;
    end
  end

  // stage 7 link-state check, discard until a paid head after a link reset.
  // a flit granted in the last cycles before up returns arrives unpaid with up
  // high, so it and the rest of its packet are discarded too.
  logic [1:0]   discarding;
  logic         starts;
  logic         keep;
  logic [1:0]   refund;
  logic         check_valid;
  logic         check_vc;
  logic [127:0] check_flit;
  logic         check_clk;

  assign starts = in_flit[KIND_LO];
  assign keep = in_valid && up && paid && (starts || !discarding[in_vc]);
  assign refund[0] = in_valid && !keep && up && paid && !in_vc;
  assign refund[1] = in_valid && !keep && up && paid && in_vc;

  always_ff @(posedge clk) begin
    if (!rst_n || !up) begin
      discarding <= 2'b11;
    end else if (in_valid && (starts || !paid)) begin
      discarding[in_vc] <= !paid;
    end
  end

  dar_clock_gate u_check_gate (
    .clk       (clk),
    .en        (keep),
    .test_mode (test_mode),
    .gclk      (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_vc <= in_vc;
    check_flit <= in_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= keep;
    end
  end

  // stage 8 transmit register
  // the raw up input stops a flit at the first edge that sees up low
  logic tx_clk;

  dar_clock_gate u_tx_gate (
    .clk       (clk),
    .en        (check_valid),
    .test_mode (test_mode),
    .gclk      (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_flit <= check_flit;
  end

  // the virtual channel is a control output, so it is reset like tx_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_vc <= 1'b0;
    end else begin
      tx_valid <= check_valid && lnk_up;
      if (check_valid) begin
        tx_vc <= check_vc;
      end
    end
  end

  // adapter credits and refunds towards the allocator
  logic [1:0] adapter_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapter_credit <= '0;
    end else begin
      adapter_credit <= lnk_tx_credit & {2{lnk_up}};
    end
  end

  for (genvar v = 0; v < 2; v++) begin : g_credit
    logic [7:0] backlog;
    logic [8:0] total;
    logic       emit;
    logic       credit;

    assign total = {1'b0, backlog} + 9'(adapter_credit[v]) + 9'(refund[v]);
    assign emit = total != 9'd0;

    always_ff @(posedge clk) begin
      if (!rst_n || !up) begin
        backlog <= '0;
        credit <= 1'b0;
      end else begin
        backlog <= 8'(total - 9'(emit));
        credit <= emit;
      end
    end

    assign sw_tx_credit[v] = credit;
  end

endmodule
