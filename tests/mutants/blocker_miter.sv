// Blocker buffer mutant miter

module blocker_miter #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   rx_valid,
  input  logic [3:0]             agc_gain,
  input  logic                   tx_miss,
  input  logic                   tx_double,
  input  logic                   cfg_enable,
  input  logic                   cfg_adapt,
  input  logic [8:0]             cfg_tx_delay,
  input  logic [8:0]             cfg_rx_delay,
  input  logic [7:0]             cfg_blk_delay,
  input  logic [4:0]             cfg_tx_shift,
  input  logic [4:0]             cfg_ref_shift,
  input  logic [4:0]             cfg_est_shift,
  input  logic [3:0]             cfg_mu_shift,
  input  logic [3:0]             cfg_blk_shift,
  input  logic [23:0]            cfg_nco_freq,
  input  logic                   win_req_toggle,
  input  logic                   win_req_write,
  input  logic [2:0]             win_req_lane,
  input  logic [7:0]             win_req_word,
  input  logic [31:0]            win_req_wdata,
  input  logic [3:0]             win_req_wstrb,
  input  logic                   reg_rst_active,
  input  logic [LANES-1:0][31:0] lane_win_rdata,
  input  logic [31:0]            residual
);

  // Frame control, wired as in ebla_xmc
  logic        core_rst;
  logic        frame_go;
  logic [3:0]  frame_cycle;
  logic        frame_busy;
  logic [7:0]  blk_delay;
  logic [3:0]  blk_shift;
  logic [23:0] nco_freq;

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
    .core_rst_next  (),
    .frame_go       (frame_go),
    .frame_cycle    (frame_cycle),
    .unit_cycle     (),
    .frame_busy     (frame_busy),
    .frame_tag      (),
    .cancel         (),
    .cancel_start   (),
    .adapt          (),
    .bank           (),
    .tx_delay       (),
    .rx_delay       (),
    .blk_delay      (blk_delay),
    .tx_shift       (),
    .ref_shift      (),
    .est_shift      (),
    .mu_shift       (),
    .blk_shift      (blk_shift),
    .nco_freq       (nco_freq),
    .sweep          (),
    .sweep_addr     (),
    .win_rd         (),
    .win_wr         (),
    .win_lane       (),
    .win_addr       (),
    .win_wdata      (),
    .win_wmask      (),
    .tx_clock_en    (),
    .ref_clock_en   (),
    .lane_clock_en  (),
    .st_cancel      (),
    .st_sweep       (),
    .st_core_reset  (),
    .st_adapt_hold  (),
    .st_lanes_busy  (),
    .ev_rx_early    (),
    .ev_tx_miss     (),
    .ev_tx_double   (),
    .ev_gain_ovf    (),
    .win_done       (),
    .win_err        (),
    .win_rdata      ()
  );

  // Original and mutated unit on the same inputs
  logic [31:0] blocker_original;
  logic [31:0] blocker_mutant;
  logic [31:0] estimate_original;
  logic [31:0] estimate_mutant;

  xmc_blocker u_original (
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
    .blocker     (blocker_original),
    .estimate    (estimate_original)
  );

  xmc_blocker_mutant u_mutant (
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
    .blocker     (blocker_mutant),
    .estimate    (estimate_mutant)
  );

  // Compare the output in every step
  always_comb begin
    (* part = "outputs" *) assert (blocker_original == blocker_mutant);
    (* part = "outputs" *) assert (estimate_original == estimate_mutant);
  end

  // Give equal sums for equal inputs
  always_comb begin
    if (u_original.u_phase.a == u_mutant.u_phase.a && u_original.u_phase.b == u_mutant.u_phase.b &&
        u_original.u_phase.carry_in == u_mutant.u_phase.carry_in) begin
      assume (u_original.u_phase.sum == u_mutant.u_phase.sum);
    end
    if (u_original.u_mix_tree.operands == u_mutant.u_mix_tree.operands) begin
      assume (u_original.u_mix_tree.sum == u_mutant.u_mix_tree.sum);
      assume (u_original.u_mix_tree.carry == u_mutant.u_mix_tree.carry);
    end
    if (u_original.u_mix_adder.a == u_mutant.u_mix_adder.a && u_original.u_mix_adder.b == u_mutant.u_mix_adder.b &&
        u_original.u_mix_adder.carry_in == u_mutant.u_mix_adder.carry_in) begin
      assume (u_original.u_mix_adder.sum == u_mutant.u_mix_adder.sum);
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_loop_tie
    always_comb begin
      if (u_original.g_loop[part].u_loop_adder.a == u_mutant.g_loop[part].u_loop_adder.a &&
          u_original.g_loop[part].u_loop_adder.b == u_mutant.g_loop[part].u_loop_adder.b &&
          u_original.g_loop[part].u_loop_adder.carry_in == u_mutant.g_loop[part].u_loop_adder.carry_in) begin
        assume (u_original.g_loop[part].u_loop_adder.sum == u_mutant.g_loop[part].u_loop_adder.sum);
      end
    end
  end

  // Helper invariants. The wrapper's mask flop and the macro's captured mask
  // hold their start value of zero until the first clock edge, and the macro
  // takes the mutated pin at that edge. Until the second edge the macro can
  // then write byte 0 on the mutant side alone, with the start value of the
  // data flop, zero, onto a byte that still holds zero on both sides. Every
  // other flop, latch and memory word agrees between the sides in every step.
  //
  // Only the read data and output registers depend on the memory contents, so
  // the job proves the other registers first and assumes them in the rest.
  // The memory is checked at one word, which the job drives from an $anyconst
  // cell, so the check covers every word. The compare then takes the word at
  // the captured address as equal, which is one instance of that check.
