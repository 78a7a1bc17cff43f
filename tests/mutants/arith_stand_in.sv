// Arithmetic stand-ins for the clock enable proofs

// The outputs come from undriven wires, which the job exposes as inputs, so
// the proof takes them as free values in every step. The miter ties each
// instance of the original side to the same instance of the mutant side
// whenever their inputs agree, which is all that the equivalence of the two
// sides may use of the real arithmetic.
module xmc_compressor #(
  parameter int WIDTH = 16,
  parameter int COUNT = 3
) (
  input  logic [COUNT-1:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  logic [WIDTH-1:0] arith_sum;
  logic [WIDTH-1:0] arith_carry;

  assign sum = arith_sum;
  assign carry = arith_carry;

endmodule

module xmc_adder #(
  parameter int WIDTH = 16,
  parameter bit KOGGE_STONE = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] arith_sum;

  assign sum = arith_sum;

endmodule
