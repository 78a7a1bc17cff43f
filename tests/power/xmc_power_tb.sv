// Testbench with an activity dump for power

module xmc_power_tb;

  xmc_tb bench ();

  int first_edge;
  int last_edge;
  string dump_file;

  // Dump the clk edges first_edge to last_edge - 1
  // The dump opens and closes at falling edges of clk, so that every
  // register and memory event of those cycles falls inside it.
  initial begin
    if (!$value$plusargs("dump_first=%d", first_edge) || !$value$plusargs("dump_last=%d", last_edge) ||
        !$value$plusargs("dump_file=%s", dump_file) || first_edge < 2 || last_edge <= first_edge) begin
      $display("BENCH FAIL the dump needs +dump_first, +dump_last and +dump_file");
      $finish;
    end
    wait (bench.cycle == first_edge - 1);
    @(negedge bench.clk);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    $display("DUMP start_ns %0.3f", $realtime);
    wait (bench.cycle == last_edge - 1);
    @(negedge bench.clk);
    $display("DUMP end_ns %0.3f", $realtime);
    $dumpoff;
  end

endmodule
