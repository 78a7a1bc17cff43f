// Unit clock enable mutant miter, TX envelope

module frame_tx_miter #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   rx_valid,
  input  logic [3:0]             agc_gain,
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
  input  logic                   tx_valid,
  input  logic [31:0]            tx_data,
  input  logic [511:0]           tx_taps
);

  // Both sides on the same inputs
  logic [15:0] env_original;
  logic        tx_miss_original;
  logic        tx_double_original;
  logic [15:0] env_mutant;
  logic        tx_miss_mutant;
  logic        tx_double_mutant;

  frame_tx_side #(
    .LANES  (LANES),
    .MUTANT (1'b0)
  ) u_original (
    .env       (env_original),
    .tx_miss   (tx_miss_original),
    .tx_double (tx_double_original),
    .*
  );

  frame_tx_side #(
    .LANES  (LANES),
    .MUTANT (1'b1)
  ) u_mutant (
    .env       (env_mutant),
    .tx_miss   (tx_miss_mutant),
    .tx_double (tx_double_mutant),
    .*
  );

  // Compare the outputs of the TX envelope in every step
  always_comb begin
    assert (env_original == env_mutant);
    assert (tx_miss_original == tx_miss_mutant);
    assert (tx_double_original == tx_double_mutant);
  end

  // Helper invariants, proven with the rest. The two frame copies see the
  // same inputs and agree in every register. The TX registers agree as well,
  // those that an edge of one side alone can change only under the valid bit
  // that marks them as used.
