// Blocker buffer start miter

module blocker_start_miter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_rst,
  input  logic        frame_go,
  input  logic [3:0]  frame_cycle,
  input  logic        frame_busy,
  input  logic [7:0]  blk_delay,
  input  logic [3:0]  blk_shift,
  input  logic [23:0] nco_freq,
  input  logic [31:0] residual
);

  // Original and mutated unit on the same free inputs
  logic [31:0] blocker_original;
  logic [31:0] blocker_mutant;
  logic [31:0] estimate_original;
  logic [31:0] estimate_mutant;

  xmc_blocker u_original (
    .clk         (clk),
    .scan_en     (scan_en),
    .core_rst    (core_rst),
    .frame_go    (frame_go),
    .frame_cycle (frame_cycle),
    .frame_busy  (frame_busy),
    .blk_delay   (blk_delay),
    .blk_shift   (blk_shift),
    .nco_freq    (nco_freq),
    .residual    (residual),
    .blocker     (blocker_original),
    .estimate    (estimate_original)
  );

  xmc_blocker_mutant u_mutant (
    .clk         (clk),
    .scan_en     (scan_en),
    .core_rst    (core_rst),
    .frame_go    (frame_go),
    .frame_cycle (frame_cycle),
    .frame_busy  (frame_busy),
    .blk_delay   (blk_delay),
    .blk_shift   (blk_shift),
    .nco_freq    (nco_freq),
    .residual    (residual),
    .blocker     (blocker_mutant),
    .estimate    (estimate_mutant)
  );

  // Compare every memory word
  logic memory_equal;

  always_comb begin
    memory_equal = 1'b1;
    for (int word = 0; word < 256; word++) begin
      memory_equal &= u_original.u_mem.u_macro.mem[word] == u_mutant.u_mem.u_macro.mem[word];
    end
  end

  // Compare every flop and latch
  logic registers_equal;

`define BLOCKER_SAME(name) registers_equal &= u_original.name == u_mutant.name;

  always_comb begin
    registers_equal = 1'b1;
    `BLOCKER_SAME(acc)
    `BLOCKER_SAME(blocker)
    `BLOCKER_SAME(cosine)
    `BLOCKER_SAME(estimate)
    `BLOCKER_SAME(fill)
    `BLOCKER_SAME(lo_operand)
    `BLOCKER_SAME(mix_operand)
    `BLOCKER_SAME(mix_sum)
    `BLOCKER_SAME(mixed)
    `BLOCKER_SAME(negative_sine)
    `BLOCKER_SAME(operand_first)
    `BLOCKER_SAME(operand_valid)
    `BLOCKER_SAME(phase)
    `BLOCKER_SAME(read_hit)
    `BLOCKER_SAME(shift_select)
    `BLOCKER_SAME(sine)
    `BLOCKER_SAME(step)
    `BLOCKER_SAME(step_run)
    `BLOCKER_SAME(write_pointer)
    `BLOCKER_SAME(u_cg_frame.u_cell.u_gate.enable)
    `BLOCKER_SAME(u_mem.csb0_q)
    `BLOCKER_SAME(u_mem.web0_q)
    `BLOCKER_SAME(u_mem.wmask0_q)
    `BLOCKER_SAME(u_mem.addr0_q)
    `BLOCKER_SAME(u_mem.din0_q)
    `BLOCKER_SAME(u_mem.rdata0)
    `BLOCKER_SAME(u_mem.u_macro.csb0_reg)
    `BLOCKER_SAME(u_mem.u_macro.web0_reg)
    `BLOCKER_SAME(u_mem.u_macro.wmask0_reg)
    `BLOCKER_SAME(u_mem.u_macro.addr0_reg)
    `BLOCKER_SAME(u_mem.u_macro.din0_reg)
    `BLOCKER_SAME(u_mem.u_macro.dout0)
  end

  // The wrapper's mask flop loads 4'hf at every rising edge
  logic mask_loaded;

  assign mask_loaded = u_original.u_mem.wmask0_q == 4'hf;

  // Count rising edges up to two
  logic [1:0] edges;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  // Start from zeros and reach equal states by the second edge
  always_comb begin
    assert (blocker_original == blocker_mutant);
    assert (estimate_original == estimate_mutant);
    if (edges != 2'd0) begin
      assert (mask_loaded);
    end
    if (edges == 2'd2) begin
      assert (memory_equal);
      assert (registers_equal);
    end
  end

endmodule
