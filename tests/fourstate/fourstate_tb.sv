// Four-state reset test

`timescale 1ns / 1ps

module fourstate_tb;

  localparam real PERIOD_NS = 12.207;
  localparam int FRAME = 16;
  localparam int LATENCY = 24;
  localparam int SAMPLES = 8;
  localparam int FIRST_SAMPLE = 40;
  localparam int END_EDGE = 600;
  localparam int AXI_WAIT = 16;

  // Ports
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic [31:0] rx_data;
  logic rx_valid;
  logic [3:0] agc_gain;
  logic [31:0] tx_data;
  logic tx_valid;
  wire [31:0] out_data;
  wire out_valid;
  logic [15:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire irq;
  logic scan_en;
  logic [9:0] scan_in;
  wire [9:0] scan_out;

  ebla_xmc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .agc_gain       (agc_gain),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int core_reset_edges;
  int reg_reset_edges;
  int check_edge;
  int release_edge;
  int cycle;
  int errors;
  int reads;
  int writes;
  int frames_sent;
  int outputs_seen;
  int out_known;
  logic [31:0] sent [0:SAMPLES-1];
  logic [31:0] last_out;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at edge %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("FOURSTATE FAIL %0d errors, stopped", errors);
      $finish;
    end
  endtask

  // Clocks, reg_clk rising on every odd edge of clk
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    cycle = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      reg_clk = cycle[0];
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Resets from time zero, rst_n for core_reset_edges clk edges and
  // reg_rst_n for reg_reset_edges reg_clk edges
  initial begin
    if (!$value$plusargs("core_reset=%d", core_reset_edges)) core_reset_edges = 8;
    if (!$value$plusargs("reg_reset=%d", reg_reset_edges)) reg_reset_edges = 4;
    check_edge = core_reset_edges > 2 * reg_reset_edges - 1 ? core_reset_edges : 2 * reg_reset_edges - 1;
    release_edge = check_edge + 1;
    $display("rst_n low for %0d clk edges, reg_rst_n low for %0d reg_clk edges, outputs checked from edge %0d",
             core_reset_edges, reg_reset_edges, check_edge);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait (cycle == core_reset_edges);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
  end

  initial begin
    wait (cycle == 2 * reg_reset_edges - 1);
    #(PERIOD_NS / 4.0);
    reg_rst_n = 1'b1;
  end

  // Control outputs known from the last reset edge on
  // RX_DELAY resets to 1 and the mode to bypass, so frame n gives r[n-1]
  // and frame 0 gives zero.
  always @(negedge clk) begin
    if (cycle >= check_edge) begin
      if (^{out_valid, irq, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp,
            s_axil_rvalid, s_axil_rresp} === 1'bx) begin
        fail($sformatf("control output unknown: out_valid %b irq %b awready %b wready %b arready %b bvalid %b bresp %b rvalid %b rresp %b",
                       out_valid, irq, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp,
                       s_axil_rvalid, s_axil_rresp));
      end
      if (s_axil_rvalid === 1'b1 && ^s_axil_rdata === 1'bx) fail($sformatf("RDATA unknown with RVALID: %h", s_axil_rdata));
      if (out_valid === 1'b1) begin
        if (outputs_seen >= frames_sent) begin
          fail("out_valid without a frame");
        end
        else if (cycle != FIRST_SAMPLE + FRAME * outputs_seen + LATENCY) begin
          fail($sformatf("output of frame %0d came at edge %0d, expected %0d", outputs_seen, cycle,
                         FIRST_SAMPLE + FRAME * outputs_seen + LATENCY));
        end
        else if (out_data !== (outputs_seen == 0 ? 32'd0 : sent[outputs_seen - 1])) begin
          fail($sformatf("out_data of frame %0d is %h, expected %h", outputs_seen, out_data,
                         outputs_seen == 0 ? 32'd0 : sent[outputs_seen - 1]));
        end
        else begin
          $display("edge %0d: frame %0d output %h", cycle, outputs_seen, out_data);
        end
        outputs_seen++;
        last_out = out_data;
        out_known = 1;
      end
      else if (out_known && out_data !== last_out) begin
        fail($sformatf("out_data changed between frames to %h", out_data));
      end
    end
  end

  // Received and TX samples in bypass, one frame every 16 edges
  initial begin
    rx_valid = 1'b0;
    rx_data = 32'd0;
    agc_gain = 4'd0;
    tx_valid = 1'b0;
    tx_data = 32'd0;
    frames_sent = 0;
    for (int index = 0; index < SAMPLES; index++) begin
      sent[index] = 32'h1000_0000 * (index + 1) + 32'h0001_2345 * (index + 3);
      wait (cycle == FIRST_SAMPLE + FRAME * index - 1);
      @(negedge clk);
      rx_valid = 1'b1;
      rx_data = sent[index];
      agc_gain = 4'(index);
      frames_sent++;
      @(negedge clk);
      rx_valid = 1'b0;
      rx_data = 32'd0;
      @(negedge clk);
      @(negedge clk);
      tx_valid = 1'b1;
      tx_data = ~sent[index];
      @(negedge clk);
      tx_valid = 1'b0;
      tx_data = 32'd0;
    end
  end

  // Register port transfers, driven after the falling edge of reg_clk
  task automatic axi_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input logic [1:0] response);
    int waited;

    @(negedge reg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < AXI_WAIT);
    if (s_axil_arready !== 1'b1) begin
      fail($sformatf("read of %h not accepted within %0d register cycles", address, AXI_WAIT));
      $display("FOURSTATE FAIL read time-out");
      $finish;
    end
    @(negedge reg_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    waited = 0;
    while (s_axil_rvalid !== 1'b1 && waited < AXI_WAIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (s_axil_rvalid !== 1'b1) begin
      fail($sformatf("read of %h gave no response within %0d register cycles", address, AXI_WAIT));
      $display("FOURSTATE FAIL read time-out");
      $finish;
    end
    if (s_axil_rresp !== response || (s_axil_rdata & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h returned %h with %b, expected %h under %h with %b", address, s_axil_rdata,
                     s_axil_rresp, expected, mask, response));
    end
    else begin
      $display("edge %0d: read %h = %h, response %b", cycle, address, s_axil_rdata, s_axil_rresp);
    end
    @(posedge reg_clk);
    @(negedge reg_clk);
    s_axil_rready = 1'b0;
    reads++;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] response);
    int waited;

    @(negedge reg_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < AXI_WAIT);
    if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1) begin
      fail($sformatf("write of %h not accepted within %0d register cycles", address, AXI_WAIT));
      $display("FOURSTATE FAIL write time-out");
      $finish;
    end
    @(negedge reg_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    waited = 0;
    while (s_axil_bvalid !== 1'b1 && waited < AXI_WAIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (s_axil_bvalid !== 1'b1) begin
      fail($sformatf("write of %h gave no response within %0d register cycles", address, AXI_WAIT));
      $display("FOURSTATE FAIL write time-out");
      $finish;
    end
    if (s_axil_bresp !== response) fail($sformatf("write of %h answered %b, expected %b", address, s_axil_bresp, response));
    else $display("edge %0d: wrote %h = %h, response %b", cycle, address, data, s_axil_bresp);
    @(posedge reg_clk);
    @(negedge reg_clk);
    s_axil_bready = 1'b0;
    writes++;
  endtask

  // Register reads from the first cycle after the resets
  initial begin
    s_axil_awaddr = 16'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 16'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 10'd0;
    reads = 0;
    writes = 0;
    errors = 0;
    out_known = 0;
    outputs_seen = 0;
    last_out = 32'd0;
    wait (cycle == release_edge);

    // Check the ID and reset values
    axi_read(16'h0000, 32'hFFFF_0FFF, 32'h584D_0001, 2'b00);
    if (s_axil_rdata[15:12] < 3 || s_axil_rdata[15:12] > 5) fail($sformatf("ID gives LANES = %0d", s_axil_rdata[15:12]));
    axi_read(16'h0004, 32'hFFFF_FFFF, 32'h0000_0000, 2'b00);
    axi_read(16'h0014, 32'hFFFF_FFFF, 32'h0000_0001, 2'b00);
    axi_read(16'h001C, 32'hFFFF_FFFF, 32'h0A0F_100F, 2'b00);
    axi_read(16'h0020, 32'hFFFF_FFFF, 32'h0000_0004, 2'b00);
    axi_read(16'h0028, 32'hFFFF_FFFF, 32'h0000_0000, 2'b10);

    // Write and read back the TX delay while the samples run
    axi_write(16'h0010, 32'h0000_0007, 2'b00);
    axi_read(16'h0010, 32'hFFFF_FFFF, 32'h0000_0007, 2'b00);
    axi_read(16'h0000, 32'hFFFF_0FFF, 32'h584D_0001, 2'b00);
  end

  // End of the run
  initial begin
    wait (cycle == END_EDGE);
    @(negedge clk);
    if (reads != 8 || writes != 1) fail($sformatf("%0d reads and %0d writes done, expected 8 and 1", reads, writes));
    if (outputs_seen != SAMPLES) fail($sformatf("%0d outputs seen, expected %0d", outputs_seen, SAMPLES));
    $display("edge %0d: %0d reads, %0d writes, %0d outputs checked", cycle, reads, writes, outputs_seen);
    if (errors > 0) $display("FOURSTATE FAIL %0d errors", errors);
    else $display("FOURSTATE PASS");
    $finish;
  end

endmodule
