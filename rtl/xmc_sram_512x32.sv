// 512x32 memory wrapper
module xmc_sram_512x32 (
  input  logic        clk,
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0
);

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic [31:0] dout0;

  // register port 0 at the macro pins
  always_ff @(posedge clk) begin
    csb0_q <= !en0;
    web0_q <= !we0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= wdata0;
  end

  // Port 1 is tied off. Its read data output stays unconnected.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0_q),
    .web0   (web0_q),
    .wmask0 (wmask0_q),
    .addr0  (addr0_q),
    .din0   (din0_q),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // register read data before any logic
  always_ff @(posedge clk) begin
    rdata0 <= dout0;
  end

endmodule
