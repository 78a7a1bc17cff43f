// Subtractor

module xmc_subtractor #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   core_rst,
  input  logic                   core_rst_next,
  input  logic                   frame_go,
  input  logic [3:0]             frame_cycle,
  input  logic                   frame_busy,
  input  logic [1:0]             frame_tag,
  input  logic [31:0]            rx_data,
  input  logic                   cancel,
  input  logic [8:0]             rx_delay,
  input  logic [4:0]             est_shift,
  input  logic [LANES-1:0][65:0] lane_sum,
  input  logic [31:0]            estimate,
  output logic [31:0]            out_data,
  output logic                   out_valid,
  output logic [31:0]            residual,
  output logic [1:0]             error_tag
);

  localparam int SumWidth = 34 + $clog2(LANES);

  // Input flop and sample of the frame
  logic [31:0] rx_data_q;
  logic [31:0] sample;

  always_ff @(posedge clk) begin
    rx_data_q <= rx_data;
    if (frame_go) begin
      sample <= rx_data_q;
    end
  end

  // RX delay memory: read at frame cycle 4, write at cycle 5, read data at
  // cycle 7
  logic        read_cycle;
  logic        write_cycle;
  logic        capture_cycle;
  logic [8:0]  write_pointer;
  logic [9:0]  fill;
  logic        read_wanted;
  logic        read_hit;
  logic        mem_en;
  logic [8:0]  mem_addr;
  logic [31:0] mem_rdata;
  logic [31:0] delayed;

  assign read_cycle = frame_busy && frame_cycle == 4'd4;
  assign write_cycle = frame_busy && frame_cycle == 4'd5;
  assign capture_cycle = frame_busy && frame_cycle == 4'd7;
  assign read_wanted = fill >= {rx_delay == 9'd0, rx_delay};
  assign mem_en = read_cycle || write_cycle;
  assign mem_addr = write_cycle ? write_pointer : write_pointer - rx_delay;

  xmc_sram_512x32 u_mem (
    .clk    (clk),
    .en0    (mem_en),
    .we0    (write_cycle),
    .wmask0 (4'hf),
    .addr0  (mem_addr),
    .wdata0 (sample),
    .rdata0 (mem_rdata)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= 9'd0;
      fill <= 10'd0;
    end else if (write_cycle) begin
      write_pointer <= write_pointer + 9'd1;
      if (fill != 10'd512) begin
        fill <= fill + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_cycle) begin
      read_hit <= read_wanted;
    end
    if (capture_cycle) begin
      delayed <= read_hit ? mem_rdata : 32'd0;
    end
  end

  // Keep the frame values for cycles 16 to 22. The shift has a copy for I
  // and one for Q, because each drives a 36-bit shifter.
  logic        last_cycle;
  logic [22:16] tail;
  logic        keep_cancel;
  logic [4:0]  keep_shift_i;
  logic [4:0]  keep_shift_q;
  logic [1:0]  keep_tag;

  assign last_cycle = frame_busy && frame_cycle == 4'd15;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tail <= '0;
    end else begin
      tail <= {tail[21:16], last_cycle};
    end
  end

  always_ff @(posedge clk) begin
    if (last_cycle) begin
      keep_cancel <= cancel;
      keep_shift_i <= est_shift;
      keep_shift_q <= est_shift;
      keep_tag <= frame_tag;
    end
  end

  // Lane sum with the rounding half of EST_SHIFT, frame cycle 21
  logic [SumWidth-1:0]              half_step;
  logic [LANES:0][SumWidth-1:0]     sum_i_terms;
  logic [LANES:0][SumWidth-1:0]     sum_q_terms;
  logic [SumWidth-1:0]              save_sum_i;
  logic [SumWidth-1:0]              save_carry_i;
  logic [SumWidth-1:0]              save_sum_q;
  logic [SumWidth-1:0]              save_carry_q;
  logic [SumWidth-1:0]              total_i;
  logic [SumWidth-1:0]              total_q;
  logic [SumWidth-1:0]              sum_i;
  logic [SumWidth-1:0]              sum_q;

  always_ff @(posedge clk) begin
    if (tail[16]) begin
      half_step <= keep_shift_i == 5'd0 ? '0 : SumWidth'(1) << (keep_shift_i - 5'd1);
    end
  end

  logic [65:0] lane_word;

  always_comb begin
    sum_i_terms[LANES] = half_step;
    sum_q_terms[LANES] = half_step;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word = lane_sum[lane];
      sum_i_terms[lane] = SumWidth'($signed(lane_word[65:33]));
      sum_q_terms[lane] = SumWidth'($signed(lane_word[32:0]));
    end
  end

  xmc_compressor #(
    .WIDTH (SumWidth),
    .COUNT (LANES + 1)
  ) u_tree_i (
    .operands (sum_i_terms),
    .sum      (save_sum_i),
    .carry    (save_carry_i)
  );

  xmc_compressor #(
    .WIDTH (SumWidth),
    .COUNT (LANES + 1)
  ) u_tree_q (
    .operands (sum_q_terms),
    .sum      (save_sum_q),
    .carry    (save_carry_q)
  );

  xmc_adder #(
    .WIDTH       (SumWidth),
    .KOGGE_STONE (1'b1)
  ) u_total_i (
    .a        (save_sum_i),
    .b        (save_carry_i),
    .carry_in (1'b0),
    .sum      (total_i)
  );

  xmc_adder #(
    .WIDTH       (SumWidth),
    .KOGGE_STONE (1'b1)
  ) u_total_q (
    .a        (save_sum_q),
    .b        (save_carry_q),
    .carry_in (1'b0),
    .sum      (total_q)
  );

  // Gate the result clock
  logic result_clock_en;
  logic result_clk;

  assign result_clock_en = tail[21] || tail[22] || core_rst;

  xmc_clock_gate u_cg_result (
    .clk         (clk),
    .enable      (result_clock_en),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Shift by the multiple of 8 in EST_SHIFT here, and by the rest in cycle 22
  logic [2:0] fine_shift_i;
  logic [2:0] fine_shift_q;

  always_ff @(posedge result_clk) begin
    if (tail[21]) begin
      fine_shift_i <= keep_shift_i[2:0];
      fine_shift_q <= keep_shift_q[2:0];
      sum_i <= SumWidth'($signed(total_i) >>> {keep_shift_i[4:3], 3'd0});
      sum_q <= SumWidth'($signed(total_q) >>> {keep_shift_q[4:3], 3'd0});
    end
  end

  // Outputs for a saturated estimate, sat_16(rd - 32767) and
  // sat_16(rd + 32768), formed while the lanes run
  function automatic logic [15:0] saturate_16(input logic [16:0] value);
    if (value[16] != value[15]) begin
      saturate_16 = value[16] ? 16'h8000 : 16'h7fff;
    end else begin
      saturate_16 = value[15:0];
    end
  endfunction

  logic [16:0] below_i;
  logic [16:0] below_q;
  logic [16:0] above_i;
  logic [16:0] above_q;
  logic [31:0] limit_high;
  logic [31:0] limit_low;

  xmc_adder #(
    .WIDTH (17)
  ) u_below_i (
    .a        (17'($signed(delayed[31:16]))),
    .b        (17'h18001),
    .carry_in (1'b0),
    .sum      (below_i)
  );

  xmc_adder #(
    .WIDTH (17)
  ) u_below_q (
    .a        (17'($signed(delayed[15:0]))),
    .b        (17'h18001),
    .carry_in (1'b0),
    .sum      (below_q)
  );

  xmc_adder #(
    .WIDTH (17)
  ) u_above_i (
    .a        (17'($signed(delayed[31:16]))),
    .b        (17'h08000),
    .carry_in (1'b0),
    .sum      (above_i)
  );

  xmc_adder #(
    .WIDTH (17)
  ) u_above_q (
    .a        (17'($signed(delayed[15:0]))),
    .b        (17'h08000),
    .carry_in (1'b0),
    .sum      (above_q)
  );

  always_ff @(posedge clk) begin
    limit_high <= {saturate_16(below_i), saturate_16(below_q)};
    limit_low <= {saturate_16(above_i), saturate_16(above_q)};
  end

  // Estimate, subtract and saturate, frame cycle 22. The saturation test of
  // the estimate (bits above 15 not all equal) runs beside the subtraction of
  // its low 16 bits.
  logic [SumWidth-1:0] shifted_i;
  logic [SumWidth-1:0] shifted_q;
  logic [16:0]         difference_i;
  logic [16:0]         difference_q;
  logic [31:0]         result;

  assign shifted_i = SumWidth'($signed(sum_i) >>> fine_shift_i);
  assign shifted_q = SumWidth'($signed(sum_q) >>> fine_shift_q);

  xmc_adder #(
    .WIDTH       (17),
    .KOGGE_STONE (1'b1)
  ) u_difference_i (
    .a        (17'($signed(delayed[31:16]))),
    .b        (~17'($signed(shifted_i[15:0]))),
    .carry_in (1'b1),
    .sum      (difference_i)
  );

  xmc_adder #(
    .WIDTH       (17),
    .KOGGE_STONE (1'b1)
  ) u_difference_q (
    .a        (17'($signed(delayed[15:0]))),
    .b        (~17'($signed(shifted_q[15:0]))),
    .carry_in (1'b1),
    .sum      (difference_q)
  );

  function automatic logic [15:0] output_word(input logic enable,
                                              input logic [SumWidth-16:0] top,
                                              input logic [15:0] received,
                                              input logic [15:0] high,
                                              input logic [15:0] low,
                                              input logic [16:0] difference);
    if (!enable) begin
      output_word = received;
    end else if (!top[SumWidth-16] && top != '0) begin
      output_word = high;
    end else if (top[SumWidth-16] && top != '1) begin
      output_word = low;
    end else begin
      output_word = saturate_16(difference);
    end
  endfunction

  assign result = {output_word(keep_cancel, shifted_i[SumWidth-1:15], delayed[31:16], limit_high[31:16], limit_low[31:16],
                               difference_i),
                   output_word(keep_cancel, shifted_q[SumWidth-1:15], delayed[15:0], limit_high[15:0], limit_low[15:0],
                               difference_q)};

  // The output of a frame whose last edge sees rst_n low is lost
  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= tail[22] && !core_rst_next;
    end
  end

  always_ff @(posedge result_clk) begin
    if (tail[22] && !core_rst_next) begin
      out_data <= result;
    end
  end

  // Take the received sample less the blocker estimate of this frame in
  // cycle 21, after the extractor has loaded it in cycle 19
  logic [16:0] received_less_i;
  logic [16:0] received_less_q;

  always_ff @(posedge result_clk) begin
    if (tail[21]) begin
      received_less_i <= 17'($signed(delayed[31:16])) - 17'($signed(estimate[31:16]));
      received_less_q <= 17'($signed(delayed[15:0])) - 17'($signed(estimate[15:0]));
    end
  end

  // Residual before the output saturation, less the blocker estimate, in
  // cycle 22 beside the output
  function automatic logic [15:0] saturate_18(input logic [17:0] value);
    if (value[17:15] != 3'b000 && value[17:15] != 3'b111) begin
      saturate_18 = value[17] ? 16'h8000 : 16'h7fff;
    end else begin
      saturate_18 = value[15:0];
    end
  endfunction

  logic [17:0] residual_difference_i;
  logic [17:0] residual_difference_q;
  logic [31:0] residual_result;

  xmc_adder #(
    .WIDTH       (18),
    .KOGGE_STONE (1'b1)
  ) u_residual_i (
    .a        (18'($signed(received_less_i))),
    .b        (~18'($signed(shifted_i[15:0]))),
    .carry_in (1'b1),
    .sum      (residual_difference_i)
  );

  xmc_adder #(
    .WIDTH       (18),
    .KOGGE_STONE (1'b1)
  ) u_residual_q (
    .a        (18'($signed(received_less_q))),
    .b        (~18'($signed(shifted_q[15:0]))),
    .carry_in (1'b1),
    .sum      (residual_difference_q)
  );

  function automatic logic [15:0] residual_word(input logic enable,
                                                input logic [SumWidth-16:0] top,
                                                input logic [16:0] received_less,
                                                input logic [17:0] difference);
    if (!enable) begin
      residual_word = saturate_18(18'($signed(received_less)));
    end else if (!top[SumWidth-16] && top != '0) begin
      residual_word = saturate_18(18'($signed(received_less)) - 18'd32767);
    end else if (top[SumWidth-16] && top != '1) begin
      residual_word = saturate_18(18'($signed(received_less)) + 18'd32768);
    end else begin
      residual_word = saturate_18(difference);
    end
  endfunction

  assign residual_result = {residual_word(keep_cancel, shifted_i[SumWidth-1:15], received_less_i, residual_difference_i),
                            residual_word(keep_cancel, shifted_q[SumWidth-1:15], received_less_q, residual_difference_q)};

  always_ff @(posedge result_clk) begin
    if (core_rst) begin
      residual <= 32'd0;
    end else if (tail[22]) begin
      residual <= residual_result;
    end
  end

  // Frame tag of the residual, for the lane assertions only
  always_ff @(posedge result_clk) begin
    if (tail[22]) begin
      error_tag <= keep_tag;
    end
  end

endmodule
