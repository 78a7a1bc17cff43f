// Register block

module xmc_regs #(
  parameter int LANES = 4
) (
  input  logic               reg_clk,
  input  logic               reg_rst_n,
  input  logic               scan_en,

  // AXI4-Lite slave
  input  logic [15:0]        s_axil_awaddr,
  input  logic               s_axil_awvalid,
  output logic               s_axil_awready,
  input  logic [31:0]        s_axil_wdata,
  input  logic [3:0]         s_axil_wstrb,
  input  logic               s_axil_wvalid,
  output logic               s_axil_wready,
  output logic [1:0]         s_axil_bresp,
  output logic               s_axil_bvalid,
  input  logic               s_axil_bready,
  input  logic [15:0]        s_axil_araddr,
  input  logic               s_axil_arvalid,
  output logic               s_axil_arready,
  output logic [31:0]        s_axil_rdata,
  output logic [1:0]         s_axil_rresp,
  output logic               s_axil_rvalid,
  input  logic               s_axil_rready,
  output logic               irq,

  // Configuration levels
  output logic               cfg_enable,
  output logic               cfg_adapt,
  output logic [8:0]         cfg_tx_delay,
  output logic [8:0]         cfg_rx_delay,
  output logic [7:0]         cfg_blk_delay,
  output logic [4:0]         cfg_tx_shift,
  output logic [4:0]         cfg_ref_shift,
  output logic [4:0]         cfg_est_shift,
  output logic [3:0]         cfg_mu_shift,
  output logic [3:0]         cfg_blk_shift,
  output logic [23:0]        cfg_nco_freq,
  output logic [511:0]       tx_taps,

  // Coefficient window command
  output logic               win_req_toggle,
  output logic               win_req_write,
  output logic [2:0]         win_req_lane,
  output logic [7:0]         win_req_word,
  output logic [31:0]        win_req_wdata,
  output logic [3:0]         win_req_wstrb,
  output logic               reg_rst_active,

  // Core status and window completion
  input  logic               st_cancel,
  input  logic               st_sweep,
  input  logic               st_core_reset,
  input  logic               st_adapt_hold,
  input  logic               st_lanes_busy,
  input  logic               ev_rx_early,
  input  logic               ev_tx_miss,
  input  logic               ev_tx_double,
  input  logic               ev_gain_ovf,
  input  logic               win_done,
  input  logic               win_err,
  input  logic [31:0]        win_rdata
);

  localparam logic [1:0] Okay = 2'b00;
  localparam logic [1:0] SlaveError = 2'b10;

  typedef enum logic [2:0] {
    Idle,
    WriteHandshake,
    WriteExecute,
    ReadHandshake,
    ReadExecute,
    WindowWait,
    WriteResponse,
    ReadResponse
  } state_t;

  // Register the reset input
  logic reg_rst_q;
  logic reset;

  always_ff @(posedge reg_clk) begin
    reg_rst_q <= reg_rst_n;
  end

  assign reset = !reg_rst_q;

  always_ff @(posedge reg_clk) begin
    reg_rst_active <= reset;
  end

  // Register address and data, byte offset dropped
  logic [13:0] write_word;
  logic [31:0] wdata_in;
  logic [3:0]  wstrb_in;
  logic [13:0] read_word;

  always_ff @(posedge reg_clk) begin
    write_word <= s_axil_awaddr[15:2];
    wdata_in <= s_axil_wdata;
    wstrb_in <= s_axil_wstrb;
    read_word <= s_axil_araddr[15:2];
  end

  // Decode word addresses
  function automatic logic window_hit(input logic [5:0] block);
    window_hit = block >= 6'd4 && block < 6'(4 + LANES);
  endfunction

  function automatic logic tap_hit(input logic [9:0] group);
    tap_hit = group == 10'd1;
  endfunction

  function automatic logic register_hit(input logic [13:0] word);
    register_hit = word <= 14'd9 || tap_hit(word[13:4]);
  endfunction

  // Read the register map
  logic [3:0]        irq_enable;
  logic [3:0]        sticky;
  logic [15:0][31:0] taps;

  assign tx_taps = taps;

  function automatic logic [31:0] register_value(input logic [13:0] word);
    register_value = 32'd0;
    if (tap_hit(word[13:4])) begin
      register_value = taps[word[3:0]];
    end else if (word[13:4] == 10'd0) begin
      case (word[3:0])
        4'd0: register_value = {16'h584d, 4'(LANES), 4'd0, 8'h01};
        4'd1: register_value = {30'd0, cfg_adapt, cfg_enable};
        4'd2: register_value = {19'd0, st_lanes_busy, st_adapt_hold, st_core_reset, st_sweep, st_cancel, 4'd0, sticky};
        4'd3: register_value = {28'd0, irq_enable};
        4'd4: register_value = {23'd0, cfg_tx_delay};
        4'd5: register_value = {23'd0, cfg_rx_delay};
        4'd6: register_value = {24'd0, cfg_blk_delay};
        4'd7: register_value = {4'd0, cfg_mu_shift, 3'd0, cfg_est_shift, 3'd0, cfg_ref_shift, 3'd0, cfg_tx_shift};
        4'd8: register_value = {28'd0, cfg_blk_shift};
        4'd9: register_value = {8'd0, cfg_nco_freq};
        default: register_value = 32'd0;
      endcase
    end
  endfunction

  // Serve one transfer at a time. VALID and READY steer the state directly,
  // because a ready or response must drop at the edge of its handshake.
  // Addresses and data are taken from their input flops.
  state_t state;
  logic   write_window;
  logic   read_window;
  logic   write_refused;
  logic   register_write;
  logic   window_start;

  assign write_window = window_hit(write_word[13:8]);
  assign read_window = window_hit(read_word[13:8]);
  assign write_refused = !register_hit(write_word) || (tap_hit(write_word[13:4]) && st_cancel);
  assign register_write = state == WriteExecute && !write_refused;
  assign window_start = !st_core_reset && ((state == WriteExecute && write_window) ||
                                           (state == ReadExecute && read_window));

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      state <= Idle;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= Okay;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= Okay;
      s_axil_rdata <= 32'd0;
    end else begin
      case (state)
        Idle: begin
          // A write waits for both channels and goes ahead of a read.
          if (s_axil_awvalid && s_axil_wvalid) begin
            if (!(st_core_reset && window_hit(s_axil_awaddr[15:10]))) begin
              s_axil_awready <= 1'b1;
              s_axil_wready <= 1'b1;
              state <= WriteHandshake;
            end
          end else if (!s_axil_awvalid && !s_axil_wvalid && s_axil_arvalid) begin
            if (!(st_core_reset && window_hit(s_axil_araddr[15:10]))) begin
              s_axil_arready <= 1'b1;
              state <= ReadHandshake;
            end
          end
        end

        WriteHandshake: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          state <= WriteExecute;
        end

        WriteExecute: begin
          if (window_start) begin
            state <= WindowWait;
          end else begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= write_refused ? SlaveError : Okay;
            state <= WriteResponse;
          end
        end

        ReadHandshake: begin
          s_axil_arready <= 1'b0;
          state <= ReadExecute;
        end

        ReadExecute: begin
          if (window_start) begin
            state <= WindowWait;
          end else begin
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= register_hit(read_word) ? Okay : SlaveError;
            s_axil_rdata <= register_value(read_word);
            state <= ReadResponse;
          end
        end

        WindowWait: begin
          // A core reset before the completion drops the command.
          if (win_done || st_core_reset) begin
            if (win_req_write) begin
              s_axil_bvalid <= 1'b1;
              s_axil_bresp <= (win_done && !win_err) ? Okay : SlaveError;
              state <= WriteResponse;
            end else begin
              s_axil_rvalid <= 1'b1;
              s_axil_rresp <= (win_done && !win_err) ? Okay : SlaveError;
              s_axil_rdata <= (win_done && !win_err) ? win_rdata : 32'd0;
              state <= ReadResponse;
            end
          end
        end

        WriteResponse: begin
          if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            state <= Idle;
          end
        end

        ReadResponse: begin
          if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            state <= Idle;
          end
        end

      endcase
    end
  end

  // Gate the register file clock
  logic file_clock_en;
  logic file_clk;

  assign file_clock_en = reset || state == WriteExecute || state == ReadExecute;

  xmc_clock_gate u_cg_file (
    .clk         (reg_clk),
    .enable      (file_clock_en),
    .test_enable (scan_en),
    .gated_clk   (file_clk)
  );

  // Toggle the window command once per access
  always_ff @(posedge reg_clk) begin
    if (reset || st_core_reset) begin
      win_req_toggle <= 1'b0;
    end else if (window_start) begin
      win_req_toggle <= !win_req_toggle;
    end
  end

  always_ff @(posedge file_clk) begin
    if (window_start) begin
      win_req_write <= state == WriteExecute;
      if (state == WriteExecute) begin
        win_req_lane <= 3'(write_word[13:8] - 6'd4);
        win_req_word <= write_word[7:0];
      end else begin
        win_req_lane <= 3'(read_word[13:8] - 6'd4);
        win_req_word <= read_word[7:0];
      end
      win_req_wdata <= wdata_in;
      win_req_wstrb <= wstrb_in;
    end
  end

  // Write registers by byte lane
  logic [31:0] byte_mask;

  assign byte_mask = {{8{wstrb_in[3]}}, {8{wstrb_in[2]}}, {8{wstrb_in[1]}}, {8{wstrb_in[0]}}};

  always_ff @(posedge file_clk) begin
    if (reset) begin
      cfg_enable <= 1'b0;
      cfg_adapt <= 1'b0;
      irq_enable <= 4'd0;
      cfg_tx_delay <= 9'd1;
      cfg_rx_delay <= 9'd1;
      cfg_blk_delay <= 8'd1;
      cfg_tx_shift <= 5'd15;
      cfg_ref_shift <= 5'd16;
      cfg_est_shift <= 5'd15;
      cfg_mu_shift <= 4'd10;
      cfg_blk_shift <= 4'd4;
      cfg_nco_freq <= 24'd0;
      taps <= '0;
    end else if (register_write) begin
      if (tap_hit(write_word[13:4])) begin
        taps[write_word[3:0]] <= (taps[write_word[3:0]] & ~byte_mask) | (wdata_in & byte_mask);
      end else begin
        case (write_word[3:0])
          4'd1: begin
            if (wstrb_in[0]) begin
              cfg_enable <= wdata_in[0];
              cfg_adapt <= wdata_in[1];
            end
          end
          4'd3: begin
            if (wstrb_in[0]) begin
              irq_enable <= wdata_in[3:0];
            end
          end
          4'd4: begin
            if (wstrb_in[0]) begin
              cfg_tx_delay[7:0] <= wdata_in[7:0];
            end
            if (wstrb_in[1]) begin
              cfg_tx_delay[8] <= wdata_in[8];
            end
          end
          4'd5: begin
            if (wstrb_in[0]) begin
              cfg_rx_delay[7:0] <= wdata_in[7:0];
            end
            if (wstrb_in[1]) begin
              cfg_rx_delay[8] <= wdata_in[8];
            end
          end
          4'd6: begin
            if (wstrb_in[0]) begin
              cfg_blk_delay <= wdata_in[7:0];
            end
          end
          4'd7: begin
            if (wstrb_in[0]) begin
              cfg_tx_shift <= wdata_in[4:0];
            end
            if (wstrb_in[1]) begin
              cfg_ref_shift <= wdata_in[12:8];
            end
            if (wstrb_in[2]) begin
              cfg_est_shift <= wdata_in[20:16];
            end
            if (wstrb_in[3]) begin
              cfg_mu_shift <= wdata_in[27:24];
            end
          end
          4'd8: begin
            if (wstrb_in[0]) begin
              cfg_blk_shift <= wdata_in[3:0];
            end
          end
          4'd9: begin
            if (wstrb_in[0]) begin
              cfg_nco_freq[7:0] <= wdata_in[7:0];
            end
            if (wstrb_in[1]) begin
              cfg_nco_freq[15:8] <= wdata_in[15:8];
            end
            if (wstrb_in[2]) begin
              cfg_nco_freq[23:16] <= wdata_in[23:16];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Update sticky bits, an event winning over a clear
  logic [3:0] status_clear;
  logic [3:0] status_events;

  assign status_clear = (register_write && write_word == 14'd2 && wstrb_in[0]) ?
                        wdata_in[3:0] : 4'd0;
  assign status_events = {ev_gain_ovf, ev_tx_double, ev_tx_miss, ev_rx_early};

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      sticky <= 4'd0;
      irq <= 1'b0;
    end else begin
      sticky <= (sticky & ~status_clear) | status_events;
      irq <= |(sticky & irq_enable);
    end
  end

endmodule
