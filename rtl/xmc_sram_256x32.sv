// 256x32 memory wrapper
module xmc_sram_256x32 #(
  parameter bit PORT1_USED = 1'b1
) (
  input  logic        clk,
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  input  logic        en1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata0,
  output logic [31:0] rdata1
);

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [7:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1;
  logic [7:0]  addr1_mux;
  logic [31:0] dout0;
  logic [31:0] dout1;

  // register port 0 at the macro pins
  always_ff @(posedge clk) begin
    csb0_q <= !en0;
    web0_q <= !we0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= wdata0;
  end

  // register port 1, or tie it off
  if (PORT1_USED) begin : g_port1
    logic       csb1_q;
    logic [7:0] addr1_q;

    always_ff @(posedge clk) begin
      csb1_q <= !en1;
      addr1_q <= addr1;
    end

    assign csb1 = csb1_q;
    assign addr1_mux = addr1_q;
  end else begin : g_port1_tied
    assign csb1 = 1'b1;
    assign addr1_mux = '0;
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0_q),
    .web0   (web0_q),
    .wmask0 (wmask0_q),
    .addr0  (addr0_q),
    .din0   (din0_q),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1_mux),
    .dout1  (dout1)
  );

  // register read data before any logic
  always_ff @(posedge clk) begin
    rdata0 <= dout0;
  end

  if (PORT1_USED) begin : g_read1
    always_ff @(posedge clk) begin
      rdata1 <= dout1;
    end
  end else begin : g_read1_tied
    assign rdata1 = '0;
  end

endmodule
