// Ebla-XMC cross-modulation canceller

module ebla_xmc #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Sample streams
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic [3:0]  agc_gain,
  input  logic [31:0] tx_data,
  input  logic        tx_valid,
  output logic [31:0] out_data,
  output logic        out_valid,

  // AXI4-Lite slave
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // Scan
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam int SCAN_CHAINS = 10;

  // Scan chains are stitched after synthesis
  assign scan_out = SCAN_CHAINS'(0);

  // Configuration and window command from the register block
  logic         cfg_enable;
  logic         cfg_adapt;
  logic [8:0]   cfg_tx_delay;
  logic [8:0]   cfg_rx_delay;
  logic [7:0]   cfg_blk_delay;
  logic [4:0]   cfg_tx_shift;
  logic [4:0]   cfg_ref_shift;
  logic [4:0]   cfg_est_shift;
  logic [3:0]   cfg_mu_shift;
  logic [3:0]   cfg_blk_shift;
  logic [23:0]  cfg_nco_freq;
  logic [511:0] tx_taps;
  logic         win_req_toggle;
  logic         win_req_write;
  logic [2:0]   win_req_lane;
  logic [7:0]   win_req_word;
  logic [31:0]  win_req_wdata;
  logic [3:0]   win_req_wstrb;
  logic         reg_rst_active;

  // Status and window completion to the register block
  logic        st_cancel;
  logic        st_sweep;
  logic        st_core_reset;
  logic        st_adapt_hold;
  logic        st_lanes_busy;
  logic        ev_rx_early;
  logic        ev_tx_miss;
  logic        ev_tx_double;
  logic        ev_gain_ovf;
  logic        win_done;
  logic        win_err;
  logic [31:0] win_rdata;

  // Frame timing and frame copy
  logic        core_rst;
  logic        core_rst_next;
  logic        frame_go;
  logic [3:0]  frame_cycle;
  logic [3:0]  unit_cycle;
  logic        frame_busy;
  logic [1:0]  frame_tag;
  logic        cancel;
  logic        cancel_start;
  logic        adapt;
  logic [3:0]  bank;
  logic [8:0]  tx_delay;
  logic [8:0]  rx_delay;
  logic [7:0]  blk_delay;
  logic [4:0]  tx_shift;
  logic [4:0]  ref_shift;
  logic [4:0]  est_shift;
  logic [3:0]  mu_shift;
  logic [3:0]  blk_shift;
  logic [23:0] nco_freq;

  // Sweep, window and clock enables
  logic             sweep;
  logic [7:0]       sweep_addr;
  logic             win_rd;
  logic             win_wr;
  logic [2:0]       win_lane;
  logic [7:0]       win_addr;
  logic [31:0]      win_wdata;
  logic [3:0]       win_wmask;
  logic             tx_clock_en;
  logic             ref_clock_en;
  logic [LANES-1:0] lane_clock_en;

  // Datapath
  logic                   tx_miss;
  logic                   tx_double;
  logic [15:0]            env;
  logic [31:0]            blocker;
  logic [31:0]            estimate;
  logic [LANES-1:0][23:0] filter_operand;
  logic [LANES-1:0][23:0] update_operand;
  logic [LANES-1:0][65:0] lane_sum;
  logic [LANES-1:0][31:0] lane_win_rdata;
  logic [31:0]            residual;
  logic [1:0]             error_tag;

  xmc_regs #(
    .LANES (LANES)
  ) u_regs (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .cfg_enable     (cfg_enable),
    .cfg_adapt      (cfg_adapt),
    .cfg_tx_delay   (cfg_tx_delay),
    .cfg_rx_delay   (cfg_rx_delay),
    .cfg_blk_delay  (cfg_blk_delay),
    .cfg_tx_shift   (cfg_tx_shift),
    .cfg_ref_shift  (cfg_ref_shift),
    .cfg_est_shift  (cfg_est_shift),
    .cfg_mu_shift   (cfg_mu_shift),
    .cfg_blk_shift  (cfg_blk_shift),
    .cfg_nco_freq   (cfg_nco_freq),
    .tx_taps        (tx_taps),
    .win_req_toggle (win_req_toggle),
    .win_req_write  (win_req_write),
    .win_req_lane   (win_req_lane),
    .win_req_word   (win_req_word),
    .win_req_wdata  (win_req_wdata),
    .win_req_wstrb  (win_req_wstrb),
    .reg_rst_active (reg_rst_active),
    .st_cancel      (st_cancel),
    .st_sweep       (st_sweep),
    .st_core_reset  (st_core_reset),
    .st_adapt_hold  (st_adapt_hold),
    .st_lanes_busy  (st_lanes_busy),
    .ev_rx_early    (ev_rx_early),
    .ev_tx_miss     (ev_tx_miss),
    .ev_tx_double   (ev_tx_double),
    .ev_gain_ovf    (ev_gain_ovf),
    .win_done       (win_done),
    .win_err        (win_err),
    .win_rdata      (win_rdata)
  );

  xmc_frame #(
    .LANES (LANES)
  ) u_frame (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rx_valid       (rx_valid),
    .agc_gain       (agc_gain),
    .tx_miss        (tx_miss),
    .tx_double      (tx_double),
    .cfg_enable     (cfg_enable),
    .cfg_adapt      (cfg_adapt),
    .cfg_tx_delay   (cfg_tx_delay),
    .cfg_rx_delay   (cfg_rx_delay),
    .cfg_blk_delay  (cfg_blk_delay),
    .cfg_tx_shift   (cfg_tx_shift),
    .cfg_ref_shift  (cfg_ref_shift),
    .cfg_est_shift  (cfg_est_shift),
    .cfg_mu_shift   (cfg_mu_shift),
    .cfg_blk_shift  (cfg_blk_shift),
    .cfg_nco_freq   (cfg_nco_freq),
    .win_req_toggle (win_req_toggle),
    .win_req_write  (win_req_write),
    .win_req_lane   (win_req_lane),
    .win_req_word   (win_req_word),
    .win_req_wdata  (win_req_wdata),
    .win_req_wstrb  (win_req_wstrb),
    .reg_rst_active (reg_rst_active),
    .lane_win_rdata (lane_win_rdata),
    .core_rst       (core_rst),
    .core_rst_next  (core_rst_next),
    .frame_go       (frame_go),
    .frame_cycle    (frame_cycle),
    .unit_cycle     (unit_cycle),
    .frame_busy     (frame_busy),
    .frame_tag      (frame_tag),
    .cancel         (cancel),
    .cancel_start   (cancel_start),
    .adapt          (adapt),
    .bank           (bank),
    .tx_delay       (tx_delay),
    .rx_delay       (rx_delay),
    .blk_delay      (blk_delay),
    .tx_shift       (tx_shift),
    .ref_shift      (ref_shift),
    .est_shift      (est_shift),
    .mu_shift       (mu_shift),
    .blk_shift      (blk_shift),
    .nco_freq       (nco_freq),
    .sweep          (sweep),
    .sweep_addr     (sweep_addr),
    .win_rd         (win_rd),
    .win_wr         (win_wr),
    .win_lane       (win_lane),
    .win_addr       (win_addr),
    .win_wdata      (win_wdata),
    .win_wmask      (win_wmask),
    .tx_clock_en    (tx_clock_en),
    .ref_clock_en   (ref_clock_en),
    .lane_clock_en  (lane_clock_en),
    .st_cancel      (st_cancel),
    .st_sweep       (st_sweep),
    .st_core_reset  (st_core_reset),
    .st_adapt_hold  (st_adapt_hold),
    .st_lanes_busy  (st_lanes_busy),
    .ev_rx_early    (ev_rx_early),
    .ev_tx_miss     (ev_tx_miss),
    .ev_tx_double   (ev_tx_double),
    .ev_gain_ovf    (ev_gain_ovf),
    .win_done       (win_done),
    .win_err        (win_err),
    .win_rdata      (win_rdata)
  );

  // TX envelope, its delay memory and model behind their own gate
  // This unit and the reference former take unit_cycle as their frame cycle.
  // It stays at zero in bypass frames, where their clocks are stopped.
  logic tx_clk;

  xmc_clock_gate u_cg_tx (
    .clk         (clk),
    .enable      (tx_clock_en),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  xmc_tx_envelope u_tx (
    .clk          (clk),
    .gated_clk    (tx_clk),
    .core_rst     (core_rst),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .frame_go     (frame_go),
    .frame_cycle  (unit_cycle),
    .frame_busy   (frame_busy),
    .cancel       (cancel),
    .cancel_start (cancel_start),
    .tx_delay     (tx_delay),
    .tx_shift     (tx_shift),
    .tx_taps      (tx_taps),
    .env          (env),
    .tx_miss      (tx_miss),
    .tx_double    (tx_double)
  );

  xmc_blocker u_blk (
    .clk         (clk),
    .scan_en     (scan_en),
    .core_rst    (core_rst),
    .frame_go    (frame_go),
    .frame_cycle (frame_cycle),
    .frame_busy  (frame_busy),
    .blk_delay   (blk_delay),
    .blk_shift   (blk_shift),
    .nco_freq    (nco_freq),
    .residual    (residual),
    .blocker     (blocker),
    .estimate    (estimate)
  );

  // Reference former
  logic ref_clk;

  xmc_clock_gate u_cg_ref (
    .clk         (clk),
    .enable      (ref_clock_en),
    .test_enable (scan_en),
    .gated_clk   (ref_clk)
  );

  xmc_reference #(
    .LANES (LANES)
  ) u_ref (
    .clk            (ref_clk),
    .core_rst       (core_rst),
    .frame_go       (frame_go),
    .frame_cycle    (unit_cycle),
    .frame_busy     (frame_busy),
    .cancel         (cancel),
    .cancel_start   (cancel_start),
    .ref_shift      (ref_shift),
    .blocker        (blocker),
    .env            (env),
    .filter_operand (filter_operand),
    .update_operand (update_operand)
  );

  // Lanes, each behind its own gate
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    xmc_clock_gate u_cg (
      .clk         (clk),
      .enable      (lane_clock_en[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    xmc_lane #(
      .LANE (lane)
    ) u_lane (
      .clk            (lane_clk),
      .rst_n          (rst_n),
      .core_rst       (core_rst),
      .frame_cycle    (frame_cycle),
      .frame_busy     (frame_busy),
      .frame_tag      (frame_tag),
      .cancel         (cancel),
      .adapt          (adapt),
      .bank           (bank),
      .mu_shift       (mu_shift),
      .error_sign     ({residual[31], residual[15]}),
      .error_load     (out_valid),
      .error_tag      (error_tag),
      .filter_operand (filter_operand[lane]),
      .update_operand (update_operand[lane]),
      .sweep          (sweep),
      .sweep_addr     (sweep_addr),
      .win_rd         (win_rd),
      .win_wr         (win_wr),
      .win_lane       (win_lane),
      .win_addr       (win_addr),
      .win_wdata      (win_wdata),
      .win_wmask      (win_wmask),
      .lane_sum       (lane_sum[lane]),
      .lane_win_rdata (lane_win_rdata[lane])
    );
  end

  xmc_subtractor #(
    .LANES (LANES)
  ) u_sub (
    .clk           (clk),
    .scan_en       (scan_en),
    .core_rst      (core_rst),
    .core_rst_next (core_rst_next),
    .frame_go      (frame_go),
    .frame_cycle   (frame_cycle),
    .frame_busy    (frame_busy),
    .frame_tag     (frame_tag),
    .rx_data       (rx_data),
    .cancel        (cancel),
    .rx_delay      (rx_delay),
    .est_shift     (est_shift),
    .lane_sum      (lane_sum),
    .estimate      (estimate),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .residual      (residual),
    .error_tag     (error_tag)
  );

endmodule
