// Unit clock enable mutant miter, reference former and lanes

module frame_units_miter #(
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
  input  logic [31:0]            blocker,
  input  logic [15:0]            env,
  input  logic [1:0]             error_sign,
  input  logic                   error_load,
  input  logic [1:0]             error_tag
);

  // Both sides on the same inputs
  logic [LANES-1:0][65:0] lane_sum_original;
  logic [LANES-1:0][31:0] lane_win_rdata_original;
  logic                   win_done_original;
  logic                   win_err_original;
  logic [31:0]            win_rdata_original;
  logic [LANES-1:0][65:0] lane_sum_mutant;
  logic [LANES-1:0][31:0] lane_win_rdata_mutant;
  logic                   win_done_mutant;
  logic                   win_err_mutant;
  logic [31:0]            win_rdata_mutant;

  frame_units_side #(
    .LANES  (LANES),
    .MUTANT (1'b0)
  ) u_original (
    .lane_sum       (lane_sum_original),
    .lane_win_rdata (lane_win_rdata_original),
    .win_done       (win_done_original),
    .win_err        (win_err_original),
    .win_rdata      (win_rdata_original),
    .*
  );

  frame_units_side #(
    .LANES  (LANES),
    .MUTANT (1'b1)
  ) u_mutant (
    .lane_sum       (lane_sum_mutant),
    .lane_win_rdata (lane_win_rdata_mutant),
    .win_done       (win_done_mutant),
    .win_err        (win_err_mutant),
    .win_rdata      (win_rdata_mutant),
    .*
  );

  // Each check names its part, and the job proves the parts in turn: the
  // invariants of each side, the frame copies and clock gates, the reference
  // former, each lane and last these outputs. A part assumes only the parts
  // proven before it, and a lane part leaves the other lanes out of its model.

  // Compare the outputs that leave the gated units in every step
  always_comb begin
    (* part = "outputs" *) assert (lane_sum_original == lane_sum_mutant);
    (* part = "outputs" *) assert (lane_win_rdata_original == lane_win_rdata_mutant);
    (* part = "outputs" *) assert (win_done_original == win_done_mutant);
    (* part = "outputs" *) assert (win_err_original == win_err_mutant);
    (* part = "outputs" *) assert (win_rdata_original == win_rdata_mutant);
  end

  // Give equal sums for equal inputs
  always_comb begin
    if (u_original.u_ref.u_tree.operands == u_mutant.u_ref.u_tree.operands) begin
      (* part = "tie" *) assume (u_original.u_ref.u_tree.sum == u_mutant.u_ref.u_tree.sum);
      (* part = "tie" *) assume (u_original.u_ref.u_tree.carry == u_mutant.u_ref.u_tree.carry);
    end
    if (u_original.u_ref.u_product.a == u_mutant.u_ref.u_product.a &&
        u_original.u_ref.u_product.b == u_mutant.u_ref.u_product.b &&
        u_original.u_ref.u_product.carry_in == u_mutant.u_ref.u_product.carry_in) begin
      (* part = "tie" *) assume (u_original.u_ref.u_product.sum == u_mutant.u_ref.u_product.sum);
    end
    if (u_original.u_ref.u_deviation.a == u_mutant.u_ref.u_deviation.a &&
        u_original.u_ref.u_deviation.b == u_mutant.u_ref.u_deviation.b &&
        u_original.u_ref.u_deviation.carry_in == u_mutant.u_ref.u_deviation.carry_in) begin
      (* part = "tie" *) assume (u_original.u_ref.u_deviation.sum == u_mutant.u_ref.u_deviation.sum);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_tie
    always_comb begin
      if (u_original.g_lane[lane].u_lane.u_tree_i.operands == u_mutant.g_lane[lane].u_lane.u_tree_i.operands) begin
        (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_tree_i.sum == u_mutant.g_lane[lane].u_lane.u_tree_i.sum);
        (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_tree_i.carry == u_mutant.g_lane[lane].u_lane.u_tree_i.carry);
      end
      if (u_original.g_lane[lane].u_lane.u_tree_q.operands == u_mutant.g_lane[lane].u_lane.u_tree_q.operands) begin
        (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_tree_q.sum == u_mutant.g_lane[lane].u_lane.u_tree_q.sum);
        (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_tree_q.carry == u_mutant.g_lane[lane].u_lane.u_tree_q.carry);
      end
      if (u_original.g_lane[lane].u_lane.u_product_i.a == u_mutant.g_lane[lane].u_lane.u_product_i.a &&
          u_original.g_lane[lane].u_lane.u_product_i.b == u_mutant.g_lane[lane].u_lane.u_product_i.b &&
          u_original.g_lane[lane].u_lane.u_product_i.carry_in == u_mutant.g_lane[lane].u_lane.u_product_i.carry_in) begin
        (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_product_i.sum == u_mutant.g_lane[lane].u_lane.u_product_i.sum);
      end
      if (u_original.g_lane[lane].u_lane.u_product_q.a == u_mutant.g_lane[lane].u_lane.u_product_q.a &&
          u_original.g_lane[lane].u_lane.u_product_q.b == u_mutant.g_lane[lane].u_lane.u_product_q.b &&
          u_original.g_lane[lane].u_lane.u_product_q.carry_in == u_mutant.g_lane[lane].u_lane.u_product_q.carry_in) begin
        (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_product_q.sum == u_mutant.g_lane[lane].u_lane.u_product_q.sum);
      end
      if (u_original.g_lane[lane].u_lane.u_acc_i.a == u_mutant.g_lane[lane].u_lane.u_acc_i.a &&
          u_original.g_lane[lane].u_lane.u_acc_i.b == u_mutant.g_lane[lane].u_lane.u_acc_i.b &&
          u_original.g_lane[lane].u_lane.u_acc_i.carry_in == u_mutant.g_lane[lane].u_lane.u_acc_i.carry_in) begin
        (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_acc_i.sum == u_mutant.g_lane[lane].u_lane.u_acc_i.sum);
      end
      if (u_original.g_lane[lane].u_lane.u_acc_q.a == u_mutant.g_lane[lane].u_lane.u_acc_q.a &&
          u_original.g_lane[lane].u_lane.u_acc_q.b == u_mutant.g_lane[lane].u_lane.u_acc_q.b &&
          u_original.g_lane[lane].u_lane.u_acc_q.carry_in == u_mutant.g_lane[lane].u_lane.u_acc_q.carry_in) begin
        (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_acc_q.sum == u_mutant.g_lane[lane].u_lane.u_acc_q.sum);
      end
      if (u_original.g_lane[lane].u_lane.u_pair_sum.a == u_mutant.g_lane[lane].u_lane.u_pair_sum.a &&
          u_original.g_lane[lane].u_lane.u_pair_sum.b == u_mutant.g_lane[lane].u_lane.u_pair_sum.b &&
          u_original.g_lane[lane].u_lane.u_pair_sum.carry_in == u_mutant.g_lane[lane].u_lane.u_pair_sum.carry_in) begin
        (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_pair_sum.sum == u_mutant.g_lane[lane].u_lane.u_pair_sum.sum);
      end
      if (u_original.g_lane[lane].u_lane.u_pair_difference.a == u_mutant.g_lane[lane].u_lane.u_pair_difference.a &&
          u_original.g_lane[lane].u_lane.u_pair_difference.b == u_mutant.g_lane[lane].u_lane.u_pair_difference.b &&
          u_original.g_lane[lane].u_lane.u_pair_difference.carry_in == u_mutant.g_lane[lane].u_lane.u_pair_difference.carry_in) begin
        (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_pair_difference.sum == u_mutant.g_lane[lane].u_lane.u_pair_difference.sum);
      end
      if (u_original.g_lane[lane].u_lane.u_biased_i.a == u_mutant.g_lane[lane].u_lane.u_biased_i.a &&
          u_original.g_lane[lane].u_lane.u_biased_i.b == u_mutant.g_lane[lane].u_lane.u_biased_i.b &&
          u_original.g_lane[lane].u_lane.u_biased_i.carry_in == u_mutant.g_lane[lane].u_lane.u_biased_i.carry_in) begin
        (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_biased_i.sum == u_mutant.g_lane[lane].u_lane.u_biased_i.sum);
      end
      if (u_original.g_lane[lane].u_lane.u_biased_q.a == u_mutant.g_lane[lane].u_lane.u_biased_q.a &&
          u_original.g_lane[lane].u_lane.u_biased_q.b == u_mutant.g_lane[lane].u_lane.u_biased_q.b &&
          u_original.g_lane[lane].u_lane.u_biased_q.carry_in == u_mutant.g_lane[lane].u_lane.u_biased_q.carry_in) begin
        (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_biased_q.sum == u_mutant.g_lane[lane].u_lane.u_biased_q.sum);
      end
      if (u_original.g_lane[lane].u_lane.u_sum_i.a == u_mutant.g_lane[lane].u_lane.u_sum_i.a &&
          u_original.g_lane[lane].u_lane.u_sum_i.b == u_mutant.g_lane[lane].u_lane.u_sum_i.b &&
          u_original.g_lane[lane].u_lane.u_sum_i.carry_in == u_mutant.g_lane[lane].u_lane.u_sum_i.carry_in) begin
        (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_sum_i.sum == u_mutant.g_lane[lane].u_lane.u_sum_i.sum);
      end
      if (u_original.g_lane[lane].u_lane.u_sum_q.a == u_mutant.g_lane[lane].u_lane.u_sum_q.a &&
          u_original.g_lane[lane].u_lane.u_sum_q.b == u_mutant.g_lane[lane].u_lane.u_sum_q.b &&
          u_original.g_lane[lane].u_lane.u_sum_q.carry_in == u_mutant.g_lane[lane].u_lane.u_sum_q.carry_in) begin
        (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_sum_q.sum == u_mutant.g_lane[lane].u_lane.u_sum_q.sum);
      end
    end
  end

  // Require the same memory accesses on both sides, in the same order, and
  // give equal reads. The mutant can fall one port 0 write behind, the last
  // write of a sweep that ends in cancel mode, which then waits in its
  // wrapper until the lane clock runs again. That write must be the one the
  // original performed, and neither side reads in between.
  localparam logic [44:0] SweepWrite = {1'b0, 4'hf, 8'hff, 32'd0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_memory
    logic [1:0] behind;
    logic       clock_alone;

    assign behind = u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.count0 -
                    u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.count0;
    assign clock_alone = u_original.g_lane[lane].lane_clk && !u_mutant.g_lane[lane].lane_clk;

    always_comb begin
      (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.read_data0 ==
                                              u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.read_data0);
      (* part = "tie", lane = lane *) assume (u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.read_data1 ==
                                              u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.read_data1);
      (* part = "lane", lane = lane *) assert (behind == 2'd0 || behind == 2'd1);
      if (behind == 2'd0) begin
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.record0 ==
                                                 u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.record0);
      end
      if (behind != 2'd0 && u_mutant.g_lane[lane].lane_clk && !u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb0_reg) begin
        (* part = "lane", lane = lane *) assert (u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.pending0 ==
                                                 u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.record0);
      end
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.access1 ==
                                               u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.access1);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.record1 ==
                                               u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.record1);
    end

    // Helper invariants of the port 0 order
