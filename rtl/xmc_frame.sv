// Frame control

module xmc_frame #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   rx_valid,
  input  logic [3:0]             agc_gain,
  input  logic                   tx_miss,
  input  logic                   tx_double,

  // Configuration levels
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

  // Coefficient window command
  input  logic                   win_req_toggle,
  input  logic                   win_req_write,
  input  logic [2:0]             win_req_lane,
  input  logic [7:0]             win_req_word,
  input  logic [31:0]            win_req_wdata,
  input  logic [3:0]             win_req_wstrb,
  input  logic                   reg_rst_active,
  input  logic [LANES-1:0][31:0] lane_win_rdata,

  // Reset and frame timing
  output logic                   core_rst,
  output logic                   core_rst_next,
  output logic                   frame_go,
  output logic [3:0]             frame_cycle,
  output logic [3:0]             unit_cycle,
  output logic                   frame_busy,
  output logic [1:0]             frame_tag,

  // Frame copy
  output logic                   cancel,
  output logic                   cancel_start,
  output logic                   adapt,
  output logic [3:0]             bank,
  output logic [8:0]             tx_delay,
  output logic [8:0]             rx_delay,
  output logic [7:0]             blk_delay,
  output logic [4:0]             tx_shift,
  output logic [4:0]             ref_shift,
  output logic [4:0]             est_shift,
  output logic [3:0]             mu_shift,
  output logic [3:0]             blk_shift,
  output logic [23:0]            nco_freq,

  // Clearing sweep and window to the lanes
  output logic                   sweep,
  output logic [7:0]             sweep_addr,
  output logic                   win_rd,
  output logic                   win_wr,
  output logic [2:0]             win_lane,
  output logic [7:0]             win_addr,
  output logic [31:0]            win_wdata,
  output logic [3:0]             win_wmask,

  // Clock enables
  output logic                   tx_clock_en,
  output logic                   ref_clock_en,
  output logic [LANES-1:0]       lane_clock_en,

  // Status and window completion
  output logic                   st_cancel,
  output logic                   st_sweep,
  output logic                   st_core_reset,
  output logic                   st_adapt_hold,
  output logic                   st_lanes_busy,
  output logic                   ev_rx_early,
  output logic                   ev_tx_miss,
  output logic                   ev_tx_double,
  output logic                   ev_gain_ovf,
  output logic                   win_done,
  output logic                   win_err,
  output logic [31:0]            win_rdata
);

  // Input flops
  logic       rst_in_q;
  logic       rx_valid_q;
  logic [3:0] agc_gain_q;

  always_ff @(posedge clk) begin
    rst_in_q <= rst_n;
    rx_valid_q <= rx_valid;
    agc_gain_q <= agc_gain;
  end

  // Core reset, one edge after the input flop
  assign core_rst_next = !rst_in_q;

  always_ff @(posedge clk) begin
    core_rst <= core_rst_next;
  end

  // Accept a sample at least 16 edges after the last one
  logic spacing_ok;
  logic rx_early;

  assign spacing_ok = !frame_busy || frame_cycle == 4'd15;
  assign frame_go = rx_valid_q && rst_in_q && spacing_ok;
  assign rx_early = rx_valid_q && rst_in_q && !spacing_ok;

  // A frame can start while core_rst is still high, for the sample taken at
  // the first edge with rst_n high. The reset has cleared the state by then,
  // so the frame start takes priority here and in the frame copy below.
  always_ff @(posedge clk) begin
    if (frame_go) begin
      frame_busy <= 1'b1;
      frame_cycle <= 4'd0;
    end else if (core_rst) begin
      frame_busy <= 1'b0;
      frame_cycle <= 4'd0;
    end else if (frame_busy) begin
      frame_cycle <= frame_cycle + 4'd1;
      if (frame_cycle == 4'd15) begin
        frame_busy <= 1'b0;
      end
    end
  end

  // Count frame cycles for the gated units. The count stays at zero in bypass
  // frames, so that their operand selection does not switch while they are
  // stopped.
  always_ff @(posedge clk) begin
    if (frame_go || core_rst) begin
      unit_cycle <= 4'd0;
    end else if (frame_busy && cancel) begin
      unit_cycle <= frame_cycle + 4'd1;
    end
  end

  // Gate the frame copy clock
  logic start_clock_en;
  logic start_clk;

  assign start_clock_en = frame_go || core_rst;

  xmc_clock_gate u_cg_start (
    .clk         (clk),
    .enable      (start_clock_en),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  // Gain queue, applied and pushed at the frame start
  logic [9:0] frame_number;
  logic [3:0][3:0] queue_gain;
  logic [3:0][9:0] queue_stamp;
  logic [2:0] queue_count;
  logic [3:0] last_gain;
  logic       hold;

  logic [9:0] number_next;
  logic [9:0] delay_frames;
  logic [9:0] head_age;
  logic       apply;
  logic [3:0] bank_next;
  logic [3:0][3:0] gain_next;
  logic [3:0][9:0] stamp_next;
  logic [2:0] count_applied;
  logic [2:0] count_next;
  logic [1:0] push_slot;
  logic       push;
  logic       overflow;
  logic       hold_next;

  // The head's age in the next frame only changes at a frame start, so it is
  // formed a cycle ahead. RX_DELAY is compared in the frame start cycle, for
  // the queue and the RX delay memory to use one value.
  assign number_next = frame_number + 10'd1;

  always_ff @(posedge clk) begin
    head_age <= number_next - queue_stamp[0];
  end

  assign delay_frames = {cfg_rx_delay == 9'd0, cfg_rx_delay};

  always_comb begin
    apply = queue_count != 3'd0 && head_age >= delay_frames;
    bank_next = apply ? queue_gain[0] : bank;

    // remove the applied head
    for (int slot = 0; slot < 4; slot++) begin
      gain_next[slot] = queue_gain[slot];
      stamp_next[slot] = queue_stamp[slot];
      if (apply && slot < 3) begin
        gain_next[slot] = queue_gain[slot+1];
        stamp_next[slot] = queue_stamp[slot+1];
      end
    end
    count_applied = queue_count - {2'd0, apply};

    // push a gain change, or replace the newest entry when full
    push = agc_gain_q != last_gain;
    overflow = push && count_applied == 3'd4;
    push_slot = overflow ? 2'd3 : count_applied[1:0];
    if (push) begin
      gain_next[push_slot] = agc_gain_q;
      stamp_next[push_slot] = number_next;
    end
    count_next = count_applied + {2'd0, push && !overflow};
    hold_next = (hold || overflow) && count_next != 3'd0;
  end

  // Mode of the new frame
  logic cancel_next;

  assign cancel_next = cfg_enable && !sweep;

  always_ff @(posedge start_clk) begin
    if (frame_go) begin
      frame_number <= number_next;
      queue_gain <= gain_next;
      queue_stamp <= stamp_next;
      queue_count <= count_next;
      last_gain <= agc_gain_q;
      hold <= hold_next;
      bank <= bank_next;
      cancel <= cancel_next;
      cancel_start <= cancel_next && !cancel;
      adapt <= cfg_adapt && cancel_next && cancel && bank_next == bank && !hold_next;
    end else if (core_rst) begin
      frame_number <= '1;
      queue_count <= 3'd0;
      last_gain <= 4'd0;
      hold <= 1'b0;
      bank <= 4'd0;
      cancel <= 1'b0;
      cancel_start <= 1'b0;
      adapt <= 1'b0;
    end
  end

  assign frame_tag = frame_number[1:0];

  // Configuration copy
  always_ff @(posedge start_clk) begin
    if (frame_go) begin
      tx_delay <= cfg_tx_delay;
      rx_delay <= cfg_rx_delay;
      blk_delay <= cfg_blk_delay;
      tx_shift <= cfg_tx_shift;
      ref_shift <= cfg_ref_shift;
      est_shift <= cfg_est_shift;
      mu_shift <= cfg_mu_shift;
      blk_shift <= cfg_blk_shift;
      nco_freq <= cfg_nco_freq;
    end
  end

  // Clearing sweep after every core reset
  always_ff @(posedge clk) begin
    if (core_rst) begin
      sweep <= 1'b1;
      sweep_addr <= 8'd0;
    end else if (sweep) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'd255) begin
        sweep <= 1'b0;
      end
    end
  end

  // Drain, 32 cycles from the start of the last cancel frame. The last lane
  // write of a frame reaches its macro at the edge that ends frame cycle 27.
  logic [4:0] drain_count;
  logic       draining;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drain_count <= 5'd0;
    end else if (frame_go && cancel_next) begin
      drain_count <= 5'd31;
    end else if (draining) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  assign draining = drain_count != 5'd0;

  // Coefficient window, core side
  logic       win_seen;
  logic       win_pending;
  logic       win_idle;
  logic       lanes_idle;
  logic       win_start;
  logic       win_refuse;
  logic [3:0] win_flight;
  logic       win_write_q;
  logic       win_reply;
  logic [1:0] win_done_q;
  logic       win_finish;

  assign win_pending = win_req_toggle != win_seen && !core_rst && !reg_rst_active;
  assign win_idle = win_flight == 4'd0 && win_done_q == 2'd0;
  // A sample that may start a cancel frame holds the window back for a cycle,
  // which keeps the frame start out of the window decision path.
  assign lanes_idle = !cancel && !draining && !sweep && !(rx_valid_q && cfg_enable);
  assign win_start = win_pending && win_idle && lanes_idle;
  assign win_refuse = win_pending && win_idle && cancel;
  assign win_finish = (win_flight[3] && win_reply) || win_refuse;

  always_ff @(posedge clk) begin
    if (core_rst || reg_rst_active) begin
      win_seen <= 1'b0;
    end else if (win_start || win_refuse) begin
      win_seen <= win_req_toggle;
    end
  end

  // Track a performed access from its strobe (cycle c) to its read data (c + 3)
  always_ff @(posedge clk) begin
    if (core_rst) begin
      win_flight <= 4'd0;
    end else begin
      win_flight <= {win_flight[2:0], win_start};
    end
  end

  always_ff @(posedge clk) begin
    if (win_start) begin
      win_write_q <= win_req_write;
      win_lane <= win_req_lane;
      win_addr <= win_req_word;
      win_wdata <= win_req_wdata;
      win_wmask <= win_req_wstrb;
    end
  end

  assign win_rd = win_flight[0] && !win_write_q;
  assign win_wr = win_flight[0] && win_write_q;

  // A register reset lets a started access finish in the memory, unanswered
  always_ff @(posedge clk) begin
    if (core_rst || reg_rst_active) begin
      win_reply <= 1'b0;
    end else if (win_start) begin
      win_reply <= 1'b1;
    end else if (win_flight[3]) begin
      win_reply <= 1'b0;
    end
  end

  // Completion, held two cycles
  logic [31:0] lane_word;

  always_comb begin
    lane_word = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (win_lane == 3'(lane)) begin
        lane_word = lane_win_rdata[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || reg_rst_active) begin
      win_done_q <= 2'd0;
    end else begin
      win_done_q <= {win_done_q[0], win_finish};
    end
  end

  always_ff @(posedge clk) begin
    if (win_finish) begin
      win_err <= win_refuse;
      win_rdata <= win_refuse ? 32'd0 : lane_word;
    end
  end

  assign win_done = win_done_q != 2'd0;

  // Clock enables
  logic unit_run;

  assign unit_run = core_rst || sweep || cancel || draining || (frame_go && cancel_next);
  assign tx_clock_en = unit_run;
  assign ref_clock_en = unit_run;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_clock_en[lane] = unit_run || (win_flight[2:0] != 3'd0 && win_lane == 3'(lane));
    end
  end

  // Status levels
  logic lanes_busy_q;

  always_ff @(posedge clk) begin
    lanes_busy_q <= cancel || draining;
  end

  assign st_cancel = cancel;
  assign st_sweep = sweep;
  assign st_core_reset = core_rst;
  assign st_adapt_hold = hold;
  assign st_lanes_busy = lanes_busy_q;

  // Events, stretched to two cycles
  logic [3:0] event_pulse;
  logic [3:0] event_q;
  logic [3:0] event_out;

  assign event_pulse = {frame_go && overflow, tx_double, tx_miss, rx_early};

  always_ff @(posedge clk) begin
    if (core_rst || reg_rst_active) begin
      event_q <= 4'd0;
      event_out <= 4'd0;
    end else begin
      event_q <= event_pulse;
      event_out <= event_pulse | event_q;
    end
  end

  assign ev_rx_early = event_out[0];
  assign ev_tx_miss = event_out[1];
  assign ev_tx_double = event_out[2];
  assign ev_gain_ovf = event_out[3];

endmodule
