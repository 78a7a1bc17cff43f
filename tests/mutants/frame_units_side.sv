// Unit clock enable mutant miter, one side with the reference former and lanes

module frame_units_side #(
  parameter int LANES = 3,
  parameter bit MUTANT = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    rx_valid,
  input  logic [3:0]              agc_gain,
  input  logic                    tx_miss,
  input  logic                    tx_double,
  input  logic                    cfg_enable,
  input  logic                    cfg_adapt,
  input  logic [8:0]              cfg_tx_delay,
  input  logic [8:0]              cfg_rx_delay,
  input  logic [7:0]              cfg_blk_delay,
  input  logic [4:0]              cfg_tx_shift,
  input  logic [4:0]              cfg_ref_shift,
  input  logic [4:0]              cfg_est_shift,
  input  logic [3:0]              cfg_mu_shift,
  input  logic [3:0]              cfg_blk_shift,
  input  logic [23:0]             cfg_nco_freq,
  input  logic                    win_req_toggle,
  input  logic                    win_req_write,
  input  logic [2:0]              win_req_lane,
  input  logic [7:0]              win_req_word,
  input  logic [31:0]             win_req_wdata,
  input  logic [3:0]              win_req_wstrb,
  input  logic                    reg_rst_active,
  input  logic [31:0]             blocker,
  input  logic [15:0]             env,
  input  logic [1:0]              error_sign,
  input  logic                    error_load,
  input  logic [1:0]              error_tag,
  output logic [LANES-1:0][65:0]  lane_sum,
  output logic [LANES-1:0][31:0]  lane_win_rdata,
  output logic                    win_done,
  output logic                    win_err,
  output logic [31:0]             win_rdata
);

  // Frame control, original or mutant
  logic                   core_rst;
  logic                   core_rst_next;
  logic                   frame_go;
  logic [3:0]             frame_cycle;
  logic [3:0]             unit_cycle;
  logic                   frame_busy;
  logic [1:0]             frame_tag;
  logic                   cancel;
  logic                   cancel_start;
  logic                   adapt;
  logic [3:0]             bank;
  logic [8:0]             tx_delay;
  logic [8:0]             rx_delay;
  logic [7:0]             blk_delay;
  logic [4:0]             tx_shift;
  logic [4:0]             ref_shift;
  logic [4:0]             est_shift;
  logic [3:0]             mu_shift;
  logic [3:0]             blk_shift;
  logic [23:0]            nco_freq;
  logic                   sweep;
  logic [7:0]             sweep_addr;
  logic                   win_rd;
  logic                   win_wr;
  logic [2:0]             win_lane;
  logic [7:0]             win_addr;
  logic [31:0]            win_wdata;
  logic [3:0]             win_wmask;
  logic                   tx_clock_en;
  logic                   ref_clock_en;
  logic [LANES-1:0]       lane_clock_en;
  logic                   st_cancel;
  logic                   st_sweep;
  logic                   st_core_reset;
  logic                   st_adapt_hold;
  logic                   st_lanes_busy;
  logic                   ev_rx_early;
  logic                   ev_tx_miss;
  logic                   ev_tx_double;
  logic                   ev_gain_ovf;

  logic                   rst_in_q;
  logic [4:0]             drain_count;
  logic                   draining;
  logic [3:0]             win_flight;

  if (MUTANT) begin : g_mutant
    xmc_frame_mutant #(
      .LANES (LANES)
    ) u_frame (
      .*
    );

    assign rst_in_q = u_frame.rst_in_q;
    assign drain_count = u_frame.drain_count;
    assign draining = u_frame.draining;
    assign win_flight = u_frame.win_flight;
  end else begin : g_original
    xmc_frame #(
      .LANES (LANES)
    ) u_frame (
      .*
    );

    assign rst_in_q = u_frame.rst_in_q;
    assign drain_count = u_frame.drain_count;
    assign draining = u_frame.draining;
    assign win_flight = u_frame.win_flight;
  end

  // Reference former and lanes, wired as in ebla_xmc
  logic                   ref_clk;
  logic [LANES-1:0][23:0] filter_operand;
  logic [LANES-1:0][23:0] update_operand;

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
      .error_sign     (error_sign),
      .error_load     (error_load),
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

    // Check that the lane pipeline and its memory pins settle while the clock
    // runs. Stage s of tap k stands in frame cycle k + s, where the drain
    // count is 31 - k - s, also when the next frame is a bypass frame. A new
    // cancel frame restarts the count while older taps still drain, so the
    // index follows from the count only where k would not be negative. In the
    // sweep after a core reset the address takes the place of the cycle.
    // Window accesses use both ports outside cancel mode. Only the last sweep
    // write can wait at port 0 beyond that, when the sweep ends in cancel
    // mode. Outside the sweep and the drain, the wrapper and its macro hold
    // two such writes at once only in the cycle after the wrapper takes a
    // window write of zero to word 255.