`ifndef CONTROL_SCENARIO
  (* keep *) logic [7:0] word;
  logic [7:0]            read_address;

  assign read_address = u_original.u_mem.u_macro.addr0_reg;

  always_comb begin
    (* part = "memory" *) assert (u_original.u_mem.u_macro.mem[word] == u_mutant.u_mem.u_macro.mem[word]);
    (* part = "read" *) assume (u_original.u_mem.u_macro.mem[read_address] == u_mutant.u_mem.u_macro.mem[read_address]);
    (* part = "registers" *) assert (u_mutant.u_mem.u_macro.wmask0_reg == u_original.u_mem.u_macro.wmask0_reg ||
                                     (u_original.u_mem.u_macro.wmask0_reg == 4'h0 && u_mutant.u_mem.u_macro.wmask0_reg == 4'h1));
    if (u_original.u_mem.wmask0_q != 4'hf) begin
      (* part = "registers" *) assert (u_original.u_mem.wmask0_q == 4'h0 && u_original.u_mem.din0_q == 32'd0);
      (* part = "registers" *) assert (u_original.u_mem.u_macro.wmask0_reg == 4'h0);
    end
    if (u_original.u_mem.u_macro.wmask0_reg != 4'hf) begin
      (* part = "registers" *) assert (u_original.u_mem.u_macro.wmask0_reg == 4'h0 && u_original.u_mem.u_macro.din0_reg == 32'd0);
      (* part = "memory" *) assert (u_original.u_mem.u_macro.mem[word][7:0] == 8'd0);
    end
  end

  always_comb begin
    (* part = "registers" *) assert (u_original.acc == u_mutant.acc);
    (* part = "outputs" *) assert (u_original.blocker == u_mutant.blocker);
    (* part = "registers" *) assert (u_original.cosine == u_mutant.cosine);
    (* part = "registers" *) assert (u_original.estimate == u_mutant.estimate);
    (* part = "registers" *) assert (u_original.fill == u_mutant.fill);
    (* part = "registers" *) assert (u_original.lo_operand == u_mutant.lo_operand);
    (* part = "registers" *) assert (u_original.mix_operand == u_mutant.mix_operand);
    (* part = "registers" *) assert (u_original.mix_sum == u_mutant.mix_sum);
    (* part = "registers" *) assert (u_original.mixed == u_mutant.mixed);
    (* part = "registers" *) assert (u_original.negative_sine == u_mutant.negative_sine);
    (* part = "registers" *) assert (u_original.operand_first == u_mutant.operand_first);
    (* part = "registers" *) assert (u_original.operand_valid == u_mutant.operand_valid);
    (* part = "registers" *) assert (u_original.phase == u_mutant.phase);
    (* part = "registers" *) assert (u_original.read_hit == u_mutant.read_hit);
    (* part = "registers" *) assert (u_original.shift_select == u_mutant.shift_select);
    (* part = "registers" *) assert (u_original.sine == u_mutant.sine);
    (* part = "registers" *) assert (u_original.step == u_mutant.step);
    (* part = "registers" *) assert (u_original.step_run == u_mutant.step_run);
    (* part = "registers" *) assert (u_original.write_pointer == u_mutant.write_pointer);
    (* part = "registers" *) assert (u_original.u_cg_frame.u_cell.u_gate.enable == u_mutant.u_cg_frame.u_cell.u_gate.enable);
    (* part = "registers" *) assert (u_original.u_mem.csb0_q == u_mutant.u_mem.csb0_q);
    (* part = "registers" *) assert (u_original.u_mem.web0_q == u_mutant.u_mem.web0_q);
    (* part = "registers" *) assert (u_original.u_mem.wmask0_q == u_mutant.u_mem.wmask0_q);
    (* part = "registers" *) assert (u_original.u_mem.addr0_q == u_mutant.u_mem.addr0_q);
    (* part = "registers" *) assert (u_original.u_mem.din0_q == u_mutant.u_mem.din0_q);
    (* part = "outputs" *) assert (u_original.u_mem.rdata0 == u_mutant.u_mem.rdata0);
    (* part = "registers" *) assert (u_original.u_mem.u_macro.csb0_reg == u_mutant.u_mem.u_macro.csb0_reg);
    (* part = "registers" *) assert (u_original.u_mem.u_macro.web0_reg == u_mutant.u_mem.u_macro.web0_reg);
    (* part = "registers" *) assert (u_original.u_mem.u_macro.addr0_reg == u_mutant.u_mem.u_macro.addr0_reg);
    (* part = "registers" *) assert (u_original.u_mem.u_macro.din0_reg == u_mutant.u_mem.u_macro.din0_reg);
    (* part = "outputs" *) assert (u_original.u_mem.u_macro.dout0 == u_mutant.u_mem.u_macro.dout0);
  end
`endif

  // Scenario of the negative control only: a steady sample stream
`ifdef CONTROL_SCENARIO
  always_comb begin
    assume (rst_n && !scan_en && rx_valid);
  end
`endif

endmodule
