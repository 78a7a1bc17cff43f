// Counting memory macro stand-in for the lane proof

// As in macro_stand_in.sv the contents are cut out, and a read returns
// read_data, which the proof leaves free and ties between the two sides.
// Port 0 counts its accesses in two bits, and a read of port 1 records that
// count with its address. The proof can then let one side fall one write
// behind, as long as both sides perform the same writes in the same order and
// read only after the same number of writes, which keeps the two real
// memories equal at every read.
module macro_stand_in_counted #(
  parameter int AddressWidth = 8
) (
  input  logic                    clk0,
  input  logic                    csb0,
  input  logic                    web0,
  input  logic [3:0]              wmask0,
  input  logic [AddressWidth-1:0] addr0,
  input  logic [31:0]             din0,
  output logic [31:0]             dout0,
  input  logic                    clk1,
  input  logic                    csb1,
  input  logic [AddressWidth-1:0] addr1,
  output logic [31:0]             dout1
);

  logic                     csb0_reg;
  logic                     web0_reg;
  logic [3:0]               wmask0_reg;
  logic [AddressWidth-1:0]  addr0_reg;
  logic [31:0]              din0_reg;
  logic                     csb1_reg;
  logic [AddressWidth-1:0]  addr1_reg;
  logic [31:0]              read_data0;
  logic [31:0]              read_data1;
  logic [1:0]               count0;
  logic                     access1;
  logic [AddressWidth+36:0] record0;
  logic [AddressWidth+36:0] pending0;
  logic [AddressWidth+1:0]  record1;

  // Capture the pins at the rising edge
  always_ff @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always_ff @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // Form the record of the captured port 0 access
  assign pending0 = {web0_reg, wmask0_reg, addr0_reg,
                     web0_reg ? 32'd0 : din0_reg & {{8{wmask0_reg[3]}}, {8{wmask0_reg[2]}}, {8{wmask0_reg[1]}},
                                                   {8{wmask0_reg[0]}}}};

  // Perform, count and record the accesses at the falling edge
  always_ff @(negedge clk0) begin
    if (!csb0_reg) begin
      count0 <= count0 + 2'd1;
      record0 <= pending0;
      if (web0_reg) begin
        dout0 <= read_data0;
      end
    end
  end

  always_ff @(negedge clk1) begin
    if (!csb1_reg) begin
      access1 <= !access1;
      record1 <= {count0, addr1_reg};
      dout1 <= read_data1;
    end
  end

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  macro_stand_in_counted #(
    .AddressWidth (8)
  ) u_stand_in (
    .*
  );

endmodule