`ifndef CONTROL_SCENARIO
    always_comb begin
      if (behind == 2'd0 && !clock_alone) begin
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.csb0_q == u_mutant.g_lane[lane].u_lane.u_mem.csb0_q);
        if (!u_original.g_lane[lane].u_lane.u_mem.csb0_q) begin
          (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.web0_q == u_mutant.g_lane[lane].u_lane.u_mem.web0_q);
          (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.wmask0_q == u_mutant.g_lane[lane].u_lane.u_mem.wmask0_q);
          (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.addr0_q == u_mutant.g_lane[lane].u_lane.u_mem.addr0_q);
          (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.din0_q == u_mutant.g_lane[lane].u_lane.u_mem.din0_q);
        end
        if (u_original.g_lane[lane].lane_clk) begin
          (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb0_reg ==
                                                   u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb0_reg);
          if (!u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb0_reg) begin
            (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.pending0 ==
                                                     u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.pending0);
          end
        end
      end
      // Check the wrappers at an edge of the original alone. The gap before
      // it starts no window access and has none in flight, so the original
      // takes no new access at that edge. Its macro can take only the late
      // sweep write, while the mutant's macro still holds the write before it.
      if (clock_alone) begin
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb1_reg);
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.csb0_q && u_original.g_lane[lane].u_lane.u_mem.g_port1.csb1_q);
        (* part = "lane", lane = lane *) assert (u_original.win_flight == 4'd0);
        if (behind == 2'd0 && u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb0_reg) begin
          (* part = "lane", lane = lane *) assert (u_mutant.g_lane[lane].u_lane.u_mem.csb0_q);
        end
      end
      if (clock_alone && !u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb0_reg) begin
        (* part = "lane", lane = lane *) assert (behind == 2'd0 && u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.pending0 == SweepWrite);
        (* part = "lane", lane = lane *) assert (!u_mutant.g_lane[lane].u_lane.u_mem.csb0_q && u_mutant.g_lane[lane].sweep_write_q);
        (* part = "lane", lane = lane *) assert (u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb0_reg ||
                                                 u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.pending0 != SweepWrite);
      end
      if (behind != 2'd0) begin
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.record0 == SweepWrite);
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb1_reg);
        (* part = "lane", lane = lane *) assert (!(u_original.g_lane[lane].lane_clk && !u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb0_reg));
        (* part = "lane", lane = lane *) assert ((!u_mutant.g_lane[lane].lane_clk && !u_mutant.g_lane[lane].u_lane.u_mem.csb0_q && u_mutant.g_lane[lane].sweep_write_q) ||
                                                 (u_mutant.g_lane[lane].lane_clk && !u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb0_reg &&
                                                  u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.pending0 == SweepWrite));
      end

      // Check where the late write waits. Until the mutant's lane clock runs
      // again no frame, drain or sweep has come, and both wrappers are idle
      // but for the late write. At that edge both wrappers take the same new
      // access, a window access for example, while the mutant's macro takes
      // the late write and no read.
      if (behind != 2'd0 && !u_mutant.g_lane[lane].lane_clk) begin
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.csb0_q && u_original.drain_count == 5'd0 && !u_original.sweep &&
                                                 !u_original.busy_cancel);
        (* part = "lane", lane = lane *) assert (u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb0_reg ||
                                                 u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.pending0 != SweepWrite);
        (* part = "lane", lane = lane *) assert (u_mutant.g_lane[lane].u_lane.u_mem.g_port1.csb1_q);
      end
      if (behind != 2'd0 && u_mutant.g_lane[lane].lane_clk) begin
        (* part = "lane", lane = lane *) assert (u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb1_reg);
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.csb0_q == u_mutant.g_lane[lane].u_lane.u_mem.csb0_q);
        if (!u_original.g_lane[lane].u_lane.u_mem.csb0_q) begin
          (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.web0_q == u_mutant.g_lane[lane].u_lane.u_mem.web0_q);
          (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.wmask0_q == u_mutant.g_lane[lane].u_lane.u_mem.wmask0_q);
          (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.addr0_q == u_mutant.g_lane[lane].u_lane.u_mem.addr0_q);
          (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.din0_q == u_mutant.g_lane[lane].u_lane.u_mem.din0_q);
        end
      end
    end
`endif
  end

  // Helper invariants. The two frame copies see the same inputs and agree in
  // every register. An edge of the original side alone comes in a gap or at the
  // frame start that ends one, and meets an empty pipeline. The reference former
  // then shifts its line once more, and the registers that load at every edge
  // drift apart. Each of them holds the same value on both sides wherever the
  // tap it carries is valid, and the line agrees wherever it is valid in cancel
  // mode past the first cycle of a start frame.
