module dar_link_state (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lnk_up,
  input  logic       cfg_enable,
  input  logic       cfg_port_en,
  input  logic       cfg_force_down,
  input  logic       cfg_relink,
  input  logic [3:0] cfg_lost_limit,
  input  logic       flit_seen,
  input  logic       crc_error,
  output logic       up,
  output logic       ready,
  output logic       lnk_ready,
  output logic       lost,
  output logic       lost_event
);

  // ready falls at the edge that first sees up low and stays low for SETTLE cycles,
  // so the allocator has reloaded this output's credits before up can rise again
  localparam logic [2:0] SETTLE = 3'd7;

  logic [2:0] down_cycles;
  logic       credits_initial;
  logic       settled;
  logic       allowed;
  logic [3:0] bad_run;
  logic       limit_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up <= 1'b0;
    end else begin
      up <= lnk_up;
    end
  end

  // credit initialisation
  assign settled = down_cycles == SETTLE;
  assign allowed = cfg_enable && !cfg_force_down && !lost;

  // once ready falls with up still high, it waits for up to go low again,
  // because a relink can come before the adapter has lowered up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_cycles <= '0;
      credits_initial <= 1'b0;
    end else if (lnk_up) begin
      down_cycles <= '0;
      credits_initial <= credits_initial && allowed;
    end else begin
      if (!settled) begin
        down_cycles <= down_cycles + 3'd1;
      end
      credits_initial <= settled;
    end
  end

  // consecutive bad crc flits
  assign limit_hit = flit_seen && crc_error && cfg_lost_limit != 4'd0 && bad_run + 4'd1 >= cfg_lost_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || !up || cfg_relink) begin
      bad_run <= '0;
    end else if (flit_seen) begin
      if (!crc_error) begin
        bad_run <= '0;
      end else if (bad_run != 4'hF) begin
        bad_run <= bad_run + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_relink) begin
      lost <= 1'b0;
      lost_event <= 1'b0;
    end else begin
      lost <= lost || limit_hit;
      lost_event <= !lost && limit_hit;
    end
  end

  // ready handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= allowed && (lnk_up ? credits_initial : settled);
    end
  end

  assign lnk_ready = ready && cfg_port_en;

endmodule
