`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 24;
`else
  localparam int Chains = 4;
`endif
  localparam int Margin = 32;
  localparam int Period = 10;

  logic              clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  int length [Chains];
  int parity [Chains];
  int compared [Chains];
  int failed_at [Chains];
  logic expected_bit [Chains];
  logic seen_bit [Chains];
  logic [Chains-1:0] sent [];
  logic [Chains-1:0] row;
  logic [31:0] state;
  int seed;
  int value;
  int cycles;
  int failures;

  // shift mode: the bypass mux takes ref_clk and every clock gate is open
`ifdef SCAN_TOP
  dar_top u_dut (
    .ref_clk   (clk),
    .rst_n     (1'b0),
    .pll_div   (6'd10),
    .die_x     (2'd0),
    .die_y     (2'd0),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `SCAN_LEVEL u_dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  initial begin
    // chain table
    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("scan shift: FAIL, no length for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
        $display("scan shift: FAIL, no parity for chain %0d", chain);
        $fatal(1);
      end
      parity[chain] = value;
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
      compared[chain] = 0;
      failed_at[chain] = 0;
    end
    cycles = 2 * cycles + Margin;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 32'h9E37_79B9 ^ seed;
    sent = new[cycles + 1];

    // scan_in changes with the falling edge, scan_out is sampled just before it
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      sent[cycle] = state[Chains-1:0];
      scan_in = sent[cycle];
      #(Period / 2) clk = 1'b1;
      #(Period / 2 - 1);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= length[chain] && failed_at[chain] == 0) begin
          row = sent[cycle - length[chain] + 1];
          expected_bit[chain] = row[chain] ^ parity[chain][0];
          seen_bit[chain] = scan_out[chain];
          if (seen_bit[chain] !== expected_bit[chain]) begin
            failed_at[chain] = cycle;
          end else begin
            compared[chain]++;
          end
        end
      end
      #1 clk = 1'b0;
    end

    // verdict per chain
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (failed_at[chain] != 0) begin
        failures++;
        $display("chain %2d: FAIL, %0d flops, parity %0d: first mismatch at shift %0d, scan_out %b, expected %b, after %0d good bits",
                 chain, length[chain], parity[chain], failed_at[chain], seen_bit[chain], expected_bit[chain], compared[chain]);
      end else begin
        $display("chain %2d: PASS, %0d flops, parity %0d, %0d bits compared over %0d shifts",
                 chain, length[chain], parity[chain], compared[chain], cycles);
      end
    end
    if (failures != 0) begin
      $display("scan shift: FAIL, %0d of %0d chains", failures, Chains);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains", Chains);
    $finish;
  end

endmodule
