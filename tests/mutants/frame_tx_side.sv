// Unit clock enable mutant miter, one side with the TX envelope

module frame_tx_side #(
  parameter int LANES = 3,
  parameter bit MUTANT = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    rx_valid,
  input  logic [3:0]              agc_gain,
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
  input  logic                    tx_valid,
  input  logic [31:0]             tx_data,
  input  logic [511:0]            tx_taps,
  output logic [15:0]             env,
  output logic                    tx_miss,
  output logic                    tx_double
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
  logic                   win_done;
  logic                   win_err;
  logic [31:0]            win_rdata;
  logic [LANES-1:0][31:0] lane_win_rdata;

  assign lane_win_rdata = '0;

  logic                   rst_in_q;
  logic [4:0]             drain_count;
  logic                   draining;

  if (MUTANT) begin : g_mutant
    xmc_frame_mutant #(
      .LANES (LANES)
    ) u_frame (
      .*
    );

    assign rst_in_q = u_frame.rst_in_q;
    assign drain_count = u_frame.drain_count;
    assign draining = u_frame.draining;
  end else begin : g_original
    xmc_frame #(
      .LANES (LANES)
    ) u_frame (
      .*
    );

    assign rst_in_q = u_frame.rst_in_q;
    assign drain_count = u_frame.drain_count;
    assign draining = u_frame.draining;
  end

  // TX envelope, wired as in ebla_xmc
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

  // Helper invariants of one side, proven with the rest. The TX pipeline
  // holds a valid bit only while the frame, the drain or the sweep keeps both
  // unit clocks running, so that an edge of the original side alone meets an
  // empty pipeline. Valid bit k stands in frame cycle 16 + k at the latest.
`ifndef CONTROL_SCENARIO
  logic       busy_cancel;
  logic [6:0] stage_valid;

  logic       start_phase;

  assign busy_cancel = frame_busy && cancel;
  assign start_phase = (!rst_in_q || core_rst) && !cancel && !frame_busy && !sweep && !draining;
  assign stage_valid = {u_tx.square_valid, u_tx.square_half, u_tx.model_valid, u_tx.rounded_valid, u_tx.acc_done,
                        u_tx.part_valid, u_tx.operand_valid};

  // Check the frame timing beside a cancel frame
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
    if (sweep) begin
      assert (drain_count == 5'd0);
    end
    if (cancel && sweep) begin
      if (frame_busy) begin
        assert (sweep_addr == 8'(frame_cycle));
      end else begin
        assert (sweep_addr >= 8'd16);
      end
    end
  end

  // Check that the pipeline drains while the clock runs
  always_comb begin
    for (int stage = 0; stage < 7; stage++) begin
      if (stage_valid[stage]) begin
        assert (busy_cancel || drain_count >= 5'(15 - stage) || (sweep && sweep_addr <= 8'(16 + stage)));
      end
    end
    if (busy_cancel && unit_cycle != 4'd0) begin
      assert (u_tx.operand_valid);
    end
    if (u_tx.operand_valid && !u_tx.operand_first) begin
      assert (u_tx.part_valid);
    end
  end

  // Check the memory pins. The mask flops hold 4'hf from the first and second
  // edge on, which marks a unit that has not run since the start.
  always_comb begin
    if (u_tx.u_mem.wmask0_q != 4'hf) begin
      assert (start_phase);
    end
    if (u_tx.u_mem.u_macro.u_stand_in.wmask0_reg != 4'hf) begin
      assert (u_tx.u_mem.wmask0_q != 4'hf || start_phase || (sweep && sweep_addr == 8'd0));
    end
    if (!u_tx.u_mem.csb0_q) begin
      assert ((busy_cancel && (unit_cycle == 4'd1 || unit_cycle == 4'd2)) || (sweep && sweep_addr <= 8'd2) ||
              u_tx.u_mem.wmask0_q != 4'hf);
    end
    if (!u_tx.u_mem.u_macro.u_stand_in.csb0_reg) begin
      assert ((busy_cancel && (unit_cycle == 4'd2 || unit_cycle == 4'd3)) || (sweep && sweep_addr <= 8'd3) ||
              u_tx.u_mem.u_macro.u_stand_in.wmask0_reg != 4'hf);
    end
    if (tx_clk) begin
      assert (u_tx.u_mem.u_macro.u_stand_in.csb1_reg);
    end
    assert (!u_tx.u_mem.u_macro.u_stand_in.access1);
  end
`endif

endmodule
