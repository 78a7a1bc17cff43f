// TX envelope

module xmc_tx_envelope (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         core_rst,
  input  logic         tx_valid,
  input  logic [31:0]  tx_data,
  input  logic         frame_go,
  input  logic [3:0]   frame_cycle,
  input  logic         frame_busy,
  input  logic         cancel,
  input  logic         cancel_start,
  input  logic [8:0]   tx_delay,
  input  logic [4:0]   tx_shift,
  input  logic [511:0] tx_taps,
  output logic [15:0]  env,
  output logic         tx_miss,
  output logic         tx_double
);

  // Register the TX inputs
  logic        tx_valid_in;
  logic [31:0] tx_data_in;

  always_ff @(posedge clk) begin
    tx_valid_in <= tx_valid;
    tx_data_in <= tx_data;
  end

  // Delay the sample and the frame start by one more edge. core_rst then
  // reflects rst_n at the sample's own edge, so a sample taken while rst_n is
  // low is dropped and the first one after the reset is kept.
  logic        tx_valid_late;
  logic [31:0] tx_data_late;
  logic        frame_go_late;

  always_ff @(posedge clk) begin
    tx_valid_late <= tx_valid_in;
    tx_data_late <= tx_data_in;
    frame_go_late <= frame_go;
  end

  // Keep the last sample of the running frame
  logic        frame_seen;
  logic        hold_valid;
  logic [31:0] hold_data;
  logic [31:0] tx_previous;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      frame_seen <= 1'b0;
      hold_valid <= 1'b0;
      tx_miss <= 1'b0;
      tx_double <= 1'b0;
    end else begin
      tx_miss <= frame_go_late && frame_seen && !hold_valid;
      tx_double <= !frame_go_late && tx_valid_late && hold_valid;
      if (frame_go_late) begin
        frame_seen <= 1'b1;
        hold_valid <= tx_valid_late;
      end else if (tx_valid_late && frame_seen) begin
        hold_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tx_valid_late) begin
      hold_data <= tx_data_late;
    end
    if (frame_go_late) begin
      tx_previous <= hold_valid ? hold_data : 32'd0;
    end
  end

  // Decode the cancel frame cycles
  logic cancel_cycle;
  logic read_cycle;
  logic write_cycle;
  logic capture_cycle;
  logic last_tap_cycle;
  logic restart;

  assign cancel_cycle = frame_busy && cancel;
  assign read_cycle = cancel_cycle && frame_cycle == 4'd0;
  assign write_cycle = cancel_cycle && frame_cycle == 4'd1;
  assign capture_cycle = cancel_cycle && frame_cycle == 4'd3;
  assign last_tap_cycle = cancel_cycle && frame_cycle == 4'd15;
  assign restart = read_cycle && cancel_start;

  // Request the delay memory
  logic [8:0]  write_pointer;
  logic [9:0]  fill;
  logic        read_wanted;
  logic        read_hit;
  logic        mem_en;
  logic [8:0]  mem_addr;
  logic [31:0] mem_rdata;

  assign read_wanted = !cancel_start && fill >= {tx_delay == 9'd0, tx_delay};
  assign mem_en = (read_cycle && read_wanted) || write_cycle;
  assign mem_addr = write_cycle ? write_pointer : write_pointer - tx_delay;

  xmc_sram_512x32 u_mem (
    .clk    (gated_clk),
    .en0    (mem_en),
    .we0    (write_cycle),
    .wmask0 (4'hf),
    .addr0  (mem_addr),
    .wdata0 (tx_previous),
    .rdata0 (mem_rdata)
  );

  // Advance pointer and fill count
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      write_pointer <= 9'd0;
      fill <= 10'd0;
    end else if (restart) begin
      fill <= 10'd0;
    end else if (write_cycle) begin
      write_pointer <= write_pointer + 9'd1;
      if (fill != 10'd512) begin
        fill <= fill + 10'd1;
      end
    end
  end

  // Shift the window, capture the read
  logic [31:0]        delayed_sample;
  logic [15:0][31:0]  window;

  always_ff @(posedge gated_clk) begin
    if (read_cycle) begin
      read_hit <= read_wanted;
      window <= cancel_start ? '0 : {window[14:0], delayed_sample};
    end
    if (capture_cycle) begin
      delayed_sample <= read_hit ? mem_rdata : 32'd0;
    end
  end

  // Products are reduced in carry-save form and resolved by prefix adders,
  // so that a stage holds at most one carry chain.
  localparam int MacWidth = 37;

  // Form the partial-product rows of a signed product
  function automatic logic [15:0][MacWidth-1:0] product_rows(input logic [15:0] multiplicand,
                                                             input logic [15:0] multiplier,
                                                             input logic negate);
    logic [MacWidth-1:0] extended;
    logic [MacWidth-1:0] selected;
    extended = MacWidth'(signed'(multiplicand));
    for (int position = 0; position < 16; position++) begin
      selected = extended & {MacWidth{multiplier[position]}};
      if ((position == 15) != negate) begin
        selected = ~selected;
      end
      product_rows[position] = selected << position;
    end
  endfunction

  // Complete the inverted rows of one product
  function automatic logic [MacWidth-1:0] product_constant(input logic negate);
    product_constant = negate ? MacWidth'(16'h7fff) : MacWidth'(17'h08000);
  endfunction

  // Select one tap and one sample a cycle
  logic [15:0][31:0] taps;
  logic [31:0]       tap_operand;
  logic [31:0]       sample_operand;
  logic              operand_valid;
  logic              operand_first;
  logic              operand_last;
  logic [4:0]        frame_shift;
  logic [30:0]       half_step;

  assign taps = tx_taps;

  always_ff @(posedge gated_clk) begin
    if (cancel_cycle) begin
      tap_operand <= taps[frame_cycle];
      operand_first <= frame_cycle == 4'd0;
      operand_last <= frame_cycle == 4'd15;
      if (frame_cycle != 4'd0) begin
        sample_operand <= window[frame_cycle];
      end else if (cancel_start) begin
        sample_operand <= 32'd0;
      end else begin
        sample_operand <= delayed_sample;
      end
    end
    if (last_tap_cycle) begin
      frame_shift <= tx_shift;
    end
  end

  // Reduce each product to a sum and a carry word
  localparam int ProductRows = 16;

  logic [3:0][ProductRows-1:0][MacWidth-1:0] product_set;
  logic [3:0][MacWidth-1:0]                  product_sum;
  logic [3:0][MacWidth-1:0]                  product_carry;
  logic [3:0][1:0][MacWidth-1:0]             parts;
  logic                                      part_valid;
  logic                                      part_first;
  logic                                      part_last;

  assign product_set[0] = product_rows(tap_operand[31:16], sample_operand[31:16], 1'b0);
  assign product_set[1] = product_rows(tap_operand[15:0], sample_operand[15:0], 1'b1);
  assign product_set[2] = product_rows(tap_operand[31:16], sample_operand[15:0], 1'b0);
  assign product_set[3] = product_rows(tap_operand[15:0], sample_operand[31:16], 1'b0);

  for (genvar product = 0; product < 4; product++) begin : g_product
    xmc_compressor #(
      .WIDTH (MacWidth),
      .COUNT (ProductRows)
    ) u_tree (
      .operands (product_set[product]),
      .sum      (product_sum[product]),
      .carry    (product_carry[product])
    );
  end

  // Load every cycle. The valid bits mark the cycles whose contents are used.
  always_ff @(posedge gated_clk) begin
    for (int product = 0; product < 4; product++) begin
      parts[product] <= {product_carry[product], product_sum[product]};
    end
    part_first <= operand_first;
    part_last <= operand_last;
  end

  // Hold half of the TX_SHIFT step for the first tap only, so that it
  // rounds the sum without a gate on the row
  always_ff @(posedge gated_clk) begin
    if (write_cycle) begin
      half_step <= 31'((32'd1 << tx_shift) >> 1);
    end else begin
      half_step <= 31'd0;
    end
  end

  // Accumulate in carry-save form
  localparam int AccRows = 8;

  logic [AccRows-1:0][MacWidth-1:0] acc_rows_i;
  logic [AccRows-1:0][MacWidth-1:0] acc_rows_q;
  logic [MacWidth-1:0]              acc_sum_i;
  logic [MacWidth-1:0]              acc_carry_i;
  logic [MacWidth-1:0]              acc_sum_q;
  logic [MacWidth-1:0]              acc_carry_q;
  logic [1:0][MacWidth-1:0]         acc_i;
  logic [1:0][MacWidth-1:0]         acc_q;
  logic                             acc_done;

  always_comb begin
    acc_rows_i[3:0] = {parts[1], parts[0]};
    acc_rows_i[5:4] = part_first ? '0 : acc_i;
    acc_rows_i[6] = product_constant(1'b0) + product_constant(1'b1);
    acc_rows_i[7] = MacWidth'(half_step);

    acc_rows_q[3:0] = {parts[3], parts[2]};
    acc_rows_q[5:4] = part_first ? '0 : acc_q;
    acc_rows_q[6] = product_constant(1'b0) + product_constant(1'b0);
    acc_rows_q[7] = MacWidth'(half_step);
  end

  xmc_compressor #(
    .WIDTH (MacWidth),
    .COUNT (AccRows)
  ) u_acc_tree_i (
    .operands (acc_rows_i),
    .sum      (acc_sum_i),
    .carry    (acc_carry_i)
  );

  xmc_compressor #(
    .WIDTH (MacWidth),
    .COUNT (AccRows)
  ) u_acc_tree_q (
    .operands (acc_rows_q),
    .sum      (acc_sum_q),
    .carry    (acc_carry_q)
  );

  always_ff @(posedge gated_clk) begin
    acc_i <= {acc_carry_i, acc_sum_i};
    acc_q <= {acc_carry_q, acc_sum_q};
  end

  // Resolve the sum
  logic [MacWidth-1:0] resolved_i;
  logic [MacWidth-1:0] resolved_q;
  logic [MacWidth-1:0] rounded_i;
  logic [MacWidth-1:0] rounded_q;
  logic                rounded_valid;

  xmc_adder #(
    .WIDTH       (MacWidth),
    .KOGGE_STONE (1'b1)
  ) u_resolve_i (
    .a        (acc_i[0]),
    .b        (acc_i[1]),
    .carry_in (1'b0),
    .sum      (resolved_i)
  );

  xmc_adder #(
    .WIDTH       (MacWidth),
    .KOGGE_STONE (1'b1)
  ) u_resolve_q (
    .a        (acc_q[0]),
    .b        (acc_q[1]),
    .carry_in (1'b0),
    .sum      (resolved_q)
  );

  // Shift by whole bytes of TX_SHIFT here, where the adder leaves time, and
  // by the rest in the next stage
  always_ff @(posedge gated_clk) begin
    if (acc_done) begin
      rounded_i <= signed'(resolved_i) >>> {frame_shift[4:3], 3'd0};
      rounded_q <= signed'(resolved_q) >>> {frame_shift[4:3], 3'd0};
    end
  end

  // Shift and saturate the model output
  function automatic logic [15:0] shift_saturate(input logic [MacWidth-1:0] value, input logic [2:0] shift);
    logic signed [MacWidth-1:0] shifted;
    shifted = signed'(value) >>> shift;
    if (shifted[MacWidth-1:15] == '0 || shifted[MacWidth-1:15] == '1) begin
      shift_saturate = shifted[15:0];
    end else if (shifted[MacWidth-1]) begin
      shift_saturate = 16'h8000;
    end else begin
      shift_saturate = 16'h7fff;
    end
  endfunction

  logic [15:0] model_i;
  logic [15:0] model_q;
  logic        model_valid;

  // Move Q into the I register for the second square, which keeps a
  // multiplexer out of the square array.
  always_ff @(posedge gated_clk) begin
    if (rounded_valid) begin
      model_i <= shift_saturate(rounded_i, frame_shift[2:0]);
      model_q <= shift_saturate(rounded_q, frame_shift[2:0]);
    end else if (model_valid) begin
      model_i <= model_q;
    end
  end

  // Square the model output through one array, I then Q, with the rounding
  // constant of the 15-bit shift added to the first
  localparam int SquareRows = 19;

  logic [SquareRows-1:0][MacWidth-1:0] square_rows;
  logic [1:0][MacWidth-1:0]            square;
  logic                                square_half;
  logic                                square_valid;

  always_comb begin
    square_rows[15:0] = product_rows(model_i, model_i, 1'b0);
    square_rows[17:16] = square_half ? square : '0;
    square_rows[18] = square_half ? product_constant(1'b0) : product_constant(1'b0) + MacWidth'(16'h4000);
  end

  logic [MacWidth-1:0] square_sum;
  logic [MacWidth-1:0] square_carry;

  xmc_compressor #(
    .WIDTH (MacWidth),
    .COUNT (SquareRows)
  ) u_square_tree (
    .operands (square_rows),
    .sum      (square_sum),
    .carry    (square_carry)
  );

  always_ff @(posedge gated_clk) begin
    if (model_valid || square_half) begin
      square <= {square_carry, square_sum};
    end
  end

  // Resolve and saturate the envelope. The square is below 2^32, so 32 bits
  // of the two words are enough.
  logic [31:0] magnitude;

  xmc_adder #(
    .WIDTH (32)
  ) u_magnitude (
    .a        (square[0][31:0]),
    .b        (square[1][31:0]),
    .carry_in (1'b0),
    .sum      (magnitude)
  );

  always_ff @(posedge gated_clk) begin
    if (core_rst || restart) begin
      env <= 16'd0;
    end else if (square_valid) begin
      env <= magnitude[31] ? 16'hffff : magnitude[30:15];
    end
  end

  // Clear the tail at the start of the canceller, because a closed clock
  // gate can leave the last cancel frame's tail in flight.
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      operand_valid <= 1'b0;
      part_valid <= 1'b0;
      acc_done <= 1'b0;
      rounded_valid <= 1'b0;
      model_valid <= 1'b0;
      square_half <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      operand_valid <= cancel_cycle;
      part_valid <= operand_valid && !restart;
      acc_done <= part_valid && part_last && !restart;
      rounded_valid <= acc_done && !restart;
      model_valid <= rounded_valid && !restart;
      square_half <= model_valid && !restart;
      square_valid <= square_half && !restart;
    end
  end

endmodule
