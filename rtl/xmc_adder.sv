// Parallel prefix adder

module xmc_adder #(
  parameter int WIDTH = 16,
  parameter bit KOGGE_STONE = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // The carry into bit i+1 is the generate of the group of bits i to 0, so
  // the tree spans the low WIDTH-1 bits.
  localparam int Bits = WIDTH - 1;
  localparam int Levels = $clog2(Bits);
  localparam int Stages = Levels == 0 ? 0 : (KOGGE_STONE ? Levels : 2 * Levels - 1);

  function automatic int trailing_zeros(input int value);
    int count;
    count = 0;
    while (value % 2 == 0 && count < 31) begin
      value = value / 2;
      count++;
    end
    return count;
  endfunction

  function automatic int minimum(input int first, input int second);
    return first < second ? first : second;
  endfunction

  // Distance from a bit to the group that it takes in at a stage, or zero
  function automatic int span(input int stage, input int bit_index);
    int level;
    if (KOGGE_STONE) begin
      level = stage - 1;
      return bit_index >= (1 << level) ? 1 << level : 0;
    end

    // Brent-Kung: groups of 2^stage bits first, then the bits between them
    if (stage <= Levels) begin
      level = stage - 1;
      return (bit_index + 1) % (2 << level) == 0 ? 1 << level : 0;
    end
    level = 2 * Levels - 1 - stage;
    if (bit_index >= (3 << level) - 1 && (bit_index + 1 - (3 << level)) % (2 << level) == 0) begin
      return 1 << level;
    end
    return 0;
  endfunction

  // Lowest bit of the group that a bit holds after a stage
  function automatic int group_low(input int stage, input int bit_index);
    int size;
    int level;
    if (KOGGE_STONE) begin
      return bit_index + 1 > (1 << stage) ? bit_index + 1 - (1 << stage) : 0;
    end
    size = 1 << minimum(trailing_zeros(bit_index + 1), minimum(stage, Levels));
    if (stage > Levels) begin
      level = 2 * Levels - 1 - stage;
      if ((bit_index + 1) % (1 << level) == 0) begin
        return 0;
      end
    end
    return bit_index + 1 - size;
  endfunction

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry;

  assign half_sum = a ^ b;

  // Every stage of the tree is kept, so that synthesis maps it as written.
  // Without it, ABC folds the tree into a ripple chain that takes 13 ns for
  // 33 bits at the slow corner. A group propagate exists only while its group
  // has not reached bit 0.
  for (genvar stage = 0; stage <= Stages; stage++) begin : g_stage
    for (genvar bit_index = 0; bit_index < Bits; bit_index++) begin : g_bit
      localparam int Span = stage == 0 ? 0 : span(stage, bit_index);
      localparam bit Open = group_low(stage, bit_index) > 0;

      (* keep *) logic group_generate;

      if (stage == 0) begin : g_first
        if (bit_index == 0) begin : g_carry_in
          assign group_generate = (a[0] & b[0]) | (half_sum[0] & carry_in);
        end else begin : g_plain
          assign group_generate = a[bit_index] & b[bit_index];
        end
      end else if (Span == 0) begin : g_pass
        assign group_generate = g_stage[stage-1].g_bit[bit_index].group_generate;
      end else begin : g_node
        assign group_generate = g_stage[stage-1].g_bit[bit_index].group_generate |
          (g_stage[stage-1].g_bit[bit_index].g_open.group_propagate &
           g_stage[stage-1].g_bit[bit_index-Span].group_generate);
      end

      if (Open) begin : g_open
        (* keep *) logic group_propagate;

        if (stage == 0) begin : g_first
          assign group_propagate = half_sum[bit_index];
        end else if (Span == 0) begin : g_pass
          assign group_propagate = g_stage[stage-1].g_bit[bit_index].g_open.group_propagate;
        end else begin : g_node
          assign group_propagate = g_stage[stage-1].g_bit[bit_index].g_open.group_propagate &
            g_stage[stage-1].g_bit[bit_index-Span].g_open.group_propagate;
        end
      end
    end
  end

  for (genvar bit_index = 0; bit_index < Bits; bit_index++) begin : g_carry
    assign carry[bit_index+1] = g_stage[Stages].g_bit[bit_index].group_generate;
  end

  assign carry[0] = carry_in;
  assign sum = half_sum ^ carry;

endmodule
