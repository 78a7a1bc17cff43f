// Ebla-XMC top-level testbench

module xmc_tb;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int EITHER = 4;

  localparam int STRICT = 1;
  localparam int MAY_DROP = 2;
  localparam int ADDRESS_FIRST = 4;
  localparam int DATA_FIRST = 8;
  localparam int SLOW_READY = 16;
  localparam int IRQ_CHECK = 32;

  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_BOTH = 2;
  localparam int OP_POLL = 3;
  localparam int OP_OVERLAP = 4;

  localparam int FRAME = 16;
  localparam int LATENCY = 24;
  localparam int PREAMBLE_RESET = 8;
  localparam int ID_READ_EDGE = 11;
  localparam int MAX_ERRORS = 20;

  typedef struct {
    int at;
    logic [31:0] value;
    logic [31:0] extra;
  } event_t;

  typedef struct {
    int at;
    string text;
  } note_t;

  typedef struct {
    int at;
    real value_i;
    real value_q;
    real tone_i;
    real tone_q;
  } clean_t;

  typedef struct {
    int at;
    int count;
    real power;
    real limit_db;
    int line;
  } reduce_t;

  typedef struct {
    int kind;
    int start;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] alternative;
    int response;
    int handshake_min;
    int handshake_max;
    int answer_cycles;
    int deadline;
    int flags;
    int line;
  } op_t;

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

  // Run state
  string test_name;
  string case_file;
  real period_ns;
  int cycle;
  int end_edge;
  int errors;
  int lanes;
  int case_loaded;
  int junk;
  int stopped;

  // Scheduled stimulus and expectations
  event_t rx_queue[$];
  event_t tx_queue[$];
  event_t out_queue[$];
  event_t irq_queue[$];
  event_t core_reset_queue[$];
  event_t reg_reset_queue[$];
  event_t mark_queue[$];
  event_t junk_queue[$];
  note_t note_queue[$];
  clean_t clean_queue[$];
  reduce_t reduce_queue[$];
  op_t op_queue[$];

  // Reset drivers
  int core_reset_left;
  int reg_reset_left;
  int reg_reset_start;
  int reg_reset_release;

  // Values applied at the last edge
  logic applied_rx_valid;
  logic applied_rst_n;

  // Frame acceptance and output checks
  int last_taken;
  int pending_out[$];
  int frames_taken;
  int frames_checked;
  int samples_early;
  logic [31:0] last_out;
  int last_out_known;

  // Residual of the measured outputs, and its projection on the blocker tone
  int residual_count;
  real residual_power;
  real residual_tone_i;
  real residual_tone_q;

  // Throughput window
  int mark_open;
  int mark_first_out;
  int mark_last_out;
  int mark_outputs;
  real mark_start_ns;
  real mark_end_ns;

  // Register port master
  int op_active;
  op_t op;
  int aw_edge;
  int w_edge;
  int ar_edge;
  int response_edge;
  int read_edge;
  int ready_wait;
  int delayed_channel;
  int poll_next;
  int ops_done;
  int ops_dropped;
  int write_done;
  int read_done;
  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic b_handshake;
  logic r_handshake;
  logic [1:0] b_seen;
  logic [1:0] r_seen;
  logic [31:0] r_data_seen;
  logic irq_seen;
  logic [3:0] irq_enable;

  // Register port monitor
  int address_waiting;
  int data_waiting;
  int writes_open;
  int reads_open;
  logic b_held;
  logic r_held;
  logic [1:0] b_held_resp;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at edge %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors in test %s, stopped", errors, test_name);
      stopped = 1;
      $finish;
    end
  endtask

  // Clocks from one process, reg_clk rising on every odd edge of clk
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.207;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      reg_clk = cycle[0];
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Case file
  //
  // Each line is a kind, the clk edge at which it applies, and hex fields. rx and tx
  // give a sample sampled at that edge, rst and regrst a reset low for a number of
  // clk or reg_clk edges, out the expected out_data and its mask, irq the expected
  // level, mark the start (1) and end (2) of the throughput window, and junk whether
  // idle inputs carry random data. write, read, both, overlap and poll are register
  // port operations, whose fields are the address, data, mask or strobe, the other
  // data a read may return, the response (4 for OKAY or SLVERR), the first and last
  // edge allowed for the handshake, the register clock cycles allowed for the response,
  // the edge by which it must be done, and the flags. both presents a write and a read
  // together, and overlap presents a write as soon as its read has been accepted.
  // clean and reduce carry decimal fields. clean gives, for the output at its edge, the
  // received sample without its product (I, Q) and the blocker phase (cosine, sine).
  // reduce asks for the count of outputs measured since the last reduce, the mean power
  // of the product in them, and the least reduction in dB.
  task automatic load_case();
    int file;
    int count;
    int line_number;
    int at;
    string line;
    string kind;
    string digits;
    string padded;
    int fields;
    logic [31:0] field [0:9];
    real number [0:3];
    event_t item;
    note_t note;
    clean_t clean;
    reduce_t reduce;
    op_t entry;

    case_file = $sformatf("tests/cases/lanes%0d/%s/events.txt", lanes, test_name);
    file = $fopen(case_file, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s", case_file);
      $display("BENCH FAIL missing case file");
      stopped = 1;
      $finish;
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#") continue;
      // Pad the line so that the scan always completes, and count its own fields apart
      fields = 0;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] != " " && line[i] != "\n" && (i == 0 || line[i - 1] == " ")) fields++;
      end
      padded = {line.substr(0, line.len() - 2), " 0 0 0 0 0 0 0 0 0 0 0 0"};
      count = $sscanf(padded, "%s %d", kind, at);
      if (count == 2 && kind == "clean") begin
        count = $sscanf(padded, "%s %d %f %f %f %f", kind, at, number[0], number[1], number[2], number[3]);
        count = count == 6 && fields == 6 ? 2 : 0;
      end
      else if (count == 2 && kind == "reduce") begin
        count = $sscanf(padded, "%s %d %d %f %f", kind, at, field[0], number[0], number[1]);
        count = count == 5 && fields == 5 && int'(field[0]) > 0 && number[0] > 0.0 ? 2 : 0;
      end
      else if (count == 2 && kind != "note") begin
        count = $sscanf(padded, "%s %d %h %h %h %h %d %d %d %d %d %d", kind, at,
                        field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7], field[8], field[9]);
        count = count == 12 ? 2 : 0;
      end
      if (count != 2 || fields < 2 || at <= cycle + 1) begin
        $display("ERROR: %s line %0d cannot be used: %s", case_file, line_number, line);
        $display("BENCH FAIL bad case file");
        stopped = 1;
        $finish;
        return;
      end
      // Require the exact field count of each fixed-size kind, so that a short line never reads as a zero mask
      if (((kind == "rx" || kind == "out") && fields != 4) ||
          ((kind == "tx" || kind == "irq" || kind == "mark" || kind == "junk" || kind == "rst" || kind == "regrst") &&
           fields != 3) || (kind == "end" && fields != 2)) begin
        $display("ERROR: %s line %0d has %0d fields: %s", case_file, line_number, fields, line);
        $display("BENCH FAIL bad case file");
        stopped = 1;
        $finish;
        return;
      end
      item.at = at;
      item.value = field[0];
      item.extra = field[1];
      if (kind == "rx") rx_queue.push_back(item);
      else if (kind == "tx") tx_queue.push_back(item);
      else if (kind == "out") out_queue.push_back(item);
      else if (kind == "irq") irq_queue.push_back(item);
      else if (kind == "mark") mark_queue.push_back(item);
      else if (kind == "junk") junk_queue.push_back(item);
      else if (kind == "rst") core_reset_queue.push_back(item);
      else if (kind == "regrst") reg_reset_queue.push_back(item);
      else if (kind == "note") begin
        note.at = at;
        digits = $sformatf("%0d", at);
        note.text = line.substr(6 + digits.len(), line.len() - 2);
        note_queue.push_back(note);
      end
      else if (kind == "clean") begin
        clean.at = at;
        clean.value_i = number[0];
        clean.value_q = number[1];
        clean.tone_i = number[2];
        clean.tone_q = number[3];
        clean_queue.push_back(clean);
      end
      else if (kind == "reduce") begin
        reduce.at = at;
        reduce.count = int'(field[0]);
        reduce.power = number[0];
        reduce.limit_db = number[1];
        reduce.line = line_number;
        reduce_queue.push_back(reduce);
      end
      else if (kind == "end") end_edge = at;
      else if (kind == "write" || kind == "read" || kind == "both" || kind == "overlap" || kind == "poll") begin
        if (fields != 12) begin
          $display("ERROR: %s line %0d has %0d fields: %s", case_file, line_number, fields, line);
          $display("BENCH FAIL bad case file");
          stopped = 1;
          $finish;
          return;
        end
        entry.kind = kind == "write" ? OP_WRITE : kind == "read" ? OP_READ : kind == "both" ? OP_BOTH :
                     kind == "overlap" ? OP_OVERLAP : OP_POLL;
        entry.start = at;
        entry.address = field[0][15:0];
        entry.data = field[1];
        entry.mask = field[2];
        entry.alternative = field[3];
        entry.response = field[4];
        entry.handshake_min = field[5];
        entry.handshake_max = field[6];
        entry.answer_cycles = field[7];
        entry.deadline = field[8];
        entry.flags = field[9];
        entry.line = line_number;
        op_queue.push_back(entry);
      end
      else begin
        $display("ERROR: %s line %0d has an unknown kind: %s", case_file, line_number, line);
        $display("BENCH FAIL bad case file");
        stopped = 1;
        $finish;
        return;
      end
    end
    $fclose(file);
    if (end_edge == 0) begin
      $display("ERROR: %s has no end", case_file);
      $display("BENCH FAIL bad case file");
      stopped = 1;
      $finish;
      return;
    end
    $display("edge %0d: loaded %s: %0d received samples, %0d outputs, %0d register operations, end at edge %0d",
             cycle, case_file, rx_queue.size(), out_queue.size(), op_queue.size(), end_edge);
    if (reduce_queue.size() > 0) begin
      $display("edge %0d: %0d outputs measured in %0d reduction checks", cycle, clean_queue.size(), reduce_queue.size());
    end
    case_loaded = 1;
  endtask

  // Resets, for the next edge
  task automatic drive_resets(input int next_edge);
    if (core_reset_queue.size() > 0 && core_reset_queue[0].at == next_edge) begin
      $display("edge %0d: rst_n low for %0d edges", next_edge, core_reset_queue[0].value);
      core_reset_left = core_reset_queue[0].value;
      void'(core_reset_queue.pop_front());
    end
    rst_n = core_reset_left > 0 ? 1'b0 : 1'b1;
    if (core_reset_left > 0) core_reset_left--;

    if (reg_reset_queue.size() > 0 && reg_reset_queue[0].at == next_edge) begin
      if (next_edge % 2 == 0) fail("register reset scheduled at an even edge");
      $display("edge %0d: reg_rst_n low for %0d register clock edges", next_edge, reg_reset_queue[0].value);
      reg_reset_left = 2 * reg_reset_queue[0].value;
      reg_reset_start = next_edge;
      reg_reset_release = next_edge + reg_reset_left;
      void'(reg_reset_queue.pop_front());
    end
    reg_rst_n = reg_reset_left > 0 ? 1'b0 : 1'b1;
    if (reg_reset_left > 0) reg_reset_left--;
  endtask

  // Sample streams, for the next edge
  task automatic drive_streams(input int next_edge);
    if (junk_queue.size() > 0 && junk_queue[0].at <= next_edge) begin
      junk = junk_queue[0].value;
      void'(junk_queue.pop_front());
    end
    if (rx_queue.size() > 0 && rx_queue[0].at < next_edge) fail($sformatf("received sample for edge %0d was not sent", rx_queue[0].at));
    if (rx_queue.size() > 0 && rx_queue[0].at == next_edge) begin
      rx_valid = 1'b1;
      rx_data = rx_queue[0].value;
      agc_gain = rx_queue[0].extra[3:0];
      void'(rx_queue.pop_front());
    end
    else begin
      rx_valid = 1'b0;
      if (junk != 0) begin
        rx_data = $urandom;
        agc_gain = 4'($urandom);
      end
    end
    if (tx_queue.size() > 0 && tx_queue[0].at < next_edge) fail($sformatf("TX sample for edge %0d was not sent", tx_queue[0].at));
    if (tx_queue.size() > 0 && tx_queue[0].at == next_edge) begin
      tx_valid = 1'b1;
      tx_data = tx_queue[0].value;
      void'(tx_queue.pop_front());
    end
    else begin
      tx_valid = 1'b0;
      if (junk != 0) tx_data = $urandom;
    end
  endtask

  // Add a measured output to the residual sums, in real arithmetic
  task automatic measure(input logic [31:0] value);
    real residual_i;
    real residual_q;

    residual_i = real'($signed(value[31:16])) - clean_queue[0].value_i;
    residual_q = real'($signed(value[15:0])) - clean_queue[0].value_q;
    residual_power += residual_i * residual_i + residual_q * residual_q;
    residual_tone_i += residual_i * clean_queue[0].tone_i + residual_q * clean_queue[0].tone_q;
    residual_tone_q += residual_q * clean_queue[0].tone_i - residual_i * clean_queue[0].tone_q;
    residual_count++;
    void'(clean_queue.pop_front());
  endtask

  // Check the product left in the measured outputs, less the blocker tone that fits them best
  task automatic check_reduction(input int edge_now);
    real mean_power;
    real tone_i;
    real tone_q;
    real left;
    real change_db;

    if (residual_count != reduce_queue[0].count) begin
      fail($sformatf("reduction check of line %0d measured %0d outputs, expected %0d", reduce_queue[0].line,
                     residual_count, reduce_queue[0].count));
    end
    else begin
      mean_power = residual_power / real'(residual_count);
      tone_i = residual_tone_i / real'(residual_count);
      tone_q = residual_tone_q / real'(residual_count);
      left = mean_power - tone_i * tone_i - tone_q * tone_q;
      if (left < 1.0e-12) left = 1.0e-12;
      change_db = 10.0 * $log10(left / reduce_queue[0].power);
      $display("edge %0d: product left at %0.2f dB of its own power over %0d outputs (residual %0.1f, product %0.1f), limit -%0.2f dB",
               edge_now, change_db, residual_count, left, reduce_queue[0].power, reduce_queue[0].limit_db);
      if (change_db > -reduce_queue[0].limit_db) begin
        fail($sformatf("product left at %0.2f dB of its own power, above the limit of -%0.2f dB", change_db,
                       reduce_queue[0].limit_db));
      end
    end
    residual_count = 0;
    residual_power = 0.0;
    residual_tone_i = 0.0;
    residual_tone_q = 0.0;
    void'(reduce_queue.pop_front());
  endtask

  // Accepted frames and the output stream, at the edge just passed
  task automatic check_stream(input int edge_now);
    int expected;

    if (!applied_rst_n) begin
      while (pending_out.size() > 0 && pending_out[pending_out.size() - 1] > edge_now) void'(pending_out.pop_back());
      last_taken = -1;
      last_out_known = 0;
    end
    else if (applied_rx_valid) begin
      if (last_taken < 0 || edge_now - last_taken >= FRAME) begin
        last_taken = edge_now;
        pending_out.push_back(edge_now + LATENCY);
        frames_taken++;
      end
      else begin
        samples_early++;
      end
    end

    if (edge_now < PREAMBLE_RESET + 1) return;
    expected = pending_out.size() > 0 && pending_out[0] == edge_now;
    if (expected) void'(pending_out.pop_front());
    if (out_valid !== 1'(expected)) begin
      fail($sformatf("out_valid is %b, expected %0d", out_valid, expected));
    end
    while (out_queue.size() > 0 && out_queue[0].at < edge_now) begin
      fail($sformatf("expected output for edge %0d did not come", out_queue[0].at));
      void'(out_queue.pop_front());
    end
    while (clean_queue.size() > 0 && clean_queue[0].at < edge_now) begin
      fail($sformatf("measured output for edge %0d did not come", clean_queue[0].at));
      void'(clean_queue.pop_front());
    end
    if (out_valid === 1'b1) begin
      if (out_queue.size() > 0 && out_queue[0].at == edge_now) begin
        if ((out_data & out_queue[0].extra) !== (out_queue[0].value & out_queue[0].extra)) begin
          fail($sformatf("out_data mismatch: %08h, expected %08h", out_data, out_queue[0].value));
        end
        frames_checked++;
        void'(out_queue.pop_front());
        if (clean_queue.size() > 0 && clean_queue[0].at == edge_now) measure(out_data);
      end
      else if (case_loaded) begin
        fail("an output came that the case does not expect");
      end
      last_out = out_data;
      last_out_known = 1;
      if (mark_open) begin
        if (mark_outputs == 0) mark_first_out = edge_now;
        mark_last_out = edge_now;
        mark_outputs++;
      end
    end
    else if (last_out_known && out_data !== last_out) begin
      fail($sformatf("out_data changed to %08h between frames", out_data));
    end
  endtask

  // Interrupt, notes and marks at the edge just passed
  task automatic check_events(input int edge_now);
    if (irq_queue.size() > 0 && irq_queue[0].at == edge_now) begin
      if (irq !== irq_queue[0].value[0]) fail($sformatf("irq is %b, expected %0d", irq, irq_queue[0].value[0]));
      void'(irq_queue.pop_front());
    end
    while (note_queue.size() > 0 && note_queue[0].at <= edge_now) begin
      $display("edge %0d: %s", edge_now, note_queue[0].text);
      void'(note_queue.pop_front());
    end
    if (reduce_queue.size() > 0 && reduce_queue[0].at == edge_now) check_reduction(edge_now);
    if (mark_queue.size() > 0 && mark_queue[0].at == edge_now) begin
      if (mark_queue[0].value == 1) begin
        mark_open = 1;
        mark_outputs = 0;
        mark_start_ns = $realtime;
      end
      else begin
        mark_open = 0;
        mark_end_ns = $realtime;
      end
      void'(mark_queue.pop_front());
    end
  endtask

  // Register port monitor, for the handshakes that fall at reg edge edge_next
  task automatic monitor(input int edge_next);
    logic in_reset;

    in_reset = reg_reset_start > 0 && edge_next >= reg_reset_start + 4 && edge_next <= reg_reset_release + 2;
    if (edge_next < 5) return;
    if (in_reset) begin
      if (edge_next == reg_reset_start + 4 || edge_next == 5) begin
        address_waiting = 0;
        data_waiting = 0;
        writes_open = 0;
        reads_open = 0;
        b_held = 1'b0;
        r_held = 1'b0;
        irq_enable = 4'd0;
      end
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) fail("a ready signal is high during the register reset");
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) fail("a response is given during the register reset");
      if (irq !== 1'b0) fail("irq is high during the register reset");
      return;
    end
    if (edge_next < reg_reset_release) return;

    if (^{s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq} === 1'bx) fail("a register port output is unknown");

    // Held responses stay until taken
    if (b_held && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_held_resp)) fail("BVALID or BRESP changed before BREADY");
    if (r_held && (s_axil_rvalid !== 1'b1 || s_axil_rresp !== r_held_resp || s_axil_rdata !== r_held_data)) fail("RVALID, RRESP or RDATA changed before RREADY");

    if (s_axil_bvalid === 1'b1 && writes_open == 0) fail("a write response came with no write transfer open");
    if ((aw_handshake || w_handshake) && reads_open > 0) fail("a write channel handshake fell while a read was open");
    if (ar_handshake && (writes_open > 0 || address_waiting > 0 || data_waiting > 0)) begin
      fail("a read address handshake fell while a write was open");
    end
    if (s_axil_rvalid === 1'b1 && reads_open == 0) fail("a read response came with no read transfer open");
    if (b_handshake && writes_open > 0) writes_open--;
    if (r_handshake && reads_open > 0) reads_open--;
    if (aw_handshake) address_waiting++;
    if (w_handshake) data_waiting++;
    while (address_waiting > 0 && data_waiting > 0) begin
      address_waiting--;
      data_waiting--;
      writes_open++;
    end
    if (ar_handshake) reads_open++;
    if (address_waiting > 1 || data_waiting > 1 || writes_open + reads_open > 1) fail("the port took a second transfer before the first was answered");
    b_held = s_axil_bvalid === 1'b1 && !b_handshake;
    b_held_resp = s_axil_bresp;
    r_held = s_axil_rvalid === 1'b1 && !r_handshake;
    r_held_resp = s_axil_rresp;
    r_held_data = s_axil_rdata;
  endtask

  function automatic logic response_ok(input int expected, input logic [1:0] got);
    if (expected == EITHER) return got == 2'd0 || got == 2'd2;
    return got == 2'(expected);
  endfunction

  task automatic finish_op(input string what);
    int last;

    // The read of a write and read pair waits for the write, so only the write is held to the limits
    last = aw_edge > w_edge ? aw_edge : w_edge;
    if (op.kind != OP_BOTH) last = ar_edge > last ? ar_edge : last;
    if (op.handshake_min > 0 && ((aw_edge > 0 && aw_edge < op.handshake_min) || (w_edge > 0 && w_edge < op.handshake_min) ||
                                 (ar_edge > 0 && ar_edge < op.handshake_min))) begin
      fail($sformatf("%s of line %0d was accepted at edge %0d, before edge %0d", what, op.line, last, op.handshake_min));
    end
    if (op.handshake_max > 0 && last > op.handshake_max) begin
      fail($sformatf("%s of line %0d was accepted at edge %0d, after edge %0d", what, op.line, last, op.handshake_max));
    end
    if (op.answer_cycles > 0 && response_edge - last > 2 * op.answer_cycles) begin
      fail($sformatf("%s of line %0d answered %0d register cycles after its handshake, limit %0d", what, op.line,
                     (response_edge - last) / 2, op.answer_cycles));
    end
    op_active = 0;
    ops_done++;
  endtask

  // Register port master, for reg edge edge_next
  task automatic master(input int edge_next);
    logic [31:0] masked;

    // Retire the handshakes of the last reg edge
    if (aw_handshake) begin
      s_axil_awvalid = 1'b0;
      aw_edge = edge_next - 2;
    end
    if (w_handshake) begin
      s_axil_wvalid = 1'b0;
      w_edge = edge_next - 2;
    end
    if (ar_handshake) begin
      s_axil_arvalid = 1'b0;
      ar_edge = edge_next - 2;
      if (op_active && op.kind == OP_OVERLAP) begin
        s_axil_awaddr = op.address;
        s_axil_wdata = op.data;
        s_axil_wstrb = op.mask[3:0];
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end
    end

    if (op_active && b_handshake) begin
      if (!response_ok(op.response, b_seen)) begin
        fail($sformatf("write to %04h (line %0d) answered %0d, expected %0d", op.address, op.line, b_seen, op.response));
      end
      s_axil_bready = 1'b0;
      write_done = 1;
      if (b_seen == 2'd0 && op.address[15:2] == 14'h0003 && op.mask[0]) irq_enable = op.data[3:0];
      if (op.kind == OP_WRITE) finish_op("write");
    end
    if (op_active && r_handshake) begin
      s_axil_rready = 1'b0;
      if (op.kind == OP_POLL) begin
        if ((r_data_seen & op.mask) == (op.data & op.mask) && r_seen == 2'd0) begin
          finish_op("poll");
        end
        else begin
          poll_next = edge_next + 4;
          ar_edge = 0;
        end
      end
      else begin
        if (!response_ok(op.response, r_seen)) begin
          fail($sformatf("read of %04h (line %0d) answered %0d, expected %0d", op.address, op.line, r_seen, op.response));
        end
        if (r_seen == 2'd2 && r_data_seen !== 32'd0) begin
          fail($sformatf("read of %04h (line %0d) with SLVERR returned %08h, not zero", op.address, op.line, r_data_seen));
        end
        if (r_seen == 2'd0 && op.kind == OP_READ && (r_data_seen & op.mask) !== (op.data & op.mask) &&
            (r_data_seen & op.mask) !== (op.alternative & op.mask)) begin
          fail($sformatf("read of %04h (line %0d) returned %08h, expected %08h under mask %08h", op.address, op.line,
                         r_data_seen, op.data, op.mask));
        end
        if (op.kind == OP_BOTH && r_data_seen !== op.alternative) begin
          fail($sformatf("read beside a write to %04h (line %0d) returned %08h, expected the new value %08h", op.address,
                         op.line, r_data_seen, op.alternative));
        end
        if (op.kind == OP_BOTH && (ar_edge <= aw_edge || ar_edge <= w_edge)) begin
          fail($sformatf("read beside a write to %04h (line %0d) was taken first", op.address, op.line));
        end
        if (op.kind == OP_OVERLAP && r_data_seen !== op.alternative) begin
          fail($sformatf("read ahead of a write to %04h (line %0d) returned %08h, expected the old value %08h",
                         op.address, op.line, r_data_seen, op.alternative));
        end
        read_edge = edge_next - 2;
        if ((op.flags & IRQ_CHECK) != 0 && r_seen == 2'd0 && irq_seen !== |(r_data_seen[3:0] & irq_enable)) begin
          fail($sformatf("irq is %b with STATUS %08h and IRQ_EN %h (line %0d)", irq_seen, r_data_seen, irq_enable, op.line));
        end
        read_done = 1;
        if (op.kind == OP_READ || (op.kind == OP_BOTH && write_done)) finish_op(op.kind == OP_READ ? "read" : "write and read");
      end
    end
    if (op_active && op.kind == OP_BOTH && write_done && read_done) finish_op("write and read");
    if (op_active && op.kind == OP_OVERLAP && write_done && read_done) begin
      // The port is idle again after the read response, so the write must follow within two register cycles
      if (aw_edge <= read_edge || w_edge <= read_edge) begin
        fail($sformatf("write to %04h (line %0d) was accepted at edges %0d and %0d, before the read response at %0d",
                       op.address, op.line, aw_edge, w_edge, read_edge));
      end
      else if ((aw_edge > w_edge ? aw_edge : w_edge) > read_edge + 6) begin
        fail($sformatf("write to %04h (line %0d) was accepted at edge %0d, more than 2 register cycles after the read response",
                       op.address, op.line, aw_edge > w_edge ? aw_edge : w_edge));
      end
      finish_op("read and write");
    end

    // A register reset drops the transfer in flight
    if (op_active && reg_reset_start > 0 && edge_next == reg_reset_start + 4) begin
      if ((op.flags & MAY_DROP) == 0) fail($sformatf("operation of line %0d was cut by the register reset", op.line));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      op_active = 0;
      ops_dropped++;
    end

    // Start the next operation
    if (!op_active && op_queue.size() > 0 && op_queue[0].start <= edge_next) begin
      op = op_queue.pop_front();
      if (op.start < edge_next && (op.flags & STRICT) != 0) begin
        fail($sformatf("operation of line %0d started at edge %0d, scheduled for %0d", op.line, edge_next, op.start));
      end
      op_active = 1;
      aw_edge = 0;
      w_edge = 0;
      ar_edge = 0;
      response_edge = 0;
      read_edge = 0;
      write_done = 0;
      read_done = 0;
      delayed_channel = 0;
      poll_next = 0;
      ready_wait = (op.flags & SLOW_READY) != 0 ? 3 : 0;
      if (op.kind == OP_WRITE || op.kind == OP_BOTH) begin
        s_axil_awaddr = op.address;
        s_axil_wdata = op.data;
        s_axil_wstrb = op.mask[3:0];
        s_axil_awvalid = (op.flags & DATA_FIRST) == 0;
        s_axil_wvalid = (op.flags & ADDRESS_FIRST) == 0;
        delayed_channel = (op.flags & (DATA_FIRST | ADDRESS_FIRST)) != 0 ? 2 : 0;
      end
      if (op.kind == OP_READ || op.kind == OP_BOTH || op.kind == OP_POLL || op.kind == OP_OVERLAP) begin
        s_axil_araddr = op.address;
        s_axil_arvalid = 1'b1;
      end
    end

    if (op_active) begin
      if (delayed_channel > 0) begin
        delayed_channel--;
        if (delayed_channel == 0) begin
          s_axil_awvalid = aw_edge == 0 && !aw_handshake;
          s_axil_wvalid = w_edge == 0 && !w_handshake;
        end
      end
      if (op.kind == OP_POLL && poll_next > 0 && edge_next >= poll_next && ar_edge == 0 && !s_axil_arvalid) begin
        s_axil_araddr = op.address;
        s_axil_arvalid = 1'b1;
        poll_next = 0;
      end
      if ((s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1) && response_edge == 0) response_edge = edge_next;
      if (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1) begin
        if (ready_wait > 0) ready_wait--;
      end
      s_axil_bready = ready_wait == 0;
      s_axil_rready = ready_wait == 0;
      if (edge_next > op.deadline) begin
        fail($sformatf("operation of line %0d on %04h timed out", op.line, op.address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        op_active = 0;
      end
    end
    else begin
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      if (junk != 0) begin
        s_axil_awaddr = 16'($urandom);
        s_axil_wdata = $urandom;
        s_axil_wstrb = 4'($urandom);
        s_axil_araddr = 16'($urandom);
      end
    end

    // Handshakes that will fall at edge_next
    aw_handshake = s_axil_awvalid && s_axil_awready === 1'b1;
    w_handshake = s_axil_wvalid && s_axil_wready === 1'b1;
    ar_handshake = s_axil_arvalid && s_axil_arready === 1'b1;
    b_handshake = s_axil_bready && s_axil_bvalid === 1'b1;
    r_handshake = s_axil_rready && s_axil_rvalid === 1'b1;
    b_seen = s_axil_bresp;
    r_seen = s_axil_rresp;
    r_data_seen = s_axil_rdata;
    irq_seen = irq;
  endtask

  task automatic finish_run();
    real spacing;

    if (rx_queue.size() + tx_queue.size() + out_queue.size() + op_queue.size() + irq_queue.size() > 0 || op_active) begin
      fail($sformatf("the run ended with %0d samples, %0d outputs, %0d operations and %0d interrupt checks left",
                     rx_queue.size() + tx_queue.size(), out_queue.size(), op_queue.size() + op_active, irq_queue.size()));
    end
    if (clean_queue.size() + reduce_queue.size() > 0 || residual_count > 0) begin
      fail($sformatf("the run ended with %0d measured outputs and %0d reduction checks left",
                     clean_queue.size() + residual_count, reduce_queue.size()));
    end
    if (pending_out.size() > 0) fail("the run ended with outputs still due");
    if (writes_open + reads_open > 0) fail("the run ended with a transfer unanswered");
    $display("edge %0d: %0d frames taken, %0d outputs checked, %0d early samples, %0d register operations, %0d dropped",
             cycle, frames_taken, frames_checked, samples_early, ops_done, ops_dropped);
    $display("FIGURE cycles %0d", cycle);
    if (mark_outputs > 1) begin
      spacing = real'(mark_last_out - mark_first_out) / real'(mark_outputs - 1);
      $display("FIGURE cycles_per_sample %0.3f", spacing);
      $display("FIGURE load_start_ns %0.1f", mark_start_ns);
      $display("FIGURE load_end_ns %0.1f", mark_end_ns);
    end
    if (errors > 0) $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    else $display("BENCH PASS");
    stopped = 1;
    $finish;
  endtask

  // Player
  initial begin
    op_t id_read;

    errors = 0;
    stopped = 0;
    end_edge = 0;
    lanes = 0;
    case_loaded = 0;
    junk = 1;
    core_reset_left = 0;
    reg_reset_left = 0;
    reg_reset_start = 0;
    reg_reset_release = 0;
    applied_rx_valid = 1'b0;
    applied_rst_n = 1'b0;
    last_taken = -1;
    frames_taken = 0;
    frames_checked = 0;
    samples_early = 0;
    last_out = 32'd0;
    last_out_known = 0;
    residual_count = 0;
    residual_power = 0.0;
    residual_tone_i = 0.0;
    residual_tone_q = 0.0;
    mark_open = 0;
    mark_first_out = 0;
    mark_last_out = 0;
    mark_outputs = 0;
    mark_start_ns = 0.0;
    mark_end_ns = 0.0;
    op_active = 0;
    aw_edge = 0;
    w_edge = 0;
    ar_edge = 0;
    response_edge = 0;
    read_edge = 0;
    ready_wait = 0;
    delayed_channel = 0;
    poll_next = 0;
    ops_done = 0;
    ops_dropped = 0;
    write_done = 0;
    read_done = 0;
    aw_handshake = 1'b0;
    w_handshake = 1'b0;
    ar_handshake = 1'b0;
    b_handshake = 1'b0;
    r_handshake = 1'b0;
    b_seen = 2'd0;
    r_seen = 2'd0;
    r_data_seen = 32'd0;
    irq_seen = 1'b0;
    irq_enable = 4'd0;
    address_waiting = 0;
    data_waiting = 0;
    writes_open = 0;
    reads_open = 0;
    b_held = 1'b0;
    r_held = 1'b0;
    b_held_resp = 2'd0;
    r_held_resp = 2'd0;
    r_held_data = 32'd0;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rx_data = 32'd0;
    rx_valid = 1'b0;
    agc_gain = 4'd0;
    tx_data = 32'd0;
    tx_valid = 1'b0;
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

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL no test");
      stopped = 1;
      $finish;
    end
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    // Both resets at their minimum length, then the ID read in the first cycle after them
    core_reset_queue.push_back('{1, PREAMBLE_RESET, 0});
    reg_reset_queue.push_back('{1, PREAMBLE_RESET / 2, 0});
    id_read.kind = OP_READ;
    id_read.start = ID_READ_EDGE;
    id_read.address = 16'h0000;
    id_read.data = 32'h584D_0001;
    id_read.mask = 32'hFFFF_0FFF;
    id_read.alternative = 32'h584D_0001;
    id_read.response = OKAY;
    id_read.handshake_min = PREAMBLE_RESET + 5;
    id_read.handshake_max = PREAMBLE_RESET + 5;
    id_read.answer_cycles = 4;
    id_read.deadline = 32;
    id_read.flags = STRICT;
    id_read.line = 0;
    op_queue.push_back(id_read);

    drive_resets(1);
    drive_streams(1);
    master(1);

    forever begin
      @(negedge clk);
      if (stopped) break;
      applied_rx_valid = rx_valid;
      applied_rst_n = rst_n;
      check_stream(cycle);
      check_events(cycle);
      if (!case_loaded && errors > 0) begin
        $display("BENCH FAIL the ID register could not be read");
        stopped = 1;
        $finish;
      end
      if (!case_loaded && ops_done > 0) begin
        lanes = int'(r_data_seen[15:12]);
        $display("edge %0d: ID %08h, LANES = %0d", cycle, r_data_seen, lanes);
        if (lanes < 3 || lanes > 5 || errors > 0) begin
          $display("BENCH FAIL the ID register does not give LANES from 3 to 5");
          stopped = 1;
          $finish;
        end
        load_case();
      end
      if (cycle == end_edge) finish_run();
      if (stopped) break;
      if (cycle > (end_edge > 0 ? end_edge : 200)) begin
        $display("BENCH FAIL watchdog at edge %0d", cycle);
        stopped = 1;
        $finish;
      end
      if (cycle % 4096 == 0) begin
        $display("edge %0d: %0d frames taken, %0d outputs checked, %0d register operations", cycle, frames_taken,
                 frames_checked, ops_done);
      end
      drive_resets(cycle + 1);
      drive_streams(cycle + 1);
      if (cycle % 2 == 0) begin
        master(cycle + 1);
        monitor(cycle + 1);
      end
    end
  end

endmodule
