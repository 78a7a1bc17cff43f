// Carry-save compressor

module xmc_compressor #(
  parameter int WIDTH = 16,
  parameter int COUNT = 3
) (
  input  logic [COUNT-1:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // Operands left after each level of full adders
  function automatic int level_count(input int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  function automatic int count_at(input int level);
    int count;
    count = COUNT;
    for (int index = 0; index < level; index++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  localparam int Levels = level_count(COUNT);

  // Sums modulo 2^WIDTH, so the carry out of the top bit is dropped
  logic [COUNT-1:0][WIDTH-1:0] rows [Levels+1];

  always_comb begin
    for (int level = 0; level <= Levels; level++) begin
      rows[level] = '0;
    end
    rows[0] = operands;

    for (int level = 0; level < Levels; level++) begin
      for (int group = 0; group < count_at(level) / 3; group++) begin
        rows[level+1][2*group] = rows[level][3*group] ^ rows[level][3*group+1] ^ rows[level][3*group+2];
        rows[level+1][2*group+1] = ((rows[level][3*group] & rows[level][3*group+1]) |
                                    (rows[level][3*group] & rows[level][3*group+2]) |
                                    (rows[level][3*group+1] & rows[level][3*group+2])) << 1;
      end
      for (int rest = 3 * (count_at(level) / 3); rest < count_at(level); rest++) begin
        rows[level+1][rest - count_at(level) / 3] = rows[level][rest];
      end
    end
  end

  assign sum = rows[Levels][0];
  assign carry = COUNT > 1 ? rows[Levels][1] : '0;

endmodule
