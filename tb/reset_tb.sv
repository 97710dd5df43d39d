`timescale 1ns/1ps

module reset_tb;

  // top: straps, reference clock and reset
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [5:0] pll_div = 6'd10;
  logic [1:0] die_x = 2'd1;
  logic [1:0] die_y = 2'd1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;
  wire dbg_clk_out;

  always #5 ref_clk = ~ref_clk;

  // top ports, 0 to 3 the links n, e, s, w, then dan and trc
  logic [5:0] rx_valid = '0;
  logic [3:0] rx_vc = '0;
  logic [127:0] rx_flit = '0;
  logic [1:0] tx_credit = '0;
  logic [5:0] up = '0;
  wire [5:0] ready;
  wire [5:0] tx_valid;
  wire [3:0] tx_vc;
  wire [1:0] rx_credit [6];
  wire [127:0] tx_flit [6];

  assign rx_credit[4][1] = 1'b0;
  assign rx_credit[5][1] = 1'b0;

  dar_top dut (
    .ref_clk         (ref_clk),
    .rst_n           (rst_n),
    .pll_div         (pll_div),
    .die_x           (die_x),
    .die_y           (die_y),
    .dbg_clk_out     (dbg_clk_out),
    .lnk_n_rx_valid  (rx_valid[0]),
    .lnk_n_rx_vc     (rx_vc[0]),
    .lnk_n_rx_flit   (rx_flit),
    .lnk_n_rx_credit (rx_credit[0]),
    .lnk_n_tx_valid  (tx_valid[0]),
    .lnk_n_tx_vc     (tx_vc[0]),
    .lnk_n_tx_flit   (tx_flit[0]),
    .lnk_n_tx_credit (tx_credit),
    .lnk_n_up        (up[0]),
    .lnk_n_ready     (ready[0]),
    .lnk_e_rx_valid  (rx_valid[1]),
    .lnk_e_rx_vc     (rx_vc[1]),
    .lnk_e_rx_flit   (rx_flit),
    .lnk_e_rx_credit (rx_credit[1]),
    .lnk_e_tx_valid  (tx_valid[1]),
    .lnk_e_tx_vc     (tx_vc[1]),
    .lnk_e_tx_flit   (tx_flit[1]),
    .lnk_e_tx_credit (tx_credit),
    .lnk_e_up        (up[1]),
    .lnk_e_ready     (ready[1]),
    .lnk_s_rx_valid  (rx_valid[2]),
    .lnk_s_rx_vc     (rx_vc[2]),
    .lnk_s_rx_flit   (rx_flit),
    .lnk_s_rx_credit (rx_credit[2]),
    .lnk_s_tx_valid  (tx_valid[2]),
    .lnk_s_tx_vc     (tx_vc[2]),
    .lnk_s_tx_flit   (tx_flit[2]),
    .lnk_s_tx_credit (tx_credit),
    .lnk_s_up        (up[2]),
    .lnk_s_ready     (ready[2]),
    .lnk_w_rx_valid  (rx_valid[3]),
    .lnk_w_rx_vc     (rx_vc[3]),
    .lnk_w_rx_flit   (rx_flit),
    .lnk_w_rx_credit (rx_credit[3]),
    .lnk_w_tx_valid  (tx_valid[3]),
    .lnk_w_tx_vc     (tx_vc[3]),
    .lnk_w_tx_flit   (tx_flit[3]),
    .lnk_w_tx_credit (tx_credit),
    .lnk_w_up        (up[3]),
    .lnk_w_ready     (ready[3]),
    .dan_rx_valid    (rx_valid[4]),
    .dan_rx_flit     (rx_flit),
    .dan_rx_credit   (rx_credit[4][0]),
    .dan_tx_valid    (tx_valid[4]),
    .dan_tx_flit     (tx_flit[4]),
    .dan_tx_credit   (1'b0),
    .dan_up          (up[4]),
    .dan_ready       (ready[4]),
    .trc_rx_valid    (rx_valid[5]),
    .trc_rx_flit     (rx_flit),
    .trc_rx_credit   (rx_credit[5][0]),
    .trc_tx_valid    (tx_valid[5]),
    .trc_tx_flit     (tx_flit[5]),
    .trc_tx_credit   (1'b0),
    .trc_up          (up[5]),
    .trc_ready       (ready[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // adapters raise up one edge after ready, and drop it with ready or rst_n
  always @(posedge dbg_clk_out or negedge rst_n) begin
    if (!rst_n) begin
      up <= '0;
    end else begin
      for (int p = 0; p < 6; p++) begin
        up[p] <= ready[p] === 1'b1;
      end
    end
  end

  // partition alone, on its own clock, reset as the top resets it
  logic part_clk = 1'b0;
  logic part_rst_n = 1'b0;
  logic part_enable = 1'b0;
  logic part_port_en = 1'b0;
  logic [3:0] part_usable = '0;
  logic part_up = 1'b0;
  wire part_ready;
  wire part_tx_valid;
  wire part_tx_vc;
  wire [127:0] part_tx_flit;
  wire [1:0] part_rx_credit;
  wire part_sw_valid;
  wire part_sw_vc;
  wire [127:0] part_sw_flit;
  wire [2:0] part_sw_dest;
  wire [1:0] part_sw_credit;
  wire part_usable_out;
  wire part_ready_out;
  wire part_lost;
  wire [15:0] part_crc_count;
  wire [15:0] part_drop_count;
  wire [7:0] part_sticky;
  wire [3:0] part_scan_out;

  always #0.5 part_clk = ~part_clk;

  dar_link_ns part (
    .clk              (part_clk),
    .rst_n            (part_rst_n),
    .lnk_rx_valid     (1'b0),
    .lnk_rx_vc        (1'b0),
    .lnk_rx_flit      (128'd0),
    .lnk_rx_credit    (part_rx_credit),
    .lnk_tx_valid     (part_tx_valid),
    .lnk_tx_vc        (part_tx_vc),
    .lnk_tx_flit      (part_tx_flit),
    .lnk_tx_credit    (2'b00),
    .lnk_up           (part_up),
    .lnk_ready        (part_ready),
    .sw_rx_valid      (part_sw_valid),
    .sw_rx_vc         (part_sw_vc),
    .sw_rx_flit       (part_sw_flit),
    .sw_rx_dest       (part_sw_dest),
    .sw_rx_credit     (2'b00),
    .sw_tx_valid      (1'b0),
    .sw_tx_vc         (1'b0),
    .sw_tx_flit       (128'd0),
    .sw_tx_credit     (part_sw_credit),
    .cfg_side         (2'd0),
    .cfg_die_x        (2'd1),
    .cfg_die_y        (2'd1),
    .cfg_link_usable  (part_usable),
    .cfg_enable       (part_enable),
    .cfg_port_en      (part_port_en),
    .cfg_force_down   (1'b0),
    .cfg_relink       (1'b0),
    .cfg_lost_limit   (4'd8),
    .cfg_clear        (2'b00),
    .cfg_sticky_clear (8'd0),
    .sts_usable       (part_usable_out),
    .sts_ready        (part_ready_out),
    .sts_lost         (part_lost),
    .sts_crc_count    (part_crc_count),
    .sts_drop_count   (part_drop_count),
    .sts_sticky       (part_sticky),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         (part_scan_out)
  );

  always @(posedge part_clk) begin
    part_up <= part_ready === 1'b1;
    part_usable <= {3'b000, part_usable_out === 1'b1};
  end

  // judging
  // outputs are sampled a quarter cycle away from every clock edge, so that no
  // sample falls in the delta cycles of an edge
  int samples = 0;
  int unknown = 0;
  int high = 0;
  int errors = 0;
  bit top_low = 1'b1;
  bit top_clocked = 1'b0;
  bit part_low = 1'b1;
  bit part_judged = 1'b0;
  bit [63:0] reported = '0;

  task automatic judge(input int index, input string name, input logic [15:0] value, input bit low);
    if ($isunknown(value)) begin
      unknown++;
      if (!reported[index]) begin
        $display("%0.3f ns: %s is %b", $realtime, name, value);
      end
      reported[index] = 1'b1;
    end else if (low && value != 16'd0) begin
      high++;
      if (!reported[index]) begin
        $display("%0.3f ns: %s is %b in reset", $realtime, name, value);
      end
      reported[index] = 1'b1;
    end
  endtask

  task automatic judge_top();
    judge(0, "dbg_clk_out", dbg_clk_out, 1'b0);
    judge(1, "lnk_n_ready", ready[0], top_low);
    judge(2, "lnk_e_ready", ready[1], top_low);
    judge(3, "lnk_s_ready", ready[2], top_low);
    judge(4, "lnk_w_ready", ready[3], top_low);
    judge(5, "dan_ready", ready[4], top_low);
    judge(6, "trc_ready", ready[5], top_low);
    judge(7, "lnk_n_tx_valid", tx_valid[0], top_low);
    judge(8, "lnk_e_tx_valid", tx_valid[1], top_low);
    judge(9, "lnk_s_tx_valid", tx_valid[2], top_low);
    judge(10, "lnk_w_tx_valid", tx_valid[3], top_low);
    judge(11, "dan_tx_valid", tx_valid[4], top_low);
    judge(12, "trc_tx_valid", tx_valid[5], top_low);
    judge(13, "lnk_n_rx_credit", rx_credit[0], top_low);
    judge(14, "lnk_e_rx_credit", rx_credit[1], top_low);
    judge(15, "lnk_s_rx_credit", rx_credit[2], top_low);
    judge(16, "lnk_w_rx_credit", rx_credit[3], top_low);
    judge(17, "dan_rx_credit", rx_credit[4][0], top_low);
    judge(18, "trc_rx_credit", rx_credit[5][0], top_low);
    // tx_vc has a synchronous reset and the pll holds the clock in reset, so
    // it is judged only once the debug clock has run
    if (top_clocked) begin
      judge(19, "lnk_n_tx_vc", tx_vc[0], 1'b0);
      judge(20, "lnk_e_tx_vc", tx_vc[1], 1'b0);
      judge(21, "lnk_s_tx_vc", tx_vc[2], 1'b0);
      judge(22, "lnk_w_tx_vc", tx_vc[3], 1'b0);
    end
  endtask

  task automatic judge_part();
    judge(32, "part lnk_ready", part_ready, part_low);
    judge(33, "part lnk_tx_valid", part_tx_valid, part_low);
    judge(34, "part lnk_rx_credit", part_rx_credit, part_low);
    // outputs without the asynchronous gate are judged from the second edge of reset
    if (part_judged) begin
      judge(35, "part lnk_tx_vc", part_tx_vc, 1'b0);
      judge(36, "part sw_rx_valid", part_sw_valid, part_low);
      judge(37, "part sw_tx_credit", part_sw_credit, part_low);
      judge(38, "part sts_usable", part_usable_out, part_low);
      judge(39, "part sts_ready", part_ready_out, part_low);
      judge(40, "part sts_lost", part_lost, part_low);
      judge(41, "part sts_crc_count", part_crc_count, part_low);
      judge(42, "part sts_drop_count", part_drop_count, part_low);
      judge(43, "part sts_sticky", part_sticky, part_low);
    end
  endtask

  initial begin
    #0.125;
    forever begin
      samples++;
      judge_top();
      judge_part();
      #0.25;
    end
  end

  // top sequence
  int cycles = 0;
  bit top_done = 1'b0;
  bit part_done = 1'b0;

  always @(posedge dbg_clk_out) begin
    cycles++;
  end

  task automatic wait_all_up(input string what);
    int start;
    start = cycles;
    while (up !== 6'b111111 && cycles - start < 2000) begin
      @(posedge ref_clk or posedge dbg_clk_out);
    end
    if (up !== 6'b111111) begin
      $display("%0.3f ns: ports not up after %s, up %b", $realtime, what, up);
      errors++;
    end else begin
      $display("%0.3f ns: every port up, %0d debug clock cycles after %s", $realtime, cycles - start, what);
    end
  endtask

  initial begin
    // power-up reset with the pll stopped
    repeat (6) @(posedge ref_clk);
    @(negedge ref_clk);
    rst_n = 1'b1;
    top_low = 1'b0;
    repeat (16) @(posedge dbg_clk_out);
    top_clocked = 1'b1;
    wait_all_up("rst_n rose");
    repeat (200) @(posedge dbg_clk_out);

    // reset again between two edges of a running clock
    #0.3;
    rst_n = 1'b0;
    top_low = 1'b1;
    #0.05;
    judge_top();
    repeat (3) @(posedge ref_clk);
    @(negedge ref_clk);
    rst_n = 1'b1;
    top_low = 1'b0;
    wait_all_up("the second reset");
    repeat (200) @(posedge dbg_clk_out);
    top_done = 1'b1;
  end

  // partition sequence, as the top drives its reset, enable and gate
  initial begin
    repeat (2) @(posedge part_clk);
    part_judged = 1'b1;
    repeat (14) @(posedge part_clk);
    part_rst_n <= 1'b1;
    part_low = 1'b0;
    repeat (3) @(posedge part_clk);
    part_enable <= 1'b1;
    part_port_en <= 1'b1;
    repeat (300) @(posedge part_clk);
    if (part_up !== 1'b1) begin
      $display("%0.3f ns: partition lnk_ready did not rise", $realtime);
      errors++;
    end
    part_done = 1'b1;
  end

  // flits are data without a reset, shown to confirm that unknown values reach the ports
  function automatic int unknown_bits(input logic [127:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 128; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int data_unknown;
    wait (top_done && part_done);
    data_unknown = unknown_bits(part_tx_flit) + unknown_bits(part_sw_flit);
    for (int p = 0; p < 6; p++) begin
      data_unknown += unknown_bits(tx_flit[p]);
    end
    $display("flit outputs, not judged: %0d of 1024 bits unknown", data_unknown);
    $display("%0d samples, %0d unknown, %0d high in reset, %0d other errors", samples, unknown, high, errors);
    if (unknown == 0 && high == 0 && errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("watchdog: the run did not finish in 20 us");
    $display("RESET FAIL");
    $finish;
  end

endmodule
