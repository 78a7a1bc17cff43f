// Reference former

module xmc_reference #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   frame_go,
  input  logic [3:0]             frame_cycle,
  input  logic                   frame_busy,
  input  logic                   cancel,
  input  logic                   cancel_start,
  input  logic [4:0]             ref_shift,
  input  logic [31:0]            blocker,
  input  logic [15:0]            env,
  output logic [LANES-1:0][23:0] filter_operand,
  output logic [LANES-1:0][23:0] update_operand
);

  localparam int Positions = 16 * LANES + 1;

  // Envelope less its running mean, which takes the copy of the blocker out
  // of the reference, so that the LMS never learns what the extractor holds.
  // The mean has 8 fraction bits. Its gain starts at 1 in the first frame
  // after the start of the canceller and halves at every power of two of the
  // frame count down to 1/256. A fast mean of gain 1/32 restarts it at count
  // 32 when the envelope's level moves by more than a factor of two.
  logic [23:0] env_mean;
  logic [20:0] env_fast;
  logic [8:0]  env_count;
  logic [16:0] deviation;
  logic [3:0]  lift;
  logic [24:0] mean_step;
  logic [15:0] fast_level;
  logic [15:0] slow_level;
  logic [20:0] fast_next;
  logic        restart;

  xmc_adder #(
    .WIDTH (17)
  ) u_deviation (
    .a        ({1'b0, env}),
    .b        (~{1'b0, env_mean[23:8]}),
    .carry_in (1'b1),
    .sum      (deviation)
  );

  // Pick the gain from the frame count
  always_comb begin
    lift = 4'd0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (env_count[bit_index]) begin
        lift = 4'(8 - bit_index);
      end
    end
  end

  // Hold the blocker, the envelope and the deviation from frame cycle 7 on,
  // so that the wires from the blocker and envelope units and the
  // deviation's adder end in registers ahead of the multiplier. Both units
  // load their outputs by cycle 6.
  logic [31:0] blocker_held;
  logic [15:0] env_held;
  logic [16:0] deviation_held;

  always_ff @(posedge clk) begin
    if (frame_busy && frame_cycle == 4'd7) begin
      blocker_held <= blocker;
      env_held <= env;
      deviation_held <= deviation;
    end
  end

  assign mean_step = 25'($signed(deviation_held)) << lift;

  // Compare the fast and slow levels
  assign fast_level = env_fast[20:5];
  assign slow_level = env_mean[23:8];
  assign fast_next = env_fast + {5'd0, env_held} - {5'd0, fast_level};
  assign restart = env_count[8:6] != 3'd0 &&
                   ({2'd0, fast_level} > {1'b0, slow_level, 1'b0} + 18'd8 ||
                    {1'b0, fast_level, 1'b0} + 18'd8 < {2'd0, slow_level});

  // Update the means once the Q product has taken the deviation
  always_ff @(posedge clk) begin
    if (core_rst) begin
      env_mean <= 24'd0;
      env_fast <= 21'd0;
      env_count <= 9'd0;
    end else if (frame_busy && cancel && frame_cycle == 4'd9) begin
      if (cancel_start) begin
        env_mean <= 24'd0;
        env_fast <= 21'd0;
        env_count <= 9'd1;
      end else if (restart) begin
        env_mean <= {fast_next, 3'd0};
        env_fast <= fast_next;
        env_count <= 9'd32;
      end else begin
        env_mean <= env_mean + mean_step[23:0];
        env_fast <= fast_next;
        env_count <= env_count[8] ? env_count : env_count + 9'd1;
      end
    end
  end

  // Product b * deviation in carry-save form, I from frame cycle 8 and Q from
  // cycle 9 through one multiplier. b is recoded to radix-4 Booth digits. Each
  // row is 18 bits with its sign bit inverted, the sign extensions being
  // folded into one constant, and the +1 of a negated row sits in the free low
  // bits of the next row. The rounding half of REF_SHIFT is one more operand.
  localparam int ProductWidth = 33;
  localparam logic [ProductWidth-1:0] SignFold = ProductWidth'(-33'sh0_aaaa_0000);

  logic [15:0]                   factor;
  logic [16:0]                   factor_bits;
  logic [9:0][ProductWidth-1:0]  rows;
  logic [ProductWidth-1:0]       half_step;

  assign factor = frame_cycle[0] ? blocker_held[15:0] : blocker_held[31:16];
  assign factor_bits = {factor, 1'b0};
  assign half_step = ref_shift == 5'd0 ? '0 : ProductWidth'(1) << (ref_shift - 5'd1);

  for (genvar index = 0; index < 8; index++) begin : g_row
    logic        negate;
    logic        one;
    logic        two;
    logic [17:0] selected;
    logic [17:0] row;
    logic [ProductWidth-1:0] placed;

    assign negate = factor_bits[2*index+2];
    assign one = factor_bits[2*index+1] ^ factor_bits[2*index];
    assign two = (factor_bits[2*index+2] && !factor_bits[2*index+1] && !factor_bits[2*index]) ||
                 (!factor_bits[2*index+2] && factor_bits[2*index+1] && factor_bits[2*index]);
    assign selected = one ? {deviation_held[16], deviation_held} : (two ? {deviation_held, 1'b0} : 18'd0);
    assign row = selected ^ {18{negate}};
    assign placed = ProductWidth'({!row[17], row[16:0]}) << (2 * index);

    if (index == 0) begin : g_first
      assign rows[index] = placed;
    end else begin : g_next
      assign rows[index] = placed | (ProductWidth'(g_row[index-1].negate) << (2 * index - 2));
    end
  end

  assign rows[8] = SignFold | (ProductWidth'(g_row[7].negate) << 14);
  assign rows[9] = half_step;

  logic [ProductWidth-1:0] tree_sum;
  logic [ProductWidth-1:0] tree_carry;
  logic [ProductWidth-1:0] save_sum;
  logic [ProductWidth-1:0] save_carry;

  xmc_compressor #(
    .WIDTH (ProductWidth),
    .COUNT (10)
  ) u_tree (
    .operands (rows),
    .sum      (tree_sum),
    .carry    (tree_carry)
  );

  always_ff @(posedge clk) begin
    save_sum <= tree_sum;
    save_carry <= tree_carry;
  end

  // Resolve the product
  logic [ProductWidth-1:0] product_sum;
  logic [ProductWidth-1:0] product;

  xmc_adder #(
    .WIDTH (ProductWidth)
  ) u_product (
    .a        (save_sum),
    .b        (save_carry),
    .carry_in (1'b0),
    .sum      (product_sum)
  );

  always_ff @(posedge clk) begin
    product <= product_sum;
  end

  // Shift and saturate to 12 bits, I at frame cycle 10 and Q at cycle 11
  logic [ProductWidth-1:0] shifted;
  logic [21:0]             shifted_top;
  logic [11:0]             rounded;
  logic [23:0]             x_next;

  assign shifted = ProductWidth'($signed(product) >>> ref_shift);
  assign shifted_top = shifted[ProductWidth-1:11];

  always_comb begin
    if (!shifted_top[21] && shifted_top != '0) begin
      rounded = 12'h7ff;
    end else if (shifted_top[21] && shifted_top != '1) begin
      rounded = 12'h800;
    end else begin
      rounded = shifted[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (frame_busy && frame_cycle == 4'd10) begin
      x_next[23:12] <= rounded;
    end
    if (frame_busy && frame_cycle == 4'd11) begin
      x_next[11:0] <= rounded;
    end
  end

  // Delay line. A position reads as zero until a sample of the running
  // canceller has reached it, which stands for the clearing at its start.
  logic [Positions-1:0][23:0] line;
  logic [Positions-1:0]       line_valid;
  logic                       line_shift;

  assign line_shift = frame_go && cancel;

  always_ff @(posedge clk) begin
    if (line_shift) begin
      line <= {line[Positions-2:0], x_next};
    end
  end

  // The value that would enter after the start frame is zero as well
  always_ff @(posedge clk) begin
    if (core_rst) begin
      line_valid <= '0;
    end else if (line_shift) begin
      line_valid <= {line_valid[Positions-2:0], !cancel_start};
    end else if (cancel_start) begin
      line_valid <= '0;
    end
  end

  // Operands: X[16L+k] in frame cycle k+1, and X[16L+16] from cycle 16 on
  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    localparam int Base = 16 * lane;
    localparam int UpdateIndex = Base + 16;

    logic [15:0][23:0] taps;
    logic [15:0]       taps_valid;
    logic [23:0]       filter_next;
    logic [23:0]       update_next;
    int                filter_index;

    assign taps = line[Base +: 16];
    assign taps_valid = line_valid[Base +: 16];
    assign filter_index = Base + 32'(frame_cycle);
    assign filter_next = taps_valid[frame_cycle] && !cancel_start ? taps[frame_cycle] : 24'd0;
    assign update_next = line_valid[UpdateIndex] && !cancel_start ? line[UpdateIndex] : 24'd0;

    always_ff @(posedge clk) begin
      filter_operand[lane] <= filter_next;
      if (frame_busy && frame_cycle == 4'd15) begin
        update_operand[lane] <= update_next;
      end
    end

    // both operands of every tap lie inside the line
    always_ff @(posedge clk) begin
      if (frame_busy && cancel) begin
        assert (filter_index < Positions && UpdateIndex < Positions)
          else $error("lane %0d: operand index %0d or %0d outside the line", lane, filter_index, UpdateIndex);
      end
    end
  end

endmodule