`ifndef CONTROL_SCENARIO
  always_comb begin
    (* part = "frame" *) assert (u_original.g_original.u_frame.rst_in_q == u_mutant.g_mutant.u_frame.rst_in_q);
    (* part = "frame" *) assert (u_original.g_original.u_frame.rx_valid_q == u_mutant.g_mutant.u_frame.rx_valid_q);
    (* part = "frame" *) assert (u_original.g_original.u_frame.agc_gain_q == u_mutant.g_mutant.u_frame.agc_gain_q);
    (* part = "frame" *) assert (u_original.g_original.u_frame.core_rst == u_mutant.g_mutant.u_frame.core_rst);
    (* part = "frame" *) assert (u_original.g_original.u_frame.frame_busy == u_mutant.g_mutant.u_frame.frame_busy);
    (* part = "frame" *) assert (u_original.g_original.u_frame.frame_cycle == u_mutant.g_mutant.u_frame.frame_cycle);
    (* part = "frame" *) assert (u_original.g_original.u_frame.unit_cycle == u_mutant.g_mutant.u_frame.unit_cycle);
    (* part = "frame" *) assert (u_original.g_original.u_frame.head_age == u_mutant.g_mutant.u_frame.head_age);
    (* part = "frame" *) assert (u_original.g_original.u_frame.frame_number == u_mutant.g_mutant.u_frame.frame_number);
    (* part = "frame" *) assert (u_original.g_original.u_frame.queue_gain == u_mutant.g_mutant.u_frame.queue_gain);
    (* part = "frame" *) assert (u_original.g_original.u_frame.queue_stamp == u_mutant.g_mutant.u_frame.queue_stamp);
    (* part = "frame" *) assert (u_original.g_original.u_frame.queue_count == u_mutant.g_mutant.u_frame.queue_count);
    (* part = "frame" *) assert (u_original.g_original.u_frame.last_gain == u_mutant.g_mutant.u_frame.last_gain);
    (* part = "frame" *) assert (u_original.g_original.u_frame.hold == u_mutant.g_mutant.u_frame.hold);
    (* part = "frame" *) assert (u_original.g_original.u_frame.bank == u_mutant.g_mutant.u_frame.bank);
    (* part = "frame" *) assert (u_original.g_original.u_frame.cancel == u_mutant.g_mutant.u_frame.cancel);
    (* part = "frame" *) assert (u_original.g_original.u_frame.cancel_start == u_mutant.g_mutant.u_frame.cancel_start);
    (* part = "frame" *) assert (u_original.g_original.u_frame.adapt == u_mutant.g_mutant.u_frame.adapt);
    (* part = "frame" *) assert (u_original.g_original.u_frame.tx_delay == u_mutant.g_mutant.u_frame.tx_delay);
    (* part = "frame" *) assert (u_original.g_original.u_frame.rx_delay == u_mutant.g_mutant.u_frame.rx_delay);
    (* part = "frame" *) assert (u_original.g_original.u_frame.blk_delay == u_mutant.g_mutant.u_frame.blk_delay);
    (* part = "frame" *) assert (u_original.g_original.u_frame.tx_shift == u_mutant.g_mutant.u_frame.tx_shift);
    (* part = "frame" *) assert (u_original.g_original.u_frame.ref_shift == u_mutant.g_mutant.u_frame.ref_shift);
    (* part = "frame" *) assert (u_original.g_original.u_frame.est_shift == u_mutant.g_mutant.u_frame.est_shift);
    (* part = "frame" *) assert (u_original.g_original.u_frame.mu_shift == u_mutant.g_mutant.u_frame.mu_shift);
    (* part = "frame" *) assert (u_original.g_original.u_frame.blk_shift == u_mutant.g_mutant.u_frame.blk_shift);
    (* part = "frame" *) assert (u_original.g_original.u_frame.nco_freq == u_mutant.g_mutant.u_frame.nco_freq);
    (* part = "frame" *) assert (u_original.g_original.u_frame.sweep == u_mutant.g_mutant.u_frame.sweep);
    (* part = "frame" *) assert (u_original.g_original.u_frame.sweep_addr == u_mutant.g_mutant.u_frame.sweep_addr);
    (* part = "frame" *) assert (u_original.g_original.u_frame.drain_count == u_mutant.g_mutant.u_frame.drain_count);
    (* part = "frame" *) assert (u_original.g_original.u_frame.win_seen == u_mutant.g_mutant.u_frame.win_seen);
    (* part = "frame" *) assert (u_original.g_original.u_frame.win_flight == u_mutant.g_mutant.u_frame.win_flight);
    (* part = "frame" *) assert (u_original.g_original.u_frame.win_write_q == u_mutant.g_mutant.u_frame.win_write_q);
    (* part = "frame" *) assert (u_original.g_original.u_frame.win_lane == u_mutant.g_mutant.u_frame.win_lane);
    (* part = "frame" *) assert (u_original.g_original.u_frame.win_addr == u_mutant.g_mutant.u_frame.win_addr);
    (* part = "frame" *) assert (u_original.g_original.u_frame.win_wdata == u_mutant.g_mutant.u_frame.win_wdata);
    (* part = "frame" *) assert (u_original.g_original.u_frame.win_wmask == u_mutant.g_mutant.u_frame.win_wmask);
    (* part = "frame" *) assert (u_original.g_original.u_frame.win_reply == u_mutant.g_mutant.u_frame.win_reply);
    (* part = "frame" *) assert (u_original.g_original.u_frame.win_done_q == u_mutant.g_mutant.u_frame.win_done_q);
    (* part = "frame" *) assert (u_original.g_original.u_frame.win_err == u_mutant.g_mutant.u_frame.win_err);
    (* part = "outputs" *) assert (u_original.g_original.u_frame.win_rdata == u_mutant.g_mutant.u_frame.win_rdata);
    (* part = "frame" *) assert (u_original.g_original.u_frame.lanes_busy_q == u_mutant.g_mutant.u_frame.lanes_busy_q);
    (* part = "frame" *) assert (u_original.g_original.u_frame.event_q == u_mutant.g_mutant.u_frame.event_q);
    (* part = "frame" *) assert (u_original.g_original.u_frame.event_out == u_mutant.g_mutant.u_frame.event_out);
  end

  // Check the gated clocks. The original's clock gate latch holds the enable
  // alone only while the clock is low in a gap, or while it is high after an
  // edge there, and only then is its gated clock high alone.
  logic gap;
  logic alone_allowed;

  assign gap = u_original.cancel && !u_original.frame_busy && !u_original.draining && !u_original.sweep && !u_original.core_rst &&
               !(u_original.frame_go && u_original.g_original.u_frame.cancel_next) && !scan_en;
  assign alone_allowed = !u_original.sweep && !u_original.draining &&
                         ((u_original.cancel && !u_original.frame_busy) ||
                          (u_original.frame_busy && !u_original.cancel && u_original.frame_cycle == 4'd0 && !u_original.core_rst));

  always_comb begin
    if (u_mutant.u_cg_ref.u_cell.u_gate.enable) begin
      (* part = "frame" *) assert (u_original.u_cg_ref.u_cell.u_gate.enable);
    end
    if (u_original.u_cg_ref.u_cell.u_gate.enable && !u_mutant.u_cg_ref.u_cell.u_gate.enable) begin
      (* part = "frame" *) assert (clk ? alone_allowed : gap);
    end
    if (u_mutant.ref_clk) begin
      (* part = "frame" *) assert (u_original.ref_clk);
    end
    if (u_original.ref_clk && !u_mutant.ref_clk) begin
      (* part = "frame" *) assert (alone_allowed);
    end
  end

  // Check the reference former
  localparam int Positions = 16 * LANES + 1;

  logic line_agrees;

  always_comb begin
    line_agrees = 1'b1;
    for (int position = 0; position < Positions; position++) begin
      line_agrees &= u_original.u_ref.line_valid[position] == u_mutant.u_ref.line_valid[position];
      line_agrees &= !u_original.u_ref.line_valid[position] || u_original.u_ref.line[position] == u_mutant.u_ref.line[position];
    end
    (* part = "reference" *) assert (line_agrees || !u_original.cancel || (u_original.cancel_start && u_original.frame_busy && u_original.unit_cycle == 4'd0));
    (* part = "reference" *) assert (u_original.u_ref.x_next == u_mutant.u_ref.x_next);
    // The envelope means and held operands load only in a cancel frame or
    // a core reset, where both reference clocks run, so they never differ
    (* part = "reference" *) assert (u_original.u_ref.env_mean == u_mutant.u_ref.env_mean);
    (* part = "reference" *) assert (u_original.u_ref.env_fast == u_mutant.u_ref.env_fast);
    (* part = "reference" *) assert (u_original.u_ref.env_count == u_mutant.u_ref.env_count);
    (* part = "reference" *) assert (u_original.u_ref.blocker_held == u_mutant.u_ref.blocker_held);
    (* part = "reference" *) assert (u_original.u_ref.env_held == u_mutant.u_ref.env_held);
    (* part = "reference" *) assert (u_original.u_ref.deviation_held == u_mutant.u_ref.deviation_held);
    (* part = "reference" *) assert (u_original.u_ref.update_operand == u_mutant.u_ref.update_operand);
    if (u_original.busy_cancel) begin
      (* part = "reference" *) assert (u_original.u_ref.save_sum == u_mutant.u_ref.save_sum && u_original.u_ref.save_carry == u_mutant.u_ref.save_carry);
      if (u_original.unit_cycle != 4'd0) begin
        (* part = "reference" *) assert (u_original.u_ref.product == u_mutant.u_ref.product);
      end
    end
  end

  // Check each lane: its clock, the registers that load only for a valid
  // tap, and the stages under their valid bits
  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
    always_comb begin
      if (u_mutant.g_lane[lane].u_cg.u_cell.u_gate.enable) begin
        (* part = "frame", lane = lane *) assert (u_original.g_lane[lane].u_cg.u_cell.u_gate.enable);
      end
      if (u_original.g_lane[lane].u_cg.u_cell.u_gate.enable && !u_mutant.g_lane[lane].u_cg.u_cell.u_gate.enable) begin
        (* part = "frame", lane = lane *) assert (clk ? alone_allowed : gap);
      end
      if (u_mutant.g_lane[lane].lane_clk) begin
        (* part = "frame", lane = lane *) assert (u_original.g_lane[lane].lane_clk);
      end
      if (u_original.g_lane[lane].lane_clk && !u_mutant.g_lane[lane].lane_clk) begin
        (* part = "frame", lane = lane *) assert (alone_allowed);
      end
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.tap_valid == u_mutant.g_lane[lane].u_lane.tap_valid);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.near_valid == u_mutant.g_lane[lane].u_lane.near_valid);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.acc_i == u_mutant.g_lane[lane].u_lane.acc_i);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.acc_q == u_mutant.g_lane[lane].u_lane.acc_q);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.held_swap == u_mutant.g_lane[lane].u_lane.held_swap);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.held_neg_i == u_mutant.g_lane[lane].u_lane.held_neg_i);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.held_neg_q == u_mutant.g_lane[lane].u_lane.held_neg_q);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.held_adapt == u_mutant.g_lane[lane].u_lane.held_adapt);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.held_bank == u_mutant.g_lane[lane].u_lane.held_bank);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.held_mu == u_mutant.g_lane[lane].u_lane.held_mu);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.held_bias_i == u_mutant.g_lane[lane].u_lane.held_bias_i);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.held_bias_q == u_mutant.g_lane[lane].u_lane.held_bias_q);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.rdata1 == u_mutant.g_lane[lane].u_lane.u_mem.rdata1);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.dout1 == u_mutant.g_lane[lane].u_lane.u_mem.dout1);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.g_port1.csb1_q == u_mutant.g_lane[lane].u_lane.u_mem.g_port1.csb1_q);
      (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb1_reg == u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb1_reg);
      if (!u_original.g_lane[lane].u_lane.u_mem.g_port1.csb1_q) begin
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.g_port1.addr1_q == u_mutant.g_lane[lane].u_lane.u_mem.g_port1.addr1_q);
      end
      if (!u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.csb1_reg) begin
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.addr1_reg == u_mutant.g_lane[lane].u_lane.u_mem.u_macro.u_stand_in.addr1_reg);
      end
      for (int stage = 1; stage <= 10; stage++) begin
        if (u_original.g_lane[lane].u_lane.tap_valid[stage]) begin
          (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.tap_index[stage] == u_mutant.g_lane[lane].u_lane.tap_index[stage]);
        end
      end
      if (u_original.g_lane[lane].u_lane.tap_valid[1] || (u_original.g_lane[lane].u_lane.tap_valid[2] && u_original.g_lane[lane].u_lane.tap_index[2] != 4'd15)) begin
        (* part = "lane", lane = lane *) assert (u_original.filter_operand[lane] == u_mutant.filter_operand[lane]);
      end
      if (u_original.g_lane[lane].u_lane.tap_valid[2] || (u_original.g_lane[lane].u_lane.tap_valid[3] && u_original.g_lane[lane].u_lane.tap_index[3] != 4'd15)) begin
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.filter_d1 == u_mutant.g_lane[lane].u_lane.filter_d1);
      end
      if (u_original.g_lane[lane].u_lane.tap_valid[3]) begin
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.digits_i == u_mutant.g_lane[lane].u_lane.digits_i);
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.digits_q == u_mutant.g_lane[lane].u_lane.digits_q);
      end
      if (u_original.g_lane[lane].u_lane.tap_valid[4]) begin
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.save_sum_i == u_mutant.g_lane[lane].u_lane.save_sum_i);
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.save_carry_i == u_mutant.g_lane[lane].u_lane.save_carry_i);
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.save_sum_q == u_mutant.g_lane[lane].u_lane.save_sum_q);
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.save_carry_q == u_mutant.g_lane[lane].u_lane.save_carry_q);
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.update_held == u_mutant.g_lane[lane].u_lane.update_held);
      end
      if (u_original.g_lane[lane].u_lane.tap_valid[5]) begin
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.product_i == u_mutant.g_lane[lane].u_lane.product_i);
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.product_q == u_mutant.g_lane[lane].u_lane.product_q);
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.acc_first == u_mutant.g_lane[lane].u_lane.acc_first);
      end
      for (int stage = 4; stage <= 10; stage++) begin
        if (u_original.g_lane[lane].u_lane.tap_valid[stage]) begin
          (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.word_d[stage] == u_mutant.g_lane[lane].u_lane.word_d[stage]);
        end
      end
      for (int stage = 5; stage <= 9; stage++) begin
        if (u_original.g_lane[lane].u_lane.tap_valid[stage]) begin
          (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.pair_d[stage] == u_mutant.g_lane[lane].u_lane.pair_d[stage]);
        end
      end
      if (u_original.g_lane[lane].u_lane.tap_valid[10]) begin
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.step_sum_i == u_mutant.g_lane[lane].u_lane.step_sum_i);
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.step_sum_q == u_mutant.g_lane[lane].u_lane.step_sum_q);
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.step_mu == u_mutant.g_lane[lane].u_lane.step_mu);
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.write_addr == u_mutant.g_lane[lane].u_lane.write_addr);
      end
      if (u_original.g_lane[lane].u_lane.near_valid) begin
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.near_addr == u_mutant.g_lane[lane].u_lane.near_addr);
        (* part = "lane", lane = lane *) assert (u_original.g_lane[lane].u_lane.near_word == u_mutant.g_lane[lane].u_lane.near_word);
      end
    end
  end
`endif

  // Scenario of the negative control only: a steady sample stream, with the
  // cancel enable left free so that cancel mode can end
`ifdef CONTROL_SCENARIO
  always_comb begin
    (* part = "scenario" *) assume (rst_n && !scan_en && rx_valid && !reg_rst_active && !win_req_toggle && agc_gain == 4'd0);
    (* part = "scenario" *) assume (!tx_miss && !tx_double && cfg_rx_delay == 9'd1 && cfg_ref_shift == 5'd4 && cfg_mu_shift == 4'd2);
    (* part = "scenario" *) assume (blocker == 32'h0400_0c00 && env == 16'h1234 && error_sign == 2'b01 && !error_load && error_tag == 2'd0);
  end
`endif

endmodule