`ifndef CONTROL_SCENARIO
    logic sweep_write_q;
    logic sweep_write_held;

    assign sweep_write_q = !u_lane.u_mem.web0_q && u_lane.u_mem.wmask0_q == 4'hf && u_lane.u_mem.addr0_q == 8'hff &&
                           u_lane.u_mem.din0_q == 32'd0;
    assign sweep_write_held = !u_lane.u_mem.u_macro.u_stand_in.csb0_reg &&
                              u_lane.u_mem.u_macro.u_stand_in.pending0 == {1'b0, 4'hf, 8'hff, 32'd0};

    always_comb begin
      for (int stage = 1; stage <= 10; stage++) begin
        if (u_lane.tap_valid[stage]) begin
          (* lane = lane *) assert ((frame_busy && cancel) || drain_count >= 5'(16 - stage) ||
                                    (sweep && (cancel || (frame_busy && sweep_addr >= 8'd16 + 8'(frame_cycle))) &&
                                     sweep_addr >= 8'(stage) && sweep_addr <= 8'(15 + stage)));
          if (sweep) begin
            (* lane = lane *) assert (u_lane.tap_index[stage] == 4'(sweep_addr) - 4'(stage));
          end else if (6'(drain_count) + 6'(stage) <= 6'd31) begin
            (* lane = lane *) assert (u_lane.tap_index[stage] == 4'(5'd31 - drain_count - 5'(stage)));
          end
        end
      end
      if (u_lane.near_valid) begin
        (* lane = lane *) assert ((frame_busy && cancel) || drain_count >= 5'd5 ||
                                  (sweep && (cancel || (frame_busy && sweep_addr >= 8'd16 + 8'(frame_cycle))) &&
                                   sweep_addr >= 8'd11 && sweep_addr <= 8'd26));
      end
      if (!u_lane.u_mem.g_port1.csb1_q) begin
        (* lane = lane *) assert (frame_busy || !cancel || drain_count >= 5'd15 || (sweep && sweep_addr <= 8'd16));
      end
      if (!u_lane.u_mem.u_macro.u_stand_in.csb1_reg) begin
        (* lane = lane *) assert (frame_busy || !cancel || drain_count >= 5'd14 || (sweep && sweep_addr <= 8'd17));
      end
      if (u_lane.u_mem.rdata1 != u_lane.u_mem.dout1) begin
        (* lane = lane *) assert (frame_busy || !cancel || drain_count >= 5'd14 || (sweep && sweep_addr <= 8'd17));
      end
      if (!u_lane.u_mem.csb0_q) begin
        (* lane = lane *) assert (frame_busy || !cancel || drain_count >= 5'd4 || sweep || sweep_write_q);
      end
      if (sweep && sweep_addr == 8'd255) begin
        (* lane = lane *) assert (u_lane.u_mem.csb0_q || !sweep_write_q);
      end
      if (!sweep && drain_count == 5'd0 && !(frame_busy && cancel) && !u_lane.u_mem.csb0_q && sweep_write_q &&
          sweep_write_held) begin
        (* lane = lane *) assert (win_flight[1] && win_lane == 3'(lane));
      end
      (* lane = lane *) assert (!u_lane.u_mem.web0_q && !u_lane.u_mem.u_macro.u_stand_in.web0_reg);
      (* lane = lane *) assert (u_lane.u_mem.dout0 == 32'd0 && u_lane.u_mem.rdata0 == 32'd0);
    end
`endif
  end

  // Helper invariants of one side, proven on their own: the frame timing
  // beside a cancel frame, the window, and the reference line in a start
  // frame
`ifndef CONTROL_SCENARIO
  logic busy_cancel;

  assign busy_cancel = frame_busy && cancel;

  always_comb begin
    if (!frame_busy) begin
      assert (frame_cycle == 4'd0);
    end
    assert (unit_cycle == (busy_cancel ? frame_cycle : 4'd0));
    if (cancel_start) begin
      assert (cancel);
    end
    if (busy_cancel && !sweep) begin
      assert (drain_count == 5'd31 - 5'(frame_cycle));
    end
    if (!frame_busy && cancel && !sweep) begin
      assert (drain_count <= 5'd15);
    end
    if (frame_busy && !cancel) begin
      assert (drain_count <= 5'd15 - 5'(frame_cycle));
    end
    if (!frame_busy && !cancel) begin
      assert (drain_count == 5'd0);
    end
    if (sweep) begin
      assert (drain_count == 5'd0);
    end else begin
      assert (sweep_addr == 8'd0);
    end
    if (sweep && frame_busy) begin
      assert (8'(frame_cycle) <= sweep_addr);
    end
    if (cancel && sweep) begin
      if (frame_busy) begin
        assert (sweep_addr == 8'(frame_cycle));
      end else begin
        assert (sweep_addr >= 8'd16);
      end
    end
    for (int stage = 0; stage < 4; stage++) begin
      if ((busy_cancel && 4'(stage) <= frame_cycle) || (cancel && !frame_busy)) begin
        assert (!win_flight[stage]);
      end
    end
    if (cancel_start && !(frame_busy && unit_cycle == 4'd0)) begin
      assert (u_ref.line_valid == '0);
    end
  end
`endif

endmodule
