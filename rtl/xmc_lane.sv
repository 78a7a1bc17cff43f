// Adaptive FIR lane

module xmc_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst,
  input  logic [3:0]  frame_cycle,
  input  logic        frame_busy,
  input  logic [1:0]  frame_tag,
  input  logic        cancel,
  input  logic        adapt,
  input  logic [3:0]  bank,
  input  logic [3:0]  mu_shift,
  input  logic [1:0]  error_sign,
  input  logic        error_load,
  input  logic [1:0]  error_tag,
  input  logic [23:0] filter_operand,
  input  logic [23:0] update_operand,
  input  logic        sweep,
  input  logic [7:0]  sweep_addr,
  input  logic        win_rd,
  input  logic        win_wr,
  input  logic [2:0]  win_lane,
  input  logic [7:0]  win_addr,
  input  logic [31:0] win_wdata,
  input  logic [3:0]  win_wmask,
  output logic [65:0] lane_sum,
  output logic [31:0] lane_win_rdata
);

  // Stage numbers below count cycles from the read of tap k at frame cycle k.
  // Data of stage s is in its register in cycle k + s.

  // Read request, stage 0
  logic read_req;
  logic win_select;
  logic win_read;
  logic win_write;

  assign read_req = cancel && frame_busy;
  assign win_select = win_lane == 3'(LANE);
  assign win_read = win_rd && win_select;
  assign win_write = win_wr && win_select;

  // Tap index and valid bit travel with the word
  logic [10:1] tap_valid;
  logic [3:0]  tap_index [10:1];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tap_valid <= '0;
    end else begin
      tap_valid <= {tap_valid[9:1], read_req};
    end
  end

  always_ff @(posedge clk) begin
    tap_index[1] <= frame_cycle;
    for (int stage = 2; stage <= 10; stage++) begin
      tap_index[stage] <= tap_index[stage-1];
    end
  end

  // Coefficient memory
  logic        mem_en0;
  logic [7:0]  mem_addr0;
  logic [31:0] mem_wdata0;
  logic [3:0]  mem_wmask0;
  logic        mem_en1;
  logic [7:0]  mem_addr1;
  logic [31:0] read_word;
  logic        near_valid;
  logic [7:0]  near_addr;
  logic [31:0] near_word;

  assign mem_en1 = read_req || win_read;
  assign mem_addr1 = read_req ? {bank, frame_cycle} : win_addr;

  // Port 0 takes the update write, the sweep or a window write. The frame
  // control never lets two of them meet.
  always_comb begin
    mem_en0 = 1'b1;
    mem_addr0 = near_addr;
    mem_wdata0 = near_word;
    mem_wmask0 = 4'hf;
    if (!near_valid) begin
      if (sweep) begin
        mem_addr0 = sweep_addr;
        mem_wdata0 = 32'd0;
      end else begin
        mem_en0 = win_write;
        mem_addr0 = win_addr;
        mem_wdata0 = win_wdata;
        mem_wmask0 = win_wmask;
      end
    end
  end

  xmc_sram_256x32 u_mem (
    .clk    (clk),
    .en0    (mem_en0),
    .we0    (1'b1),
    .wmask0 (mem_wmask0),
    .addr0  (mem_addr0),
    .wdata0 (mem_wdata0),
    .en1    (mem_en1),
    .addr1  (mem_addr1),
    .rdata0 (),
    .rdata1 (read_word)
  );

  assign lane_win_rdata = read_word;

  // Operand delay to the read data, stages 1 to 3. The filter operand is
  // recoded to radix-4 Booth digits on the way, each digit being a negate,
  // one and two flag.
  function automatic logic [17:0] booth_digits(input logic [11:0] value);
    logic [12:0] bits;
    bits = {value, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      booth_digits[3*digit+2] = bits[2*digit+2];
      booth_digits[3*digit+1] = bits[2*digit+1] ^ bits[2*digit];
      booth_digits[3*digit] = (bits[2*digit+2] && !bits[2*digit+1] && !bits[2*digit]) ||
                              (!bits[2*digit+2] && bits[2*digit+1] && bits[2*digit]);
    end
  endfunction

  logic [23:0] filter_d1;
  logic [17:0] digits_i;
  logic [17:0] digits_q;

  always_ff @(posedge clk) begin
    filter_d1 <= filter_operand;
    digits_i <= booth_digits(filter_d1[23:12]);
    digits_q <= booth_digits(filter_d1[11:0]);
  end

  // The reference port holds X[16L+k] in stage 1, so X[16L+k+1], the update
  // operand of tap k, is in filter_d1 at stage 3. Tap 15 takes X[16L+16]
  // from the update port, which holds it after frame cycle 15.
  logic [23:0] update_sample;

  assign update_sample = tap_index[3] == 4'd15 ? update_operand : filter_d1;

  // Complex product in carry-save form, stage 3:
  //   f_i = w_i x_i - w_q x_q and f_q = w_i x_q + w_q x_i, 29 bits each
  // Each Booth row is 17 bits with its sign bit inverted, the sign extensions
  // being folded into one constant. The +1 of a negated row sits in the free
  // low bits of the next row, and that of the last rows in the constant.
  localparam int ProductWidth = 29;
  localparam logic [ProductWidth-1:0] SignFold = ProductWidth'(-2 * 32'h0555_0000);

  function automatic logic [ProductWidth-1:0] booth_row(input logic [15:0] multiplicand,
                                                        input logic [2:0] digit,
                                                        input int position,
                                                        input logic carry_below);
    logic [16:0] selected;
    logic [16:0] row;
    selected = digit[1] ? {multiplicand[15], multiplicand} : (digit[0] ? {multiplicand, 1'b0} : 17'd0);
    row = selected ^ {17{digit[2]}};
    booth_row = ProductWidth'({!row[16], row[15:0]}) << (2 * position);
    if (position > 0) begin
      booth_row[2*position-2] = carry_below;
    end
  endfunction

  logic [15:0]                         word_i;
  logic [15:0]                         word_q;
  logic [12:0][ProductWidth-1:0]       rows_i;
  logic [12:0][ProductWidth-1:0]       rows_q;
  logic [2:0]                          digit_i [6];
  logic [2:0]                          digit_q [6];
  logic [2:0]                          digit_minus_q [6];
  logic [ProductWidth-1:0]             save_sum_i;
  logic [ProductWidth-1:0]             save_carry_i;
  logic [ProductWidth-1:0]             save_sum_q;
  logic [ProductWidth-1:0]             save_carry_q;
  logic [1:0]                          last_i;
  logic [1:0]                          last_q;

  assign word_i = read_word[31:16];
  assign word_q = read_word[15:0];

  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      digit_i[digit] = digits_i[3*digit +: 3];
      digit_q[digit] = digits_q[3*digit +: 3];
      digit_minus_q[digit] = digits_q[3*digit +: 3] ^ 3'b100;
    end

    // f_i from w_i x_i and w_q (-x_q), f_q from w_i x_q and w_q x_i
    for (int digit = 0; digit < 6; digit++) begin
      rows_i[2*digit] = booth_row(word_i, digit_i[digit], digit, digit > 0 ? digit_i[digit-1][2] : 1'b0);
      rows_i[2*digit+1] = booth_row(word_q, digit_minus_q[digit], digit,
                                    digit > 0 ? digit_minus_q[digit-1][2] : 1'b0);
      rows_q[2*digit] = booth_row(word_i, digit_q[digit], digit, digit > 0 ? digit_q[digit-1][2] : 1'b0);
      rows_q[2*digit+1] = booth_row(word_q, digit_i[digit], digit, digit > 0 ? digit_i[digit-1][2] : 1'b0);
    end
    last_i = 2'(digit_i[5][2]) + 2'(digit_minus_q[5][2]);
    last_q = 2'(digit_q[5][2]) + 2'(digit_i[5][2]);
    rows_i[12] = SignFold | (ProductWidth'(last_i) << 10);
    rows_q[12] = SignFold | (ProductWidth'(last_q) << 10);
  end

  logic [ProductWidth-1:0] tree_sum_i;
  logic [ProductWidth-1:0] tree_carry_i;
  logic [ProductWidth-1:0] tree_sum_q;
  logic [ProductWidth-1:0] tree_carry_q;

  xmc_compressor #(
    .WIDTH (ProductWidth),
    .COUNT (13)
  ) u_tree_i (
    .operands (rows_i),
    .sum      (tree_sum_i),
    .carry    (tree_carry_i)
  );

  xmc_compressor #(
    .WIDTH (ProductWidth),
    .COUNT (13)
  ) u_tree_q (
    .operands (rows_q),
    .sum      (tree_sum_q),
    .carry    (tree_carry_q)
  );

  always_ff @(posedge clk) begin
    save_sum_i <= tree_sum_i;
    save_carry_i <= tree_carry_i;
    save_sum_q <= tree_sum_q;
    save_carry_q <= tree_carry_q;
  end

  // Complex product, stage 4
  logic [ProductWidth-1:0] product_sum_i;
  logic [ProductWidth-1:0] product_sum_q;
  logic [ProductWidth-1:0] product_i;
  logic [ProductWidth-1:0] product_q;

  xmc_adder #(
    .WIDTH (ProductWidth)
  ) u_product_i (
    .a        (save_sum_i),
    .b        (save_carry_i),
    .carry_in (1'b0),
    .sum      (product_sum_i)
  );

  xmc_adder #(
    .WIDTH (ProductWidth)
  ) u_product_q (
    .a        (save_sum_q),
    .b        (save_carry_q),
    .carry_in (1'b0),
    .sum      (product_sum_q)
  );

  always_ff @(posedge clk) begin
    product_i <= product_sum_i;
    product_q <= product_sum_q;
  end

  // Accumulate the 16 taps, stage 5. The sum of the frame is in the register
  // in frame cycle 21.
  logic [32:0] acc_i;
  logic [32:0] acc_q;
  logic [32:0] acc_next_i;
  logic [32:0] acc_next_q;
  logic        acc_first;

  always_ff @(posedge clk) begin
    acc_first <= tap_index[4] == 4'd0;
  end

  xmc_adder #(
    .WIDTH (33)
  ) u_acc_i (
    .a        (acc_i),
    .b        (33'($signed(product_i))),
    .carry_in (1'b0),
    .sum      (acc_next_i)
  );

  xmc_adder #(
    .WIDTH (33)
  ) u_acc_q (
    .a        (acc_q),
    .b        (33'($signed(product_q))),
    .carry_in (1'b0),
    .sum      (acc_next_q)
  );

  always_ff @(posedge clk) begin
    if (tap_valid[5]) begin
      acc_i <= acc_first ? 33'($signed(product_i)) : acc_next_i;
      acc_q <= acc_first ? 33'($signed(product_q)) : acc_next_q;
    end
  end

  assign lane_sum = {acc_i, acc_q};

  // Update operand as o_i + o_q and o_i - o_q, stage 4, so that the LMS step
  // later only selects, negates and rounds
  logic [23:0] update_held;
  logic [12:0] pair_sum;
  logic [12:0] pair_difference;

  xmc_adder #(
    .WIDTH (13)
  ) u_pair_sum (
    .a        (13'($signed(update_held[23:12]))),
    .b        (13'($signed(update_held[11:0]))),
    .carry_in (1'b0),
    .sum      (pair_sum)
  );

  xmc_adder #(
    .WIDTH (13)
  ) u_pair_difference (
    .a        (13'($signed(update_held[23:12]))),
    .b        (~13'($signed(update_held[11:0]))),
    .carry_in (1'b1),
    .sum      (pair_difference)
  );

  // Word and update operand carried to the update, stages 4 to 10
  logic [31:0] word_d [10:4];
  logic [25:0] pair_d [9:5];

  always_ff @(posedge clk) begin
    word_d[4] <= read_word;
    update_held <= update_sample;
    pair_d[5] <= {pair_sum, pair_difference};
    for (int stage = 5; stage <= 10; stage++) begin
      word_d[stage] <= word_d[stage-1];
    end
    for (int stage = 6; stage <= 9; stage++) begin
      pair_d[stage] <= pair_d[stage-1];
    end
  end

  // Copy the residual signs of the previous frame, its frame values and the rounding
  // bias at frame cycle 8. The copy serves the updates of taps 0 to 15, in
  // stage 9 at cycles 9 to 24, while the error register moves on at cycle 23.
  logic        capture;
  logic [15:0] half_step;
  logic        held_swap;
  logic        held_neg_i;
  logic        held_neg_q;
  logic        held_adapt;
  logic [3:0]  held_bank;
  logic [3:0]  held_mu;
  logic [15:0] held_bias_i;
  logic [15:0] held_bias_q;

  assign capture = frame_busy && frame_cycle == 4'd8;
  assign half_step = mu_shift == 4'd0 ? 16'd0 : 16'd1 << (mu_shift - 4'd1);

  always_ff @(posedge clk) begin
    if (capture) begin
      held_swap <= error_sign[1] != error_sign[0];
      held_neg_i <= error_sign[1];
      held_neg_q <= error_sign[0];
      held_adapt <= adapt;
      held_bank <= bank;
      held_mu <= mu_shift;
      held_bias_i <= half_step + 16'(error_sign[1]);
      held_bias_q <= half_step + 16'(error_sign[0]);
    end
  end

  // LMS step, stages 9 and 10, with s = sgn(e) and A = o_i + o_q, B = o_i - o_q:
  //   delta_i = rnd(s_i o_i + s_q o_q, mu), that is rnd(+-A or +-B, mu)
  //   delta_q = rnd(s_q o_i - s_i o_q, mu), that is rnd(+-B or +-A, mu)
  // A negation is an inversion here, its +1 being part of the bias.
  logic [12:0] pair_a;
  logic [12:0] pair_b;
  logic [15:0] term_i;
  logic [15:0] term_q;
  logic [15:0] biased_i;
  logic [15:0] biased_q;
  logic [15:0] step_sum_i;
  logic [15:0] step_sum_q;
  logic [7:0]  write_addr;

  assign pair_a = pair_d[9][25:13];
  assign pair_b = pair_d[9][12:0];
  assign term_i = 16'($signed(held_swap ? pair_b : pair_a)) ^ {16{held_neg_i}};
  assign term_q = 16'($signed(held_swap ? pair_a : pair_b)) ^ {16{held_neg_q}};

  xmc_adder #(
    .WIDTH (16)
  ) u_biased_i (
    .a        (term_i),
    .b        (held_bias_i),
    .carry_in (1'b0),
    .sum      (biased_i)
  );

  xmc_adder #(
    .WIDTH (16)
  ) u_biased_q (
    .a        (term_q),
    .b        (held_bias_q),
    .carry_in (1'b0),
    .sum      (biased_q)
  );

  // Shift by MU_SHIFT in two parts, the last bit in stage 10
  logic step_mu;

  always_ff @(posedge clk) begin
    step_sum_i <= held_adapt ? 16'($signed(biased_i) >>> {held_mu[3:1], 1'b0}) : 16'd0;
    step_sum_q <= held_adapt ? 16'($signed(biased_q) >>> {held_mu[3:1], 1'b0}) : 16'd0;
    step_mu <= held_mu[0];
    write_addr <= {held_bank, tap_index[9]};
  end

  // Rounded step and new word, saturated, stage 10
  function automatic logic [15:0] saturate_16(input logic [16:0] value);
    if (value[16] != value[15]) begin
      saturate_16 = value[16] ? 16'h8000 : 16'h7fff;
    end else begin
      saturate_16 = value[15:0];
    end
  endfunction

  logic [16:0] sum_i;
  logic [16:0] sum_q;
  logic [15:0] step_i;
  logic [15:0] step_q;

  assign step_i = 16'($signed(step_sum_i) >>> step_mu);
  assign step_q = 16'($signed(step_sum_q) >>> step_mu);

  xmc_adder #(
    .WIDTH (17)
  ) u_sum_i (
    .a        (17'($signed(word_d[10][31:16]))),
    .b        (17'($signed(step_i))),
    .carry_in (1'b0),
    .sum      (sum_i)
  );

  xmc_adder #(
    .WIDTH (17)
  ) u_sum_q (
    .a        (17'($signed(word_d[10][15:0]))),
    .b        (17'($signed(step_q))),
    .carry_in (1'b0),
    .sum      (sum_q)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= tap_valid[10];
    end
  end

  always_ff @(posedge clk) begin
    near_addr <= write_addr;
    near_word <= {saturate_16(sum_i), saturate_16(sum_q)};
  end

  // Checks of the LMS schedule. The tags and times below feed only the
  // assertions, and synthesis removes them with the assertions. Times count
  // lane clock cycles, which run without a break from the start of a cancel
  // frame to the last write of the adapted frame after it.
  logic [1:0]  tap_tag [9:1];
  logic [1:0]  write_tag [11:10];
  logic        write_adapt [11:10];
  logic [31:0] now;
  logic [31:0] load_time [4];
  logic [31:0] start_time [4];
  logic [1:0]  held_tag;
  logic [1:0]  previous_tag;
  logic [31:0] write_delay;
  logic [31:0] frame_gap;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      now <= 32'd0;
    end else begin
      now <= now + 32'd1;
    end
    if (error_load) begin
      load_time[error_tag] <= now;
    end
    if (frame_busy && frame_cycle == 4'd0) begin
      start_time[frame_tag] <= now;
    end
    if (capture) begin
      held_tag <= error_tag;
    end
    tap_tag[1] <= frame_tag;
    for (int stage = 2; stage <= 9; stage++) begin
      tap_tag[stage] <= tap_tag[stage-1];
    end
    write_tag[10] <= tap_tag[9];
    write_adapt[10] <= held_adapt;
    write_tag[11] <= write_tag[10];
    write_adapt[11] <= write_adapt[10];
  end

  assign previous_tag = write_tag[11] - 2'd1;
  assign write_delay = now - load_time[previous_tag];
  assign frame_gap = start_time[write_tag[11]] - start_time[previous_tag] - 32'd16;

  // The checks also wait for the rst_n port, because after a random start it
  // is the only signal that is defined at the first clock edge.
  always_ff @(posedge clk) begin
    if (rst_n && !core_rst) begin
      // each adapted word takes the error of the frame before its own
      if (tap_valid[9] && held_adapt) begin
        assert (held_tag == tap_tag[9] - 2'd1)
          else $error("lane %0d: tap %0d of frame tag %0d updated with error tag %0d", LANE, tap_index[9],
                      tap_tag[9], held_tag);
      end

      // The write request of an adapted word comes within 22 cycles of the
      // error register load. A gap before the frame moves the load earlier.
      if (near_valid && write_adapt[11]) begin
        assert (write_delay <= frame_gap + 32'd22)
          else $error("lane %0d: write %0d cycles after the error load, frame gap %0d", LANE, write_delay,
                      frame_gap);
      end

      // each port serves one request at a time
      assert (!(near_valid && (sweep || win_write)))
        else $error("lane %0d: update write meets a sweep or window write", LANE);
      assert (!(read_req && win_read))
        else $error("lane %0d: tap read meets a window read", LANE);
    end
  end

endmodule
