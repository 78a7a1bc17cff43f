// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain count, lengths, cycle count and flop_state(), from the chain record
  `include "scan_chains.svh"

  localparam real HalfPeriod = 25.0;

  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:CYCLES-1];

  // Both clocks at the shift rate, rising together
  always #(HalfPeriod) clk = ~clk;
  always #(HalfPeriod) reg_clk = ~reg_clk;

  // The resets are synchronous and the scan path bypasses them, so they are
  // simply held asserted.
  ebla_xmc dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .reg_clk        (reg_clk),
    .reg_rst_n      (1'b0),
    .rx_data        (32'd0),
    .rx_valid       (1'b0),
    .agc_gain       (4'd0),
    .tx_data        (32'd0),
    .tx_valid       (1'b0),
    .out_data       (),
    .out_valid      (),
    .s_axil_awaddr  (16'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (16'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int flop_errors [CHAINS];
  int flop_first [CHAINS];
  int output_errors [CHAINS];
  int output_first [CHAINS];
  int output_bits [CHAINS];

  // Compare every flop of a chain with the bit that entered it length - 1 - p edges ago
  task automatic check_flops(input int chain);
    logic [MAX_LENGTH-1:0] state;
    int length;

    state = flop_state(chain);
    length = chain_length(chain);
    for (int position = 0; position < length; position++) begin
      if (state[position] !== pattern[length-1-position][chain]) begin
        if (flop_errors[chain] == 0) begin
          flop_first[chain] = position;
          $display("chain %0d flop %0d holds %b, expected %b", chain, position, state[position],
                   pattern[length-1-position][chain]);
        end
        flop_errors[chain]++;
      end
    end
  endtask

  // The bit shifted in before edge i leaves on scan_out after edge i + length - 1
  task automatic check_output(input int chain, input int edge_index);
    int bit_index;

    bit_index = edge_index - (chain_length(chain) - 1);
    output_bits[chain]++;
    if (scan_out[chain] !== pattern[bit_index][chain]) begin
      if (output_errors[chain] == 0) begin
        output_first[chain] = bit_index;
        $display("chain %0d output bit %0d is %b, expected %b", chain, bit_index, scan_out[chain],
                 pattern[bit_index][chain]);
      end
      output_errors[chain]++;
    end
  endtask

  initial begin
    string pattern_file;

    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $fatal(1, "no +pattern=FILE given");
    end
    $readmemb(pattern_file, pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if ($isunknown(pattern[cycle])) begin
        $fatal(1, "pattern line %0d is missing or not binary", cycle);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      flop_errors[chain] = 0;
      flop_first[chain] = -1;
      output_errors[chain] = 0;
      output_first[chain] = -1;
      output_bits[chain] = 0;
    end
    $display("shifting %0d cycles into %0d chains", CYCLES, CHAINS);

    // Change scan_in on the falling edge, after checking what the rising edge did
    scan_in = pattern[0];
    for (int edge_index = 0; edge_index < CYCLES; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index == chain_length(chain) - 1) begin
          check_flops(chain);
        end
        if (edge_index >= chain_length(chain) - 1) begin
          check_output(chain, edge_index);
        end
      end
      if (edge_index % 200 == 199) begin
        $display("%0d of %0d cycles shifted", edge_index + 1, CYCLES);
        $fflush();
      end
      if (edge_index + 1 < CYCLES) begin
        scan_in = pattern[edge_index+1];
      end
    end

    // One line a chain for the driver to read
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("result chain %0d length %0d flop_errors %0d flop_first %0d output_bits %0d output_errors %0d output_first %0d",
               chain, chain_length(chain), flop_errors[chain], flop_first[chain], output_bits[chain],
               output_errors[chain], output_first[chain]);
    end
    $display("scan shift finished");
    $finish;
  end

endmodule