`ifndef CONTROL_SCENARIO
  always_comb begin
    assert (u_original.g_original.u_frame.rst_in_q == u_mutant.g_mutant.u_frame.rst_in_q);
    assert (u_original.g_original.u_frame.rx_valid_q == u_mutant.g_mutant.u_frame.rx_valid_q);
    assert (u_original.g_original.u_frame.agc_gain_q == u_mutant.g_mutant.u_frame.agc_gain_q);
    assert (u_original.g_original.u_frame.core_rst == u_mutant.g_mutant.u_frame.core_rst);
    assert (u_original.g_original.u_frame.frame_busy == u_mutant.g_mutant.u_frame.frame_busy);
    assert (u_original.g_original.u_frame.frame_cycle == u_mutant.g_mutant.u_frame.frame_cycle);
    assert (u_original.g_original.u_frame.unit_cycle == u_mutant.g_mutant.u_frame.unit_cycle);
    assert (u_original.g_original.u_frame.head_age == u_mutant.g_mutant.u_frame.head_age);
    assert (u_original.g_original.u_frame.frame_number == u_mutant.g_mutant.u_frame.frame_number);
    assert (u_original.g_original.u_frame.queue_gain == u_mutant.g_mutant.u_frame.queue_gain);
    assert (u_original.g_original.u_frame.queue_stamp == u_mutant.g_mutant.u_frame.queue_stamp);
    assert (u_original.g_original.u_frame.queue_count == u_mutant.g_mutant.u_frame.queue_count);
    assert (u_original.g_original.u_frame.last_gain == u_mutant.g_mutant.u_frame.last_gain);
    assert (u_original.g_original.u_frame.hold == u_mutant.g_mutant.u_frame.hold);
    assert (u_original.g_original.u_frame.bank == u_mutant.g_mutant.u_frame.bank);
    assert (u_original.g_original.u_frame.cancel == u_mutant.g_mutant.u_frame.cancel);
    assert (u_original.g_original.u_frame.cancel_start == u_mutant.g_mutant.u_frame.cancel_start);
    assert (u_original.g_original.u_frame.adapt == u_mutant.g_mutant.u_frame.adapt);
    assert (u_original.g_original.u_frame.tx_delay == u_mutant.g_mutant.u_frame.tx_delay);
    assert (u_original.g_original.u_frame.rx_delay == u_mutant.g_mutant.u_frame.rx_delay);
    assert (u_original.g_original.u_frame.blk_delay == u_mutant.g_mutant.u_frame.blk_delay);
    assert (u_original.g_original.u_frame.tx_shift == u_mutant.g_mutant.u_frame.tx_shift);
    assert (u_original.g_original.u_frame.ref_shift == u_mutant.g_mutant.u_frame.ref_shift);
    assert (u_original.g_original.u_frame.est_shift == u_mutant.g_mutant.u_frame.est_shift);
    assert (u_original.g_original.u_frame.mu_shift == u_mutant.g_mutant.u_frame.mu_shift);
    assert (u_original.g_original.u_frame.blk_shift == u_mutant.g_mutant.u_frame.blk_shift);
    assert (u_original.g_original.u_frame.nco_freq == u_mutant.g_mutant.u_frame.nco_freq);
    assert (u_original.g_original.u_frame.sweep == u_mutant.g_mutant.u_frame.sweep);
    assert (u_original.g_original.u_frame.sweep_addr == u_mutant.g_mutant.u_frame.sweep_addr);
    assert (u_original.g_original.u_frame.drain_count == u_mutant.g_mutant.u_frame.drain_count);
    assert (u_original.g_original.u_frame.win_seen == u_mutant.g_mutant.u_frame.win_seen);
    assert (u_original.g_original.u_frame.win_flight == u_mutant.g_mutant.u_frame.win_flight);
    assert (u_original.g_original.u_frame.win_write_q == u_mutant.g_mutant.u_frame.win_write_q);
    assert (u_original.g_original.u_frame.win_lane == u_mutant.g_mutant.u_frame.win_lane);
    assert (u_original.g_original.u_frame.win_addr == u_mutant.g_mutant.u_frame.win_addr);
    assert (u_original.g_original.u_frame.win_wdata == u_mutant.g_mutant.u_frame.win_wdata);
    assert (u_original.g_original.u_frame.win_wmask == u_mutant.g_mutant.u_frame.win_wmask);
    assert (u_original.g_original.u_frame.win_reply == u_mutant.g_mutant.u_frame.win_reply);
    assert (u_original.g_original.u_frame.win_done_q == u_mutant.g_mutant.u_frame.win_done_q);
    assert (u_original.g_original.u_frame.win_err == u_mutant.g_mutant.u_frame.win_err);
    assert (u_original.g_original.u_frame.win_rdata == u_mutant.g_mutant.u_frame.win_rdata);
    assert (u_original.g_original.u_frame.lanes_busy_q == u_mutant.g_mutant.u_frame.lanes_busy_q);
    assert (u_original.g_original.u_frame.event_q == u_mutant.g_mutant.u_frame.event_q);
    assert (u_original.g_original.u_frame.event_out == u_mutant.g_mutant.u_frame.event_out);
    assert (u_original.g_original.u_frame.u_cg_start.u_cell.u_gate.enable ==
            u_mutant.g_mutant.u_frame.u_cg_start.u_cell.u_gate.enable);
  end

  always_comb begin
    assert (u_original.u_tx.tx_valid_in == u_mutant.u_tx.tx_valid_in);
    assert (u_original.u_tx.tx_data_in == u_mutant.u_tx.tx_data_in);
    assert (u_original.u_tx.tx_valid_late == u_mutant.u_tx.tx_valid_late);
    assert (u_original.u_tx.tx_data_late == u_mutant.u_tx.tx_data_late);
    assert (u_original.u_tx.frame_go_late == u_mutant.u_tx.frame_go_late);
    assert (u_original.u_tx.frame_seen == u_mutant.u_tx.frame_seen);
    assert (u_original.u_tx.hold_valid == u_mutant.u_tx.hold_valid);
    assert (u_original.u_tx.hold_data == u_mutant.u_tx.hold_data);
    assert (u_original.u_tx.tx_previous == u_mutant.u_tx.tx_previous);
    assert (u_original.u_tx.operand_valid == u_mutant.u_tx.operand_valid);
    assert (u_original.u_tx.part_valid == u_mutant.u_tx.part_valid);
    assert (u_original.u_tx.acc_done == u_mutant.u_tx.acc_done);
    assert (u_original.u_tx.rounded_valid == u_mutant.u_tx.rounded_valid);
    assert (u_original.u_tx.model_valid == u_mutant.u_tx.model_valid);
    assert (u_original.u_tx.square_half == u_mutant.u_tx.square_half);
    assert (u_original.u_tx.square_valid == u_mutant.u_tx.square_valid);
    assert (u_original.u_tx.rounded_i == u_mutant.u_tx.rounded_i);
    assert (u_original.u_tx.rounded_q == u_mutant.u_tx.rounded_q);
    assert (u_original.u_tx.model_i == u_mutant.u_tx.model_i);
    assert (u_original.u_tx.model_q == u_mutant.u_tx.model_q);
    assert (u_original.u_tx.square == u_mutant.u_tx.square);
    assert (u_original.u_tx.env == u_mutant.u_tx.env);
    assert (u_original.u_tx.tap_operand == u_mutant.u_tx.tap_operand);
    assert (u_original.u_tx.sample_operand == u_mutant.u_tx.sample_operand);
    assert (u_original.u_tx.operand_first == u_mutant.u_tx.operand_first);
    assert (u_original.u_tx.operand_last == u_mutant.u_tx.operand_last);
    assert (u_original.u_tx.frame_shift == u_mutant.u_tx.frame_shift);
    assert (u_original.u_tx.window == u_mutant.u_tx.window);
    assert (u_original.u_tx.delayed_sample == u_mutant.u_tx.delayed_sample);
    assert (u_original.u_tx.read_hit == u_mutant.u_tx.read_hit);
    assert (u_original.u_tx.write_pointer == u_mutant.u_tx.write_pointer);
    assert (u_original.u_tx.fill == u_mutant.u_tx.fill);
    assert (u_original.u_tx.u_mem.csb0_q == u_mutant.u_tx.u_mem.csb0_q);
    assert (u_original.u_tx.u_mem.u_macro.u_stand_in.csb0_reg == u_mutant.u_tx.u_mem.u_macro.u_stand_in.csb0_reg);
    assert (u_original.u_tx.u_mem.u_macro.u_stand_in.dout0 == u_mutant.u_tx.u_mem.u_macro.u_stand_in.dout0);
    if (u_original.u_tx.part_valid) begin
      assert (u_original.u_tx.parts == u_mutant.u_tx.parts);
      assert (u_original.u_tx.part_first == u_mutant.u_tx.part_first);
      assert (u_original.u_tx.part_last == u_mutant.u_tx.part_last);
      assert (u_original.u_tx.half_step == u_mutant.u_tx.half_step);
    end
    if ((u_original.u_tx.part_valid && !u_original.u_tx.part_first) || u_original.u_tx.acc_done) begin
      assert (u_original.u_tx.acc_i == u_mutant.u_tx.acc_i && u_original.u_tx.acc_q == u_mutant.u_tx.acc_q);
    end
    if (u_original.busy_cancel && u_original.unit_cycle != 4'd0) begin
      assert (u_original.u_tx.u_mem.rdata0 == u_mutant.u_tx.u_mem.rdata0);
    end
    if (!u_original.u_tx.u_mem.csb0_q) begin
      assert (u_original.u_tx.u_mem.web0_q == u_mutant.u_tx.u_mem.web0_q);
      assert (u_original.u_tx.u_mem.wmask0_q == u_mutant.u_tx.u_mem.wmask0_q);
      assert (u_original.u_tx.u_mem.addr0_q == u_mutant.u_tx.u_mem.addr0_q);
      assert (u_original.u_tx.u_mem.din0_q == u_mutant.u_tx.u_mem.din0_q);
    end
    if (!u_original.u_tx.u_mem.u_macro.u_stand_in.csb0_reg) begin
      assert (u_original.u_tx.u_mem.u_macro.u_stand_in.web0_reg == u_mutant.u_tx.u_mem.u_macro.u_stand_in.web0_reg);
      assert (u_original.u_tx.u_mem.u_macro.u_stand_in.wmask0_reg == u_mutant.u_tx.u_mem.u_macro.u_stand_in.wmask0_reg);
      assert (u_original.u_tx.u_mem.u_macro.u_stand_in.addr0_reg == u_mutant.u_tx.u_mem.u_macro.u_stand_in.addr0_reg);
      assert (u_original.u_tx.u_mem.u_macro.u_stand_in.din0_reg == u_mutant.u_tx.u_mem.u_macro.u_stand_in.din0_reg);
    end
  end

  // Check the two TX clock gates. The original's latch holds the enable
  // alone only while the clock is low in a gap, or while it is high after an
  // edge there.
  logic gap;
  logic alone_allowed;

  assign gap = u_original.cancel && !u_original.frame_busy && !u_original.draining && !u_original.sweep && !u_original.core_rst &&
               !(u_original.frame_go && u_original.g_original.u_frame.cancel_next) && !scan_en;
  assign alone_allowed = !u_original.sweep && !u_original.draining &&
                         ((u_original.cancel && !u_original.frame_busy) ||
                          (u_original.frame_busy && !u_original.cancel && u_original.frame_cycle == 4'd0 && !u_original.core_rst));

  always_comb begin
    if (u_mutant.u_cg_tx.u_cell.u_gate.enable) begin
      assert (u_original.u_cg_tx.u_cell.u_gate.enable);
    end
    if (u_original.u_cg_tx.u_cell.u_gate.enable && !u_mutant.u_cg_tx.u_cell.u_gate.enable) begin
      assert (clk ? alone_allowed : gap);
    end
    if (u_mutant.tx_clk) begin
      assert (u_original.tx_clk);
    end
    if (u_original.tx_clk && !u_mutant.tx_clk) begin
      assert (alone_allowed);
    end
  end
`endif

  // Give equal sums for equal inputs
  for (genvar product = 0; product < 4; product++) begin : g_product_tie
    always_comb begin
      if (u_original.u_tx.g_product[product].u_tree.operands == u_mutant.u_tx.g_product[product].u_tree.operands) begin
        assume (u_original.u_tx.g_product[product].u_tree.sum == u_mutant.u_tx.g_product[product].u_tree.sum);
        assume (u_original.u_tx.g_product[product].u_tree.carry == u_mutant.u_tx.g_product[product].u_tree.carry);
      end
    end
  end

  always_comb begin
    if (u_original.u_tx.u_acc_tree_i.operands == u_mutant.u_tx.u_acc_tree_i.operands) begin
      assume (u_original.u_tx.u_acc_tree_i.sum == u_mutant.u_tx.u_acc_tree_i.sum);
      assume (u_original.u_tx.u_acc_tree_i.carry == u_mutant.u_tx.u_acc_tree_i.carry);
    end
    if (u_original.u_tx.u_acc_tree_q.operands == u_mutant.u_tx.u_acc_tree_q.operands) begin
      assume (u_original.u_tx.u_acc_tree_q.sum == u_mutant.u_tx.u_acc_tree_q.sum);
      assume (u_original.u_tx.u_acc_tree_q.carry == u_mutant.u_tx.u_acc_tree_q.carry);
    end
    if (u_original.u_tx.u_square_tree.operands == u_mutant.u_tx.u_square_tree.operands) begin
      assume (u_original.u_tx.u_square_tree.sum == u_mutant.u_tx.u_square_tree.sum);
      assume (u_original.u_tx.u_square_tree.carry == u_mutant.u_tx.u_square_tree.carry);
    end
    if (u_original.u_tx.u_resolve_i.a == u_mutant.u_tx.u_resolve_i.a &&
        u_original.u_tx.u_resolve_i.b == u_mutant.u_tx.u_resolve_i.b &&
        u_original.u_tx.u_resolve_i.carry_in == u_mutant.u_tx.u_resolve_i.carry_in) begin
      assume (u_original.u_tx.u_resolve_i.sum == u_mutant.u_tx.u_resolve_i.sum);
    end
    if (u_original.u_tx.u_resolve_q.a == u_mutant.u_tx.u_resolve_q.a &&
        u_original.u_tx.u_resolve_q.b == u_mutant.u_tx.u_resolve_q.b &&
        u_original.u_tx.u_resolve_q.carry_in == u_mutant.u_tx.u_resolve_q.carry_in) begin
      assume (u_original.u_tx.u_resolve_q.sum == u_mutant.u_tx.u_resolve_q.sum);
    end
    if (u_original.u_tx.u_magnitude.a == u_mutant.u_tx.u_magnitude.a &&
        u_original.u_tx.u_magnitude.b == u_mutant.u_tx.u_magnitude.b &&
        u_original.u_tx.u_magnitude.carry_in == u_mutant.u_tx.u_magnitude.carry_in) begin
      assume (u_original.u_tx.u_magnitude.sum == u_mutant.u_tx.u_magnitude.sum);
    end
  end

  // Require the same memory accesses on both sides, and give equal reads
  always_comb begin
    assume (u_original.u_tx.u_mem.u_macro.u_stand_in.read_data0 == u_mutant.u_tx.u_mem.u_macro.u_stand_in.read_data0);
    assume (u_original.u_tx.u_mem.u_macro.u_stand_in.read_data1 == u_mutant.u_tx.u_mem.u_macro.u_stand_in.read_data1);
    assert (u_original.u_tx.u_mem.u_macro.u_stand_in.access0 == u_mutant.u_tx.u_mem.u_macro.u_stand_in.access0);
    assert (u_original.u_tx.u_mem.u_macro.u_stand_in.record0 == u_mutant.u_tx.u_mem.u_macro.u_stand_in.record0);
    assert (u_original.u_tx.u_mem.u_macro.u_stand_in.access1 == u_mutant.u_tx.u_mem.u_macro.u_stand_in.access1);
    assert (u_original.u_tx.u_mem.u_macro.u_stand_in.record1 == u_mutant.u_tx.u_mem.u_macro.u_stand_in.record1);
  end

  // Scenario of the negative control only: a steady sample stream, with the
  // cancel enable left free so that cancel mode can end
`ifdef CONTROL_SCENARIO
  always_comb begin
    assume (rst_n && !scan_en && rx_valid && !reg_rst_active && !cfg_adapt && !win_req_toggle && agc_gain == 4'd0);
    assume (cfg_tx_delay == 9'd1 && cfg_rx_delay == 9'd1 && cfg_tx_shift == 5'd8);
    assume (tx_valid && tx_data == 32'h1234_0567 && tx_taps == {16{32'h0100_0080}});
  end
`endif

endmodule
