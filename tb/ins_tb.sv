// Coelacanth-INS top-level testbench
module ins_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ins_pkg::*;

  // stimulus and expectation records
  localparam logic [3:0] STIM_SAMPLE = 4'd0;
  localparam logic [3:0] STIM_WRITE = 4'd1;
  localparam logic [3:0] STIM_IDLE = 4'd2;
  localparam logic [3:0] STIM_WAIT_IDLE = 4'd3;
  localparam logic [3:0] STIM_CORE_RESET = 4'd4;
  localparam logic [3:0] STIM_CHECK_READ = 4'd5;
  localparam logic [3:0] STIM_BIST = 4'd6;
  localparam logic [3:0] STIM_MARK = 4'd7;
  localparam logic [3:0] STIM_WAIT_SWEEP = 4'd8;
  localparam logic [3:0] EXPECT_BIN = 4'd0;
  localparam logic [3:0] EXPECT_BREAK = 4'd1;
  localparam logic [3:0] EXPECT_RATE = 4'd2;
  localparam logic [3:0] RECORD_END = 4'd15;
  localparam int RECORDS = 1 << 19;

  // clocks and minimum reset lengths
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real CORE_RESET_MIN = 3 * RING_PERIOD;
  localparam real RING_RESET_MIN = 2 * RING_PERIOD;
  localparam real TAP_RESET_MIN = 2 * TCK_PERIOD;

  // reset selections
  localparam int HIT_CORE = 1;
  localparam int HIT_RING = 2;
  localparam int HIT_TAP = 4;
  localparam int HIT_ALL = 7;

  // ring packets
  localparam logic [1:0] KIND_OTHER = 2'b00;
  localparam logic [1:0] KIND_READ = 2'b01;
  localparam logic [1:0] KIND_WRITE = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;
  localparam longint RESPONSE_TIMEOUT = 64;

  // STATUS and MBIST_STATUS bits
  localparam int STATUS_ACCEPTING = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_SWEEP = 2;
  localparam int STATUS_BIST_RUNNING = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_FAILED = 5;
  localparam int MBIST_REFUSED = 21;
  localparam int MBIST_RUNNING = 20;
  localparam int MBIST_DONE = 19;

  // TAP instructions and states
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic        in_valid = 1'b0;
  logic        in_sym_start = 1'b0;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [10:0] out_bin;
  logic        out_erasure;
  logic        out_ingress;
  logic        out_valid;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        trst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ins dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_i           (in_i),
    .in_q           (in_q),
    .in_valid       (in_valid),
    .in_sym_start   (in_sym_start),
    .out_i          (out_i),
    .out_q          (out_q),
    .out_bin        (out_bin),
    .out_erasure    (out_erasure),
    .out_ingress    (out_ingress),
    .out_valid      (out_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "workload";
  string cases_dir = "tests/cases";
  real clk_period = 7.692;
  real watchdog_ns = 20.0e6;

  // clocks, each with its own phase
  // clk and ring_clk stay low while clocks_stopped is set
  bit clocks_stopped = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #1.3;
    forever begin
      clk = !clocks_stopped;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #13.7;
    forever begin
      ring_clk = !clocks_stopped;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    #29.1;
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  longint clk_count = 0;
  longint ring_count = 0;
  longint tck_count = 0;

  always @(posedge clk) clk_count <= clk_count + 1;

  always @(posedge ring_clk) ring_count <= ring_count + 1;

  always @(posedge tck) tck_count <= tck_count + 1;

  // results
  int errors = 0;
  longint cycles_end = -1;
  bit rate_seen = 1'b0;
  real rate_worst = 1.0e9;

  function automatic void finish_run();
    if (rate_seen) begin
      $display("FIGURE bin_rate_pct %0.2f", rate_worst);
    end
    $display("FIGURE cycles %0d", cycles_end >= 0 ? cycles_end : clk_count);
    if (ins_watch::changes_due > 0) begin
      $display("NOTE estimate probes: %0d tracker starts followed, %0d changes of f checked, %0d with a kick, %0d held by TRIM_STEP 0, %0d against the specification; estimate unit done %0d cycles after a segment's last sample",
               ins_watch::estimate_starts, ins_watch::changes_checked, ins_watch::kicks_checked,
               ins_watch::changes_held, ins_watch::change_faults, ins_watch::estimate_cycles);
    end
    if (errors + ins_watch::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors + ins_watch::errors);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 25) begin
      finish_run();
    end
  endfunction

  function automatic void phase(input string name);
    $display("PHASE %s", name);
  endfunction

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail("watchdog expired");
    finish_run();
  end

  // resets
  bit core_watch = 1'b0;
  bit ring_watch = 1'b0;
  bit tap_watch = 1'b0;
  longint ring_release_count = -100;

  // the macro models and RTL probes follow the core reset
  always @(rst_n) begin
    ins_watch::core_rst_n = rst_n;
    if (rst_n === 1'b0) begin
      ins_watch::core_resets++;
    end
  end

  task automatic pulse_resets(input int hits, input real core_ns, input real ring_ns, input real tap_ns);
    if ((hits & HIT_CORE) != 0) begin
      rst_n = 1'b0;
      core_reset_seen();
    end
    if ((hits & HIT_RING) != 0) begin
      ring_rst_n = 1'b0;
      ring_reset_seen();
    end
    if ((hits & HIT_TAP) != 0) begin
      trst_n = 1'b0;
    end
    fork
      begin
        if ((hits & HIT_CORE) != 0) begin
          #(core_ns);
          rst_n = 1'b1;
        end
      end
      begin
        if ((hits & HIT_RING) != 0) begin
          #(ring_ns);
          ring_rst_n = 1'b1;
          ring_release_count = ring_count;
        end
      end
      begin
        if ((hits & HIT_TAP) != 0) begin
          #(tap_ns);
          trst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic pulse_resets_minimum(input int hits);
    pulse_resets(hits, CORE_RESET_MIN, RING_RESET_MIN, TAP_RESET_MIN);
  endtask

  // sample port
  task automatic hold_input();
    @(negedge clk);
    in_valid = 1'b0;
    in_sym_start = 1'($urandom);
    in_i = 16'($urandom);
    in_q = 16'($urandom);
  endtask

  // ring master

  // own requests waiting for their response, oldest first
  int pending_tag [$];
  logic [7:0] pending_address [$];
  bit pending_optional [$];
  int answer_tag [$];
  logic [31:0] answer_packet [$];
  int next_tag = 0;

  // packets that the node passes on, oldest first
  logic [31:0] forward_packet [$];
  longint forward_sent [$];
  bit forward_exact [$];

  bit ring_busy = 1'b0;
  longint ring_last_word = -10;
  longint last_response_count = -100;
  event ring_header_event;

  function automatic logic [15:0] forwarded_header(input logic [15:0] header);
    if (header[15:14] == KIND_READ || header[15:14] == KIND_WRITE) begin
      return {header[15:14], header[13:8] - 6'd1, header[7:0]};
    end
    return header;
  endfunction

  function automatic void ring_reset_seen();
    foreach (pending_optional[i]) begin
      pending_optional[i] = 1'b1;
    end
    forward_packet.delete();
    forward_sent.delete();
    forward_exact.delete();
  endfunction

  // Sends one packet with at least two idle cycles after the previous one.
  task automatic ring_send(input logic [15:0] header, input logic [15:0] data, output int tag);
    bit own;
    own = (header[15:14] == KIND_READ || header[15:14] == KIND_WRITE) && header[13:8] == 6'd0;
    tag = -1;
    while (ring_busy) begin
      @(negedge ring_clk);
    end
    ring_busy = 1'b1;
    @(negedge ring_clk);
    while (ring_count - ring_last_word < 3) begin
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b1;
    ring_in_data = header;
    if (own) begin
      tag = next_tag;
      next_tag++;
      pending_tag.push_back(tag);
      pending_address.push_back(header[7:0]);
      pending_optional.push_back(!ring_rst_n || ring_count - ring_release_count < 4);
    end else begin
      forward_packet.push_back({forwarded_header(header), data});
      forward_sent.push_back(ring_count);
      forward_exact.push_back(pending_tag.size() == 0 && ring_count - last_response_count > 6);
    end
    -> ring_header_event;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'($urandom);
    ring_last_word = ring_count - 1;
    ring_busy = 1'b0;
  endtask

  task automatic ring_request(input bit write, input logic [7:0] address, input logic [15:0] data,
                              output int tag);
    ring_send({write ? KIND_WRITE : KIND_READ, 6'd0, address}, write ? data : 16'($urandom), tag);
  endtask

  // Waits for the response to one request. Only a request that met a ring
  // reset may stay unanswered.
  task automatic ring_wait(input int tag, input bit write, input logic [15:0] data,
                           output bit answered, output bit accepted, output logic [15:0] read_data);
    longint start;
    int position;
    logic [31:0] packet;
    answered = 1'b0;
    accepted = 1'b0;
    read_data = '0;
    start = ring_count;
    position = -1;
    while (position < 0 && ring_count - start < RESPONSE_TIMEOUT) begin
      foreach (answer_tag[i]) begin
        if (answer_tag[i] == tag) begin
          position = i;
        end
      end
      if (position < 0) begin
        @(negedge ring_clk);
      end
    end
    if (position >= 0) begin
      packet = answer_packet[position];
      answer_tag.delete(position);
      answer_packet.delete(position);
      answered = 1'b1;
      accepted = packet[24];
      read_data = packet[15:0];
      if (!accepted && read_data != 16'h0000) begin
        fail($sformatf("response to %02h not accepted but carries data %04h", packet[23:16], read_data));
      end
      if (accepted && write && read_data != data) begin
        fail($sformatf("write response for %02h carries %04h, written %04h", packet[23:16], read_data, data));
      end
    end else begin
      foreach (pending_tag[i]) begin
        if (pending_tag[i] == tag) begin
          position = i;
        end
      end
      if (position >= 0) begin
        if (!pending_optional[position]) begin
          fail($sformatf("no response to the %s of %02h", write ? "write" : "read", pending_address[position]));
        end
        pending_tag.delete(position);
        pending_address.delete(position);
        pending_optional.delete(position);
      end
    end
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output bit answered, output bit accepted, output logic [15:0] read_data);
    int tag;
    ring_request(write, address, data, tag);
    ring_wait(tag, write, data, answered, accepted, read_data);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    bit answered;
    bit accepted;
    logic [15:0] echo;
    ring_access(1'b1, address, data, answered, accepted, echo);
    if (answered && !accepted) begin
      fail($sformatf("write of %04h to %02h not accepted", data, address));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
    bit answered;
    bit accepted;
    ring_access(1'b0, address, 16'h0000, answered, accepted, data);
    if (answered && !accepted) begin
      fail($sformatf("read of %02h not accepted", address));
    end
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %02h reads %04h, expected %04h", address, value, expected));
    end
  endtask

  // Repeats an access until the node accepts it, as after a reset.
  task automatic reg_access_retry(input bit write, input logic [7:0] address, input logic [15:0] data,
                                  output logic [15:0] read_data);
    bit answered;
    bit accepted;
    int tries;
    accepted = 1'b0;
    tries = 0;
    while (!accepted && tries < 16) begin
      ring_access(write, address, data, answered, accepted, read_data);
      tries++;
    end
    if (!accepted) begin
      fail($sformatf("%s of %02h never accepted after a reset", write ? "write" : "read", address));
    end
  endtask

  task automatic ring_drain();
    int waited;
    waited = 0;
    while (forward_packet.size() > 0 && waited < 24) begin
      @(negedge ring_clk);
      waited++;
    end
    if (forward_packet.size() > 0) begin
      fail($sformatf("%0d forwarded packets never left the node", forward_packet.size()));
      forward_packet.delete();
      forward_sent.delete();
      forward_exact.delete();
    end
  endtask

  task automatic wait_status(input int bit_index, input bit level, input longint limit, input string what);
    logic [15:0] status;
    longint start;
    start = clk_count;
    reg_read(REG_STATUS, status);
    while (status[bit_index] !== level && clk_count - start < limit) begin
      reg_read(REG_STATUS, status);
    end
    if (status[bit_index] !== level) begin
      fail($sformatf("%s: STATUS still %04h after %0d cycles", what, status, clk_count - start));
    end
  endtask

  task automatic wait_idle();
    wait_status(STATUS_IDLE, 1'b1, 100000, "waiting for idle");
  endtask

  task automatic wait_sweep_done();
    wait_status(STATUS_SWEEP, 1'b0, 10000, "waiting for the clear sweep");
  endtask

  task automatic wait_accepting();
    wait_status(STATUS_ACCEPTING, 1'b1, 10000, "waiting for the sample port");
  endtask

  // ring monitor
  logic [15:0] out_header = '0;
  bit out_have_header = 1'b0;
  longint out_header_count = 0;

  function automatic void ring_packet_out(input logic [15:0] header, input logic [15:0] data,
                                          input longint header_count);
    int position;
    if (forward_packet.size() > 0 && forward_packet[0] == {header, data}) begin
      if (forward_exact[0] && header_count - forward_sent[0] != 2) begin
        fail($sformatf("packet %04h %04h forwarded after %0d cycles, expected 2",
                       header, data, header_count - forward_sent[0]));
      end
      void'(forward_packet.pop_front());
      void'(forward_sent.pop_front());
      void'(forward_exact.pop_front());
      return;
    end
    if (header[15:14] != KIND_RESPONSE) begin
      fail($sformatf("unexpected packet %04h %04h on ring_out", header, data));
      return;
    end
    position = -1;
    foreach (pending_tag[i]) begin
      if (position < 0 && pending_address[i] == header[7:0]) begin
        position = i;
      end
    end
    if (position < 0) begin
      fail($sformatf("response %04h %04h answers no request", header, data));
      return;
    end
    if (header[13:9] != 5'd0) begin
      fail($sformatf("response %04h has status bits 13:9 set", header));
    end
    answer_tag.push_back(pending_tag[position]);
    answer_packet.push_back({header, data});
    pending_tag.delete(position);
    pending_address.delete(position);
    pending_optional.delete(position);
    last_response_count = header_count;
  endfunction

  always @(negedge ring_clk) begin
    if (ring_watch) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end
      if (!ring_rst_n) begin
        out_have_header = 1'b0;
      end else if (ring_out_valid === 1'b1) begin
        if (!out_have_header) begin
          out_header = ring_out_data;
          out_have_header = 1'b1;
          out_header_count = ring_count;
        end else begin
          ring_packet_out(out_header, ring_out_data, out_header_count);
          out_have_header = 1'b0;
        end
      end else if (out_have_header) begin
        fail($sformatf("packet with header %04h cut short on ring_out", out_header));
        out_have_header = 1'b0;
      end
    end
  end

  // register map
  function automatic logic [15:0] rw_mask(input logic [7:0] address);
    case (address)
      REG_CTRL: return 16'h0001;
      REG_CP_LEN: return 16'h03FF;
      REG_TAPER: return 16'h0003;
      REG_FFT_SCALE: return 16'h07FF;
      REG_MU: return 16'h000F;
      REG_TRIM_STEP: return 16'hFFFF;
      REG_TRIM_INTERVAL: return 16'h000F;
      REG_LOCK_THR: return 16'hFFFF;
      REG_RETIRE_SYMS: return 16'h000F;
      REG_GUARD: return 16'h00FF;
      REG_PERS_THR: return 16'h0FFF;
      REG_PERS_LIMIT: return 16'h00FF;
      REG_HIT_THR: return 16'h00FF;
      REG_FLOOR_SHIFT: return 16'h0007;
      REG_FLOOR_INIT_LO: return 16'hFFFF;
      REG_FLOOR_INIT_HI: return 16'hFFFF;
      REG_FLOOR_MIN_LO: return 16'hFFFF;
      REG_FLOOR_MIN_HI: return 16'hFFFF;
      REG_STAT_SHIFT: return 16'h00FF;
      REG_ERASE_K2: return 16'h00FF;
      REG_WARMUP: return 16'h00FF;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit is_rw(input logic [7:0] address);
    return rw_mask(address) != 16'h0000;
  endfunction

  // Value after a core reset and the clear sweep, with the block disabled.
  function automatic logic [15:0] reset_value(input logic [7:0] address);
    case (address)
      REG_ID: return BLOCK_ID;
      REG_STATUS: return 16'h0002;
      REG_FFT_SCALE: return 16'h07FF;
      REG_MU: return 16'd9;
      REG_TRIM_INTERVAL: return 16'd8;
      REG_LOCK_THR: return 16'd64;
      REG_RETIRE_SYMS: return 16'd4;
      REG_GUARD: return 16'd4;
      REG_PERS_THR: return 16'd160;
      REG_PERS_LIMIT: return 16'd3;
      REG_HIT_THR: return 16'd48;
      REG_FLOOR_SHIFT: return 16'd4;
      REG_FLOOR_INIT_HI: return 16'h0010;
      REG_FLOOR_MIN_LO: return 16'h0100;
      REG_STAT_SHIFT: return 16'h0044;
      REG_ERASE_K2: return 16'd36;
      REG_WARMUP: return 16'd8;
      default: return 16'h0000;
    endcase
  endfunction

  // TAP driver
  int tap_state = TAP_RESET;
  event tap_update_event;

  function automatic int tap_next(input int state, input logic mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // tdo is launched on the rising edge, so the bit of the current state is
  // read at the falling edge, before the next rising edge shifts it away.
  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    data_out = tdo;
    tms = mode;
    tdi = data_in;
  endtask

  // Leaves the TAP in Run-Test/Idle. The extra highs cover the reset
  // synchronizer after trst_n.
  task automatic tap_init();
    logic unused;
    repeat (6) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction) begin
      tap_step(1'b1, 1'b0, bit_out);
    end
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (!instruction) begin
      -> tap_update_event;
    end
  endtask

  // Same scan with a stop in the pause state after the first part bits.
  task automatic tap_scan_paused(input bit instruction, input int length, input int part,
                                 input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction) begin
      tap_step(1'b1, 1'b0, bit_out);
    end
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      if (i == part) begin
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
      end
      tap_step(i == length - 1 || i == part - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'd0, code}, captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      fail($sformatf("IR captured %04b, expected %04b", captured[3:0], IR_CAPTURE));
    end
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  task automatic tap_check_idcode(input string when);
    logic [63:0] data_out;
    tap_dr(32, 64'(~IDCODE), data_out);
    if (data_out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %08h %s, expected %08h", data_out[31:0], when, IDCODE));
    end
  endtask

  always @(negedge tck) begin
    if (tap_watch) begin
      if ($isunknown(tdo)) begin
        fail("tdo unknown");
      end else if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0) begin
        fail($sformatf("tdo high in TAP state %0d", tap_state));
      end
    end
  end

  // memory test through the TAP
  task automatic mbist_start();
    logic [63:0] unused;
    ins_watch::bist_window = 1'b1;
    tap_ir(IR_MBIST_START);
    tap_dr(1, 64'd1, unused);
  endtask

  task automatic mbist_status(output logic [21:0] status);
    logic [63:0] data_out;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(22, 64'd0, data_out);
    status = data_out[21:0];
    if ($isunknown(status)) begin
      fail($sformatf("MBIST_STATUS unknown: %b", status));
    end else if (!status[MBIST_RUNNING] && (status[MBIST_DONE] || status[MBIST_REFUSED])) begin
      ins_watch::bist_window = 1'b0;
    end
  endtask

  task automatic mbist_wait_done(output logic [21:0] status);
    longint start;
    start = clk_count;
    mbist_status(status);
    while (status[MBIST_DONE] !== 1'b1 && clk_count - start < 60000) begin
      repeat (1000) begin
        @(negedge clk);
      end
      mbist_status(status);
    end
    if (status[MBIST_DONE] !== 1'b1) begin
      fail($sformatf("memory test not done after %0d cycles, status %06h", clk_count - start, status));
    end else if (status[MBIST_RUNNING] !== 1'b0) begin
      fail($sformatf("memory test done and still running, status %06h", status));
    end
  endtask

  task automatic mbist_check_pass(input logic [21:0] status);
    if (status[18:0] != 19'd0) begin
      fail($sformatf("memory test failed, fail bits 18:0 = %019b", status[18:0]));
    end
  endtask

  task automatic mbist_run();
    logic [21:0] status;
    mbist_start();
    mbist_status(status);
    if (status[MBIST_REFUSED] !== 1'b0) begin
      fail($sformatf("memory test start refused, status %06h", status));
    end else if (status[MBIST_RUNNING] !== 1'b1 && status[MBIST_DONE] !== 1'b1) begin
      fail($sformatf("memory test did not start, status %06h", status));
    end
    mbist_wait_done(status);
    mbist_check_pass(status);
  endtask

  // bin monitor
  bit case_mode = 1'b0;
  logic [63:0] stim_records [RECORDS];
  logic [63:0] expect_records [RECORDS];
  int expect_index = 0;
  int rate_left = 0;
  longint rate_first = 0;
  longint last_bin_count = 0;
  int bins_allowed = 0;
  int next_bin = 0;
  bit rhythm = 1'b0;
  // directed frames are silent unless noisy, and the next erased_bins bins
  // belong to erased frames
  bit noisy = 1'b0;
  int erased_bins = 0;

  function automatic void skip_rate_records();
    while (expect_index < RECORDS && expect_records[expect_index][63:60] == EXPECT_RATE) begin
      rate_left = FFT_POINTS;
      expect_index++;
    end
  endfunction

  function automatic void core_reset_seen();
    ins_watch::trackers_free = 1'b1;
    bins_allowed = 0;
    erased_bins = 0;
    next_bin = 0;
    rhythm = 1'b0;
    rate_left = 0;
  endfunction

  function automatic void check_case_bin();
    logic [63:0] record;
    real percent;
    record = expect_records[expect_index];
    if (record[63:60] == RECORD_END) begin
      fail($sformatf("bin %0d leaves after the last expected bin", out_bin));
      return;
    end
    if (record[63:60] == EXPECT_BREAK) begin
      fail($sformatf("bin %0d leaves where the model expects a core reset", out_bin));
      return;
    end
    if (out_bin !== record[42:32] || out_i !== record[31:16] || out_q !== record[15:0]
        || out_erasure !== record[45] || out_ingress !== record[44]) begin
      fail($sformatf("expect record %0d: bin %0d i %04h q %04h erasure %b ingress %b, expected bin %0d i %04h q %04h erasure %b ingress %b",
                     expect_index, out_bin, out_i, out_q, out_erasure, out_ingress,
                     record[42:32], record[31:16], record[15:0], record[45], record[44]));
    end
    expect_index++;
    if (rate_left > 0) begin
      if (rate_left == FFT_POINTS) begin
        rate_first = clk_count;
      end
      rate_left--;
      if (rate_left == 0) begin
        percent = 100.0 * FFT_POINTS / real'(clk_count - rate_first + 1);
        rate_seen = 1'b1;
        if (percent < rate_worst) begin
          rate_worst = percent;
        end
      end
    end
    skip_rate_records();
  endfunction

  function automatic void check_directed_bin();
    logic erased;
    if (bins_allowed <= 0) begin
      fail($sformatf("bin %0d leaves with no complete frame behind it", out_bin));
      return;
    end
    bins_allowed--;
    if (out_bin !== 11'(next_bin)) begin
      fail($sformatf("bin %0d leaves, expected bin %0d", out_bin, next_bin));
    end
    next_bin = (int'(out_bin) + 1) % FFT_POINTS;
    erased = erased_bins > 0;
    if (erased) begin
      erased_bins--;
    end
    if (noisy) begin
      return;
    end
    if (out_i !== 16'h0000 || out_q !== 16'h0000 || out_erasure !== erased || out_ingress !== 1'b0) begin
      fail($sformatf("bin %0d of a silent %sframe: i %04h q %04h erasure %b ingress %b",
                     out_bin, erased ? "erased " : "", out_i, out_q, out_erasure, out_ingress));
    end
  endfunction

  always @(negedge clk) begin
    if (core_watch) begin
      if ($isunknown(out_valid) || $isunknown(out_erasure) || $isunknown(out_ingress)) begin
        fail($sformatf("unknown output: out_valid %b out_erasure %b out_ingress %b",
                       out_valid, out_erasure, out_ingress));
      end else if (!rst_n && out_valid) begin
        fail("out_valid high during core reset");
      end else if (out_valid) begin
        last_bin_count = clk_count;
        if (out_ingress && !out_erasure) begin
          fail($sformatf("bin %0d leaves with out_ingress 1 and out_erasure 0", out_bin));
        end
        if (tone_mode) begin
          check_tone_bin();
        end else if (case_mode) begin
          check_case_bin();
        end else begin
          check_directed_bin();
        end
      end else if (rhythm) begin
        fail("gap in the bin stream");
      end
    end
  end

  // directed traffic: silent frames, so every bin is zero
  task automatic send_frames(input int frames, input int prefix, input int rhythm_from);
    for (int frame = 0; frame < frames; frame++) begin
      for (int n = 0; n < prefix + FFT_POINTS; n++) begin
        @(negedge clk);
        in_valid = 1'b1;
        in_sym_start = n == 0;
        in_i = 16'h0000;
        in_q = 16'h0000;
        if (frame >= rhythm_from && n == 16) begin
          rhythm = 1'b1;
        end
        if (frame == frames - 1 && n == prefix + FFT_POINTS - 16) begin
          rhythm = 1'b0;
        end
        if (n == prefix + FFT_POINTS - 1) begin
          bins_allowed += FFT_POINTS;
        end
      end
    end
    hold_input();
  endtask

  task automatic stop_traffic_and_flush();
    reg_write(REG_CTRL, 16'h0000);
    wait_idle();
    repeat (64) begin
      @(negedge clk);
    end
    if (bins_allowed != 0) begin
      fail($sformatf("%0d bins never left", bins_allowed));
      bins_allowed = 0;
    end
  endtask

  task automatic start_traffic(input int prefix);
    wait_sweep_done();
    reg_write(REG_CP_LEN, 16'(prefix));
    reg_write(REG_CTRL, 16'h0001);
    wait_accepting();
  endtask

  task automatic traffic_burst(input int frames, input int prefix);
    start_traffic(prefix);
    send_frames(frames, prefix, frames);
    stop_traffic_and_flush();
  endtask

  // model-driven runs
  function automatic string case_phase(input string name);
    case (name)
      "workload": return "peak workload";
      "acquire": return "R2 R9 R10 D2 D4 tracker acquisition and ingress flags";
      "offcentre": return "R3 carrier off the bin centre";
      "depth": return "R3 canceller depth, the specification's case";
      "floor": return "R1 D1 load step, floor from reset, silence then full load";
      "framing": return "R15 framing settings and early starts";
      "flush": return "R14 disable flush re-enable";
      "reset_traffic": return "R4 R18 core reset in traffic";
      "bist": return "D3 memory test after lock releases every tracker";
      default: return {"case ", name};
    endcase
  endfunction

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // About 64,500 refusals would bring REFUSED_COUNT to its top, some 4,000
  // frames at 16 a frame. Where the project's simulator runs the RTL, the
  // counter is loaded 7 below its top before the acquisition case, whose 15
  // refusals then carry it into saturation. The sign-off bench may not reach
  // inside the design, so there the case runs unchanged and says so.
  logic [15:0] refused_offset = 16'h0000;

  task automatic preload_refused_count();
    if (!ins_watch::preload_found) begin
      $display("NOTE REFUSED_COUNT saturation not tested: no counter preload in this build");
      return;
    end
    phase("REFUSED_COUNT loaded 7 below its top");
    @(negedge clk);
    ins_watch::preload_value = 16'hFFF8;
    ins_watch::preload_request = 1'b1;
    @(negedge clk);
    ins_watch::preload_request = 1'b0;
    refused_offset = 16'hFFF8;
    reg_check(REG_REFUSED_COUNT, 16'hFFF8);
  endtask

  task automatic run_case();
    string stim_path;
    string expect_path;
    logic [63:0] record;
    logic [15:0] value;
    logic [15:0] expected;
    int index;
    int found;
    bit done;
    real length;
    stim_path = {cases_dir, "/", test_name, "/stim.hex"};
    expect_path = {cases_dir, "/", test_name, "/expect.hex"};
    if (!readable(stim_path) || !readable(expect_path)) begin
      return;
    end
    foreach (stim_records[i]) begin
      stim_records[i] = {RECORD_END, 60'd0};
      expect_records[i] = {RECORD_END, 60'd0};
    end
    $readmemh(stim_path, stim_records);
    $readmemh(expect_path, expect_records);
    phase(case_phase(test_name));
    if (test_name == "acquire") begin
      preload_refused_count();
    end
    case_mode = 1'b1;
    expect_index = 0;
    skip_rate_records();
    index = 0;
    done = 1'b0;
    while (!done) begin
      record = stim_records[index];
      index++;
      case (record[63:60])
        STIM_SAMPLE: begin
          @(negedge clk);
          in_valid = record[33];
          in_sym_start = record[32];
          in_i = record[31:16];
          in_q = record[15:0];
        end
        STIM_WRITE: begin
          hold_input();
          if (record[23:16] == REG_CTRL && record[0]) begin
            ins_watch::trackers_free = 1'b0;
          end
          reg_write(record[23:16], record[15:0]);
        end
        STIM_IDLE: begin
          for (longint n = 0; n < longint'(record[31:0]); n++) begin
            hold_input();
          end
        end
        STIM_WAIT_IDLE: begin
          hold_input();
          wait_idle();
        end
        STIM_CORE_RESET: begin
          phase("core reset");
          hold_input();
          #(clk_period / 4.0);
          length = clk_period * record[31:0];
          if (length < CORE_RESET_MIN + 1.0) begin
            length = CORE_RESET_MIN + 1.0;
          end
          pulse_resets(HIT_CORE, length, 0.0, 0.0);
          refused_offset = 16'h0000;
          found = -1;
          for (int i = expect_index; i < RECORDS && found < 0; i++) begin
            if (expect_records[i][63:60] == EXPECT_BREAK) begin
              found = i;
            end else if (expect_records[i][63:60] == RECORD_END) begin
              break;
            end
          end
          if (found < 0) begin
            fail("core reset with no BREAK record left in expect.hex");
          end else begin
            expect_index = found + 1;
            skip_rate_records();
          end
          // the node must see the core out of reset before the next access
          repeat (6) begin
            @(negedge ring_clk);
          end
        end
        STIM_CHECK_READ: begin
          hold_input();
          reg_read(record[23:16], value);
          expected = record[15:0];
          if (record[23:16] == REG_REFUSED_COUNT) begin
            expected = 17'(expected) + 17'(refused_offset) > 17'h0FFFF ? 16'hFFFF : expected + refused_offset;
          end
          if (value !== expected) begin
            fail($sformatf("CHECK_READ of %02h gives %04h, expected %04h", record[23:16], value, expected));
          end
        end
        STIM_BIST: begin
          phase("memory test");
          hold_input();
          mbist_run();
          ins_watch::trackers_free = 1'b1;
        end
        STIM_MARK: begin
          if (record[31:0] == 32'd1) begin
            $display("FIGURE peak_from_ns %0.3f", $realtime);
          end else if (record[31:0] == 32'd2) begin
            $display("FIGURE peak_to_ns %0.3f", $realtime);
          end
        end
        STIM_WAIT_SWEEP: begin
          hold_input();
          wait_sweep_done();
        end
        RECORD_END: begin
          done = 1'b1;
        end
        default: begin
          fail($sformatf("stim record %0d has unknown kind %0d", index - 1, record[63:60]));
          done = 1'b1;
        end
      endcase
      if (index >= RECORDS) begin
        fail("stim.hex has no END record");
        done = 1'b1;
      end
    end
    hold_input();
    last_bin_count = clk_count;
    while (expect_records[expect_index][63:60] != RECORD_END && clk_count - last_bin_count < 20000) begin
      @(negedge clk);
    end
    if (expect_records[expect_index][63:60] != RECORD_END) begin
      found = 0;
      for (int i = expect_index; i < RECORDS && expect_records[i][63:60] != RECORD_END; i++) begin
        if (expect_records[i][63:60] == EXPECT_BIN) begin
          found++;
        end
      end
      fail($sformatf("%0d expected bins never left, first is record %0d", found, expect_index));
    end
    cycles_end = clk_count;
    repeat (256) begin
      @(negedge clk);
    end
    if (test_name == "workload" && !rate_seen) begin
      fail("the workload has no RATE record");
    end
  endtask

  // ring node and register file on tck in scan mode
  localparam int SCAN_TIMEOUT = 40;
  localparam int SCAN_SETTLE = 8;

  bit scan_watch = 1'b0;
  longint scan_cycle [$];
  logic [15:0] scan_word [$];

  always @(negedge tck) begin
    if (scan_watch) begin
      if (ring_rst_n === 1'b1 && $isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown in scan mode");
      end else if (ring_out_valid === 1'b1) begin
        scan_cycle.push_back(tck_count);
        scan_word.push_back(ring_out_data);
      end
    end
  end

  function automatic void scan_check_empty(input string what);
    if (scan_word.size() != 0) begin
      fail($sformatf("scan mode, %s: %0d words on ring_out that no packet explains", what, scan_word.size()));
      scan_cycle.delete();
      scan_word.delete();
    end
  endfunction

  task automatic scan_send(input logic [15:0] header, input logic [15:0] data, output longint sent);
    @(negedge tck);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    sent = tck_count;
    @(negedge tck);
    ring_in_data = data;
    @(negedge tck);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Sends a packet on tck and checks the packet that leaves for it. A request
  // for this node is answered within SCAN_TIMEOUT cycles, and any other
  // packet leaves exactly two cycles after it arrived.
  task automatic scan_packet(input string what, input logic [15:0] header, input logic [15:0] data,
                             input logic [15:0] header_out, input logic [15:0] data_out);
    bit own;
    longint sent;
    longint header_cycle;
    longint data_cycle;
    logic [15:0] header_seen;
    logic [15:0] data_seen;
    int waited;
    own = (header[15:14] == KIND_READ || header[15:14] == KIND_WRITE) && header[13:8] == 6'd0;

    // A response can leave before the core's acknowledge is low again, and
    // the node refuses a new request until it is.
    if (own) begin
      repeat (SCAN_SETTLE) begin
        @(negedge tck);
      end
    end
    scan_check_empty(what);
    scan_send(header, data, sent);

    waited = 0;
    while (scan_word.size() < 2 && waited < SCAN_TIMEOUT) begin
      @(posedge tck);
      waited++;
    end
    if (scan_word.size() < 2) begin
      fail($sformatf("scan mode, %s: %0d words on ring_out in %0d cycles, expected %04h %04h", what,
                     scan_word.size(), SCAN_TIMEOUT, header_out, data_out));
      scan_cycle.delete();
      scan_word.delete();
      return;
    end
    header_cycle = scan_cycle.pop_front();
    header_seen = scan_word.pop_front();
    data_cycle = scan_cycle.pop_front();
    data_seen = scan_word.pop_front();
    if (header_seen !== header_out || data_seen !== data_out) begin
      fail($sformatf("scan mode, %s: packet %04h %04h, expected %04h %04h", what, header_seen, data_seen,
                     header_out, data_out));
    end else if (data_cycle != header_cycle + 1 || header_cycle < sent + 2
                 || header_cycle > sent + (own ? SCAN_TIMEOUT : 2)) begin
      fail($sformatf("scan mode, %s: header %0d and data %0d cycles after the request", what,
                     header_cycle - sent, data_cycle - sent));
    end
  endtask

  task automatic scan_ring_pass(input bit clocks_on);
    longint sent;
    phase($sformatf("scan mode ring and register file on tck, clk and ring_clk %s",
                    clocks_on ? "running" : "stopped"));
    clocks_stopped = !clocks_on;

    // both resets, asserted between tck edges
    @(negedge tck);
    #(TCK_PERIOD / 4.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) begin
      @(negedge tck);
    end
    scan_send({KIND_READ, 6'd2, 8'h21}, 16'h5A5A, sent);
    repeat (2) begin
      @(negedge tck);
    end

    // Scan mode bypasses the ring reset synchronizer, so a packet sent one
    // idle cycle after the release must already be forwarded.
    ring_rst_n = 1'b1;
    scan_packet("forward after ring reset", {KIND_READ, 6'd3, 8'h21}, 16'h5A5A, {KIND_READ, 6'd2, 8'h21},
                16'h5A5A);
    scan_packet("forward response", {KIND_RESPONSE, 6'd1, 8'h0B}, 16'h1234, {KIND_RESPONSE, 6'd1, 8'h0B}, 16'h1234);
    scan_packet("read ID, core in reset", {KIND_READ, 6'd0, REG_ID}, 16'h0000, {KIND_RESPONSE, 6'd0, REG_ID},
                16'h0000);

    // register accesses
    rst_n = 1'b1;
    scan_packet("read ID", {KIND_READ, 6'd0, REG_ID}, 16'h0000, {KIND_RESPONSE, 6'd1, REG_ID}, BLOCK_ID);
    scan_packet("read GUARD", {KIND_READ, 6'd0, REG_GUARD}, 16'h0000, {KIND_RESPONSE, 6'd1, REG_GUARD},
                reset_value(REG_GUARD));
    scan_packet("write GUARD", {KIND_WRITE, 6'd0, REG_GUARD}, 16'h00A5, {KIND_RESPONSE, 6'd1, REG_GUARD}, 16'h00A5);
    scan_packet("read GUARD back", {KIND_READ, 6'd0, REG_GUARD}, 16'h0000, {KIND_RESPONSE, 6'd1, REG_GUARD},
                16'h00A5);
    scan_packet("forward write", {KIND_WRITE, 6'd1, 8'h05}, 16'hC3C3, {KIND_WRITE, 6'd0, 8'h05}, 16'hC3C3);

    repeat (SCAN_SETTLE) begin
      @(negedge tck);
    end
    scan_check_empty("after the last packet");
  endtask

  // The ring monitor samples on ring_clk, so it rests while the node runs on
  // tck. The TAP is held in reset.
  task automatic run_scan_ring();
    ring_watch = 1'b0;
    scan_watch = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    scan_mode = 1'b1;
    scan_ring_pass(1'b0);
    scan_ring_pass(1'b1);

    // back to functional mode through a full reset
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_watch = 1'b0;
    pulse_resets_minimum(HIT_ALL);
    ring_watch = 1'b1;
    tap_init();
    wait_sweep_done();
    reg_check(REG_GUARD, reset_value(REG_GUARD));
  endtask

  // ring_tap: register map, ring packets and TAP
  task automatic run_ring_tap();
    logic [15:0] value;
    logic [15:0] patterns [4];
    logic [63:0] data_out;
    logic [63:0] pattern;
    logic [3:0] codes [13];
    int tag_first;
    int tag_second;
    bit answered;
    bit accepted;
    logic [15:0] packets [18];

    phase("ring register map after reset");
    wait_sweep_done();
    for (int address = 0; address < 256; address++) begin
      reg_check(8'(address), reset_value(8'(address)));
    end

    phase("ring writes and read back of every RW register");
    patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    for (int address = 0; address < 256; address++) begin
      if (is_rw(8'(address)) && 8'(address) != REG_CTRL) begin
        foreach (patterns[p]) begin
          reg_write(8'(address), patterns[p]);
          reg_check(8'(address), patterns[p] & rw_mask(8'(address)));
        end
        reg_write(8'(address), reset_value(8'(address)));
      end
    end
    reg_write(REG_CTRL, 16'hFFFE);
    reg_check(REG_CTRL, 16'h0000);
    reg_write(REG_CTRL, 16'hFFFF);
    reg_check(REG_CTRL, 16'h0001);
    wait_accepting();
    reg_check(REG_STATUS, 16'h0001);
    reg_write(REG_CTRL, 16'h0000);
    reg_check(REG_CTRL, 16'h0000);
    wait_idle();
    reg_check(REG_STATUS, 16'h0002);

    // the enable loaded the floor from FLOOR_INIT
    reg_check(REG_FLOOR_LO, reset_value(REG_FLOOR_INIT_LO));
    reg_check(REG_FLOOR_HI, reset_value(REG_FLOOR_INIT_HI));

    phase("ring writes to read-only and unmapped addresses");
    for (int address = 0; address < 256; address++) begin
      if (!is_rw(8'(address))) begin
        reg_write(8'(address), ~16'(address) ^ 16'h00FF);
      end
    end
    for (int address = 0; address < 256; address++) begin
      if (8'(address) == REG_FLOOR_HI) begin
        reg_check(REG_FLOOR_HI, reset_value(REG_FLOOR_INIT_HI));
      end else begin
        reg_check(8'(address), reset_value(8'(address)));
      end
    end

    phase("ring request while another is in flight");
    ring_request(1'b1, REG_TRIM_STEP, 16'h1357, tag_first);
    ring_request(1'b1, REG_LOCK_THR, 16'h2468, tag_second);
    ring_wait(tag_first, 1'b1, 16'h1357, answered, accepted, value);
    if (!accepted) begin
      fail("first write not accepted");
    end
    ring_wait(tag_second, 1'b1, 16'h2468, answered, accepted, value);
    if (accepted) begin
      fail("write that arrived during another access was accepted");
    end
    reg_check(REG_TRIM_STEP, 16'h1357);
    reg_check(REG_LOCK_THR, reset_value(REG_LOCK_THR));
    ring_request(1'b1, REG_GUARD, 16'h0077, tag_first);
    ring_request(1'b0, REG_ID, 16'h0000, tag_second);
    ring_wait(tag_first, 1'b1, 16'h0077, answered, accepted, value);
    if (!accepted) begin
      fail("write not accepted");
    end
    ring_wait(tag_second, 1'b0, 16'h0000, answered, accepted, value);
    if (accepted) begin
      fail("read that arrived during another access was accepted");
    end
    reg_check(REG_GUARD, 16'h0077);
    reg_write(REG_GUARD, reset_value(REG_GUARD));
    reg_write(REG_TRIM_STEP, 16'h0000);

    phase("ring forwarding");
    packets = '{{KIND_READ, 6'd1, REG_CTRL}, 16'h1234,
                {KIND_WRITE, 6'd1, REG_CTRL}, 16'h0001,
                {KIND_WRITE, 6'd2, REG_TRIM_STEP}, 16'hBEEF,
                {KIND_WRITE, 6'd63, 8'h07}, 16'h8001,
                {KIND_READ, 6'd32, 8'h00}, 16'h0000,
                {KIND_RESPONSE, 6'b000001, 8'h01}, 16'hCAFE,
                {KIND_RESPONSE, 6'b111110, 8'hFF}, 16'h0F0F,
                {KIND_OTHER, 6'd0, 8'h01}, 16'hFFFF,
                {KIND_OTHER, 6'h3F, 8'hA5}, 16'h5AA5};
    for (int p = 0; p < 9; p++) begin
      ring_send(packets[2 * p], packets[2 * p + 1], tag_first);
      repeat (8) begin
        @(negedge ring_clk);
      end
    end
    ring_drain();
    reg_check(REG_CTRL, 16'h0000);
    reg_check(REG_TRIM_STEP, 16'h0000);

    phase("ring forwarding around responses");
    ring_request(1'b0, REG_ID, 16'h0000, tag_first);
    for (int p = 0; p < 9; p++) begin
      ring_send(packets[2 * p], packets[2 * p + 1], tag_second);
    end
    ring_wait(tag_first, 1'b0, 16'h0000, answered, accepted, value);
    if (!accepted || value !== BLOCK_ID) begin
      fail($sformatf("ID read between forwarded packets gives accepted %b data %04h", accepted, value));
    end
    ring_drain();
    for (int p = 0; p < 9; p++) begin
      ring_send(packets[2 * p], packets[2 * p + 1], tag_second);
      if (p == 2) begin
        ring_request(1'b1, REG_WARMUP, 16'h0021, tag_first);
      end
    end
    ring_wait(tag_first, 1'b1, 16'h0021, answered, accepted, value);
    if (!accepted) begin
      fail("write between forwarded packets not accepted");
    end
    ring_drain();
    reg_check(REG_WARMUP, 16'h0021);
    reg_write(REG_WARMUP, reset_value(REG_WARMUP));
    reg_check(REG_CTRL, 16'h0000);

    phase("TAP IDCODE after reset");
    tap_check_idcode("after trst_n");
    tap_ir(IR_IDCODE);
    pattern = 64'h00000000_000000C3;
    tap_dr(40, pattern, data_out);
    if (data_out[31:0] !== IDCODE || data_out[39:32] !== 8'hC3) begin
      fail($sformatf("IDCODE scan of 40 bits gives %010h", data_out[39:0]));
    end

    phase("TAP BYPASS and unused codes");
    codes = '{4'b1111, 4'b0000, 4'b0010, 4'b0011, 4'b0100, 4'b0101, 4'b0110,
              4'b0111, 4'b1010, 4'b1011, 4'b1100, 4'b1101, 4'b1110};
    foreach (codes[c]) begin
      pattern = {32'd0, 16'($urandom), 16'($urandom)};
      tap_ir(codes[c]);
      tap_dr(33, pattern, data_out);
      if (data_out[0] !== 1'b0 || data_out[32:1] !== pattern[31:0]) begin
        fail($sformatf("code %04b: bypass scan of %08h gives %09h", codes[c], pattern[31:0], data_out[32:0]));
      end
    end

    phase("TAP pause states");
    tap_scan_paused(1'b1, 4, 2, {60'd0, IR_IDCODE}, data_out);
    if (data_out[3:0] !== IR_CAPTURE) begin
      fail($sformatf("IR capture through Pause-IR gives %04b", data_out[3:0]));
    end
    tap_scan_paused(1'b0, 32, 11, 64'd0, data_out);
    if (data_out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE through Pause-DR gives %08h", data_out[31:0]));
    end

    phase("TAP reset by tms");
    tap_ir(IR_BYPASS);
    tap_init();
    tap_check_idcode("after five tms highs");

    phase("TAP reset by trst_n");
    tap_ir(IR_BYPASS);
    pulse_resets(HIT_TAP, 0.0, 0.0, TAP_RESET_MIN + 7.0);
    tap_init();
    tap_check_idcode("after trst_n");

    phase("TAP memory test status after reset");
    mbist_status(pattern[21:0]);
    if (pattern[21:0] !== 22'd0) begin
      fail($sformatf("MBIST_STATUS after reset is %06h", pattern[21:0]));
    end

    run_ingress_flags();
    run_scan_ring();
  endtask

  // Two carriers at bin centres, with the floor and thresholds at their reset
  // values, ask for a tracker in every frame. With LOCK_THR at its top and
  // RETIRE_SYMS 1 each tracker retires one frame after it starts, so from
  // frame 4 on both trackers change in every frame and up to six flag changes
  // wait in the output stage at once. The bench reads TRACKER_ACTIVE and
  // TRACKER_BIN in the middle of each frame and expects out_ingress of bin b
  // in frame s exactly when a tracker on b was active in frame s.
  localparam int TONE_FRAMES = 9;
  localparam int TONE_BIN_A = 300;
  localparam int TONE_BIN_B = 1200;
  localparam real TONE_AMPLITUDE = 1000.0;

  bit tone_mode = 1'b0;
  int tone_out_frame = -1;
  int tone_flagged = 0;
  int tone_in_frame = -1;
  int tone_in_sample = 0;
  bit tone_read [TONE_FRAMES];
  logic [TRACKERS-1:0] tone_active [TONE_FRAMES];
  logic [10:0] tone_bin [TONE_FRAMES][TRACKERS];

  function automatic void check_tone_bin();
    int frame;
    logic expected;
    if (out_bin == 11'd0) begin
      tone_out_frame++;
    end
    frame = tone_out_frame;
    if (out_bin !== 11'(next_bin)) begin
      fail($sformatf("tone traffic: bin %0d leaves, expected bin %0d", out_bin, next_bin));
    end
    next_bin = (int'(out_bin) + 1) % FFT_POINTS;
    if (frame < 0 || frame >= TONE_FRAMES) begin
      fail($sformatf("tone traffic: bin %0d of frame %0d leaves, %0d frames were sent", out_bin, frame, TONE_FRAMES));
      return;
    end
    if (!tone_read[frame]) begin
      fail($sformatf("tone traffic: bin %0d of frame %0d leaves before its trackers were read", out_bin, frame));
      return;
    end
    expected = 1'b0;
    for (int k = 0; k < TRACKERS; k++) begin
      if (tone_active[frame][k] && tone_bin[frame][k] == out_bin) begin
        expected = 1'b1;
      end
    end
    if (out_ingress !== expected) begin
      fail($sformatf("tone traffic: bin %0d of frame %0d has out_ingress %b, expected %b",
                     out_bin, frame, out_ingress, expected));
    end
    tone_flagged += int'(expected);
  endfunction

  task automatic run_ingress_flags();
    logic [15:0] tone_i [FFT_POINTS];
    logic [15:0] tone_q [FFT_POINTS];
    logic [15:0] value;
    real angle_a;
    real angle_b;
    int starts;
    int retires;

    phase("D2 ingress flags while two trackers start and retire in turn");
    ins_watch::trackers_free = 1'b0;
    for (int n = 0; n < FFT_POINTS; n++) begin
      angle_a = 2.0 * 3.14159265358979 * real'(TONE_BIN_A * n % FFT_POINTS) / real'(FFT_POINTS);
      angle_b = 2.0 * 3.14159265358979 * real'(TONE_BIN_B * n % FFT_POINTS) / real'(FFT_POINTS);
      tone_i[n] = 16'($rtoi(TONE_AMPLITUDE * ($cos(angle_a) + $cos(angle_b)) + 65536.5) - 65536);
      tone_q[n] = 16'($rtoi(TONE_AMPLITUDE * ($sin(angle_a) + $sin(angle_b)) + 65536.5) - 65536);
    end
    foreach (tone_read[f]) begin
      tone_read[f] = 1'b0;
    end
    wait_sweep_done();
    reg_write(REG_PERS_LIMIT, 16'd1);
    reg_write(REG_LOCK_THR, 16'hFFFF);
    reg_write(REG_RETIRE_SYMS, 16'd1);
    start_traffic(0);
    tone_mode = 1'b1;
    tone_out_frame = -1;
    tone_flagged = 0;
    next_bin = 0;
    fork
      begin
        for (int frame = 0; frame < TONE_FRAMES; frame++) begin
          for (int n = 0; n < FFT_POINTS; n++) begin
            @(negedge clk);
            in_valid = 1'b1;
            in_sym_start = n == 0;
            in_i = tone_i[n];
            in_q = tone_q[n];
            tone_in_frame = frame;
            tone_in_sample = n;
          end
        end
        hold_input();
      end
      begin
        for (int frame = 0; frame < TONE_FRAMES; frame++) begin
          wait (tone_in_frame == frame && tone_in_sample >= 256);
          reg_read(REG_TRACKER_ACTIVE, value);
          tone_active[frame] = value[TRACKERS-1:0];
          for (int k = 0; k < TRACKERS; k++) begin
            reg_read(REG_TRACKER_BIN + 8'(k), value);
            tone_bin[frame][k] = value[10:0];
          end
          if (tone_in_frame != frame || tone_in_sample > FFT_POINTS - 64) begin
            fail($sformatf("tone traffic: trackers of frame %0d read too late", frame));
          end
          tone_read[frame] = 1'b1;
        end
      end
    join
    reg_write(REG_CTRL, 16'h0000);
    wait_idle();
    repeat (64) begin
      @(negedge clk);
    end
    tone_mode = 1'b0;
    if (tone_out_frame != TONE_FRAMES - 1 || next_bin != 0) begin
      fail($sformatf("tone traffic: %0d frames sent, output stopped in frame %0d before bin %0d",
                     TONE_FRAMES, tone_out_frame, next_bin));
    end

    // the run must really have moved the trackers
    starts = 0;
    retires = 0;
    for (int frame = 1; frame < TONE_FRAMES; frame++) begin
      for (int k = 0; k < TRACKERS; k++) begin
        starts += int'(tone_active[frame][k] && !tone_active[frame - 1][k]);
        retires += int'(!tone_active[frame][k] && tone_active[frame - 1][k]);
      end
    end
    $display("tone traffic: %0d tracker starts, %0d retirements, %0d flagged bins", starts, retires, tone_flagged);
    if (starts < 4 || retires < 4) begin
      fail($sformatf("tone traffic: %0d tracker starts and %0d retirements, expected at least 4 each", starts, retires));
    end
    reg_write(REG_PERS_LIMIT, reset_value(REG_PERS_LIMIT));
    reg_write(REG_LOCK_THR, reset_value(REG_LOCK_THR));
    reg_write(REG_RETIRE_SYMS, reset_value(REG_RETIRE_SYMS));
  endtask

  // One ring write with resets asserted offset ring cycles after its header,
  // then an access in the first cycle after the resets end.
  task automatic ring_handshake_trial(input int hits, input int offset, input bit minimum);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] old_lock;
    logic [15:0] new_lock;
    logic [15:0] value;
    logic [15:0] echo;
    int write_tag;
    int access_tag;
    bit answered;
    bit accepted;
    bit access_answered;
    bit access_accepted;
    real extra;
    bit core_hit;
    bit ring_hit;
    string label;
    core_hit = (hits & HIT_CORE) != 0;
    ring_hit = (hits & HIT_RING) != 0;
    extra = minimum ? 0.0 : 3.0;
    label = $sformatf("resets %0d at cycle %0d", hits, offset);
    old_value = 16'h3000 + 16'(offset);
    new_value = ~old_value;
    old_lock = 16'h0100 + 16'(offset);
    new_lock = 16'h0C00 + 16'(offset);
    reg_write(REG_TRIM_STEP, old_value);
    reg_write(REG_LOCK_THR, old_lock);
    fork
      ring_request(1'b1, REG_TRIM_STEP, new_value, write_tag);
      begin
        @(ring_header_event);
        repeat (offset) begin
          @(negedge ring_clk);
        end
        #(RING_PERIOD / 4.0);
        pulse_resets(hits, CORE_RESET_MIN + extra, RING_RESET_MIN + extra, TAP_RESET_MIN + extra);
      end
    join
    ring_request(1'b1, REG_LOCK_THR, new_lock, access_tag);
    ring_wait(write_tag, 1'b1, new_value, answered, accepted, echo);
    ring_wait(access_tag, 1'b1, new_lock, access_answered, access_accepted, echo);
    if ((hits & HIT_TAP) != 0) begin
      tap_init();
      tap_check_idcode(label);
    end
    reg_access_retry(1'b0, REG_TRIM_STEP, 16'h0000, value);
    if (core_hit) begin
      if (value !== 16'h0000 && !(value === new_value && !(answered && !accepted))) begin
        fail($sformatf("%s: TRIM_STEP reads %04h after a core reset (write %04h %s)", label, value, new_value,
                       answered ? (accepted ? "accepted" : "refused") : "unanswered"));
      end
    end else if (ring_hit) begin
      if (value !== old_value && !(value === new_value && !(answered && !accepted))) begin
        fail($sformatf("%s: TRIM_STEP reads %04h, before %04h, write %04h %s", label, value, old_value, new_value,
                       answered ? (accepted ? "accepted" : "refused") : "unanswered"));
      end
    end else begin
      if (!accepted || value !== new_value) begin
        fail($sformatf("%s: write accepted %b, TRIM_STEP reads %04h, expected %04h", label, accepted, value, new_value));
      end
    end
    reg_access_retry(1'b0, REG_LOCK_THR, 16'h0000, value);
    if (access_accepted) begin
      if (value !== new_lock) begin
        fail($sformatf("%s: accepted write of LOCK_THR %04h reads %04h", label, new_lock, value));
      end
    end else if (core_hit ? value !== reset_value(REG_LOCK_THR) : value !== old_lock) begin
      fail($sformatf("%s: refused write of LOCK_THR %04h, register reads %04h", label, new_lock, value));
    end
    if (!ring_hit && !access_answered) begin
      fail($sformatf("%s: access after the reset not answered", label));
    end
    if (core_hit) begin
      wait_sweep_done();
    end
  endtask

  // One memory-test start with resets asserted offset tck cycles after Update-DR.
  bit mbist_waited [8] = '{default: 1'b0};

  task automatic mbist_handshake_trial(input int hits, input int offset);
    logic [21:0] status;
    logic [15:0] value;
    string label;
    label = $sformatf("resets %0d at tck %0d after the start", hits, offset);
    wait_idle();
    wait_sweep_done();
    fork
      mbist_start();
      begin
        @(tap_update_event);
        repeat (offset) begin
          @(negedge tck);
        end
        #(TCK_PERIOD / 4.0);
        pulse_resets_minimum(hits);
      end
    join
    if ((hits & HIT_TAP) != 0) begin
      tap_init();
      tap_check_idcode(label);
    end
    reg_access_retry(1'b1, REG_TRIM_STEP, 16'h0000 + 16'(offset), value);
    reg_access_retry(1'b0, REG_TRIM_STEP, 16'h0000, value);
    if (value !== 16'(offset)) begin
      fail($sformatf("%s: TRIM_STEP reads %04h", label, value));
    end
    mbist_status(status);
    if ((hits & HIT_CORE) == 0 && status[MBIST_REFUSED] !== 1'b0) begin
      fail($sformatf("%s: start refused while idle, status %06h", label, status));
    end
    if (hits == HIT_RING && status[MBIST_RUNNING] !== 1'b1 && status[MBIST_DONE] !== 1'b1) begin
      fail($sformatf("%s: memory test did not start, status %06h", label, status));
    end
    if (status[MBIST_RUNNING] === 1'b1) begin
      if (!mbist_waited[hits]) begin
        mbist_wait_done(status);
        mbist_check_pass(status);
        mbist_waited[hits] = 1'b1;
      end else begin
        #(clk_period / 3.0);
        pulse_resets_minimum(HIT_CORE);
        mbist_status(status);
        if (status[MBIST_RUNNING] !== 1'b0 || status[MBIST_DONE] !== 1'b0) begin
          fail($sformatf("%s: core reset leaves MBIST_STATUS %06h", label, status));
        end
      end
    end else if (status[MBIST_DONE] === 1'b1) begin
      mbist_check_pass(status);
    end
    wait_sweep_done();
  endtask

  // A ring reset, then one packet for the next node whose header arrives at
  // the given ring_clk edge after the release. The reset synchronizer holds
  // the node in reset for two edges, and the node then needs one idle edge,
  // so only a header from the fourth edge on is forwarded.
  task automatic ring_reset_packet_trial(input int header_edge);
    logic [15:0] header;
    logic [15:0] data;
    bit passed;
    header = {KIND_WRITE, 6'd1, 8'(8'h40 + header_edge)};
    data = 16'h6C00 + 16'(header_edge);
    passed = header_edge >= 4;
    while (ring_busy) begin
      @(negedge ring_clk);
    end
    ring_busy = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_reset_seen();
    repeat (3) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
    ring_release_count = ring_count;
    while (ring_count - ring_release_count < header_edge - 1) begin
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b1;
    ring_in_data = header;
    if (passed) begin
      forward_packet.push_back({forwarded_header(header), data});
      forward_sent.push_back(ring_count);
      forward_exact.push_back(1'b1);
    end
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'($urandom);
    ring_last_word = ring_count - 1;
    ring_busy = 1'b0;
    repeat (8) begin
      @(negedge ring_clk);
    end
    ring_drain();
  endtask

  task automatic run_reset_ring();
    logic [15:0] value;
    phase("R5 core reset during a ring write");
    wait_sweep_done();
    for (int offset = 0; offset < 16; offset++) begin
      ring_handshake_trial(HIT_CORE, offset, 1'b0);
    end
    phase("R5 D5 ring reset during a ring write");
    for (int offset = 0; offset < 16; offset++) begin
      ring_handshake_trial(HIT_RING, offset, 1'b0);
    end

    phase("D5 packets in the first cycles after a ring reset");
    for (int header_edge = 1; header_edge <= 6; header_edge++) begin
      ring_reset_packet_trial(header_edge);
    end
    reg_access_retry(1'b0, REG_ID, 16'h0000, value);
    if (value !== BLOCK_ID) begin
      fail($sformatf("ID reads %04h after the ring resets", value));
    end
  endtask

  task automatic run_reset_min();
    int kinds [4];
    kinds = '{HIT_CORE, HIT_RING, HIT_TAP, HIT_ALL};
    phase("minimum resets from a random start");
    traffic_burst(1, 8);
    foreach (kinds[k]) begin
      phase($sformatf("minimum resets %0d during a ring write", kinds[k]));
      for (int offset = 0; offset < 12; offset++) begin
        ring_handshake_trial(kinds[k], offset, 1'b1);
      end
      traffic_burst(1, 8);
    end
    foreach (kinds[k]) begin
      phase($sformatf("minimum resets %0d during a memory test start", kinds[k]));
      for (int offset = 0; offset < 6; offset++) begin
        mbist_handshake_trial(kinds[k], offset);
      end
      traffic_burst(1, 8);
    end
  endtask

  // Faults for the memory test. A macro's fault holds bit 0 of its port-A
  // read data at 1, so the first r0 of March C- fails. Five tests with the
  // macros grouped by the bits of (fail bit + 1) give every macro its own
  // pattern through the TAP.
  task automatic mbist_fault_groups();
    logic [21:0] status;
    logic [15:0] value;
    logic [ins_watch::MACROS-1:0] group;
    for (int g = 0; g < 5; g++) begin
      group = '0;
      for (int m = 0; m < ins_watch::MACROS; m++) begin
        group[m] = ((m + 1) >> g) & 1;
      end
      phase($sformatf("D3 memory test with faults in macros %05h", group));
      wait_sweep_done();
      ins_watch::fault = group;
      mbist_start();
      mbist_wait_done(status);
      ins_watch::fault = '0;
      if (status[18:0] !== group) begin
        fail($sformatf("faults in %05h give fail bits %05h", group, status[18:0]));
      end
      reg_read(REG_STATUS, value);
      if (value[STATUS_BIST_FAILED] !== 1'b1 || value[STATUS_BIST_DONE] !== 1'b1) begin
        fail($sformatf("STATUS %04h after a memory test with faults in %05h", value, group));
      end
    end
    wait_sweep_done();
  endtask

  // Each macro failing alone sets STATUS.bist_failed. STATUS follows the fail
  // bits while the test runs, so the test is cut short by a core reset once
  // the bit shows.
  task automatic mbist_fault_status();
    logic [15:0] value;
    for (int m = 0; m < ins_watch::MACROS; m++) begin
      wait_sweep_done();
      ins_watch::fault = ins_watch::MACROS'(1) << m;
      mbist_start();
      wait_status(STATUS_BIST_FAILED, 1'b1, 4000, $sformatf("memory test with fail bit %0d alone", m));
      #(clk_period / 3.0);
      pulse_resets_minimum(HIT_CORE);
      ins_watch::fault = '0;
      repeat (6) begin
        @(negedge ring_clk);
      end
      wait_sweep_done();
      reg_read(REG_STATUS, value);
      if (value[STATUS_BIST_FAILED] !== 1'b0) begin
        fail($sformatf("STATUS %04h after the core reset that ended test %0d", value, m));
      end
    end
  endtask

  // bist_tap. The macro models check in every run that MEN and BIST_MEN stay
  // low for a cycle on each side of every BIST_EN change.
  task automatic run_bist_tap();
    logic [63:0] scan_out_bits;
    logic [21:0] status;
    logic [15:0] value;

    phase("R6 memory test start during traffic");
    start_traffic(0);
    fork
      send_frames(8, 0, 3);
      begin
        repeat (4 * FFT_POINTS + 100) begin
          @(negedge clk);
        end
        mbist_start();
        mbist_status(status);
        if (status !== {1'b1, 21'd0}) begin
          fail($sformatf("start during traffic gives MBIST_STATUS %06h, expected refused only", status));
        end
        reg_read(REG_STATUS, value);
        if (value !== 16'h0001) begin
          fail($sformatf("STATUS %04h during traffic after a refused start", value));
        end
      end
    join
    stop_traffic_and_flush();

    phase("R6 memory test start during the flush");
    start_traffic(0);
    send_frames(1, 0, 1);
    reg_write(REG_CTRL, 16'h0000);
    mbist_start();
    mbist_status(status);
    if (status[MBIST_REFUSED] !== 1'b1 || status[MBIST_RUNNING] !== 1'b0) begin
      fail($sformatf("start during the flush gives MBIST_STATUS %06h", status));
    end
    stop_traffic_and_flush();

    phase("R6 memory test while disabled and idle");
    mbist_start();
    mbist_status(status);
    if (status !== {1'b0, 1'b1, 20'd0}) begin
      fail($sformatf("start while idle gives MBIST_STATUS %06h, expected running only", status));
    end
    reg_read(REG_STATUS, value);
    if (value[STATUS_BIST_RUNNING] !== 1'b1 || value[STATUS_BIST_DONE] !== 1'b0) begin
      fail($sformatf("STATUS %04h while the memory test runs", value));
    end

    phase("R6 trst_n in mid-test");
    repeat (2000) begin
      @(negedge clk);
    end
    pulse_resets(HIT_TAP, 0.0, 0.0, 3 * TCK_PERIOD);
    tap_init();
    tap_check_idcode("after trst_n in mid-test");
    mbist_status(status);
    if (status[MBIST_RUNNING] !== 1'b1) begin
      fail($sformatf("memory test stopped by trst_n, MBIST_STATUS %06h", status));
    end

    phase("R6 memory test start while a test runs");
    mbist_start();
    mbist_status(status);
    if (status[MBIST_REFUSED] !== 1'b1 || status[MBIST_RUNNING] !== 1'b1) begin
      fail($sformatf("second start gives MBIST_STATUS %06h", status));
    end

    // The sample port stays closed until the test and its clear sweep end.
    phase("R6 enable and symbol starts while a memory test runs");
    reg_write(REG_CTRL, 16'h0001);
    reg_read(REG_STATUS, value);
    if (value[STATUS_ACCEPTING] !== 1'b0 || value[STATUS_BIST_RUNNING] !== 1'b1) begin
      fail($sformatf("STATUS %04h after an enable during the memory test", value));
    end
    for (int n = 0; n < 600; n++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_sym_start = n % 200 == 0;
      in_i = 16'($urandom);
      in_q = 16'($urandom);
    end
    hold_input();
    reg_read(REG_STATUS, value);
    if (value[STATUS_ACCEPTING] !== 1'b0) begin
      fail($sformatf("STATUS %04h while symbols arrive during the memory test", value));
    end

    mbist_wait_done(status);
    mbist_check_pass(status);
    reg_read(REG_STATUS, value);
    if (value[STATUS_BIST_DONE] !== 1'b1 || value[STATUS_BIST_FAILED] !== 1'b0
        || value[STATUS_BIST_RUNNING] !== 1'b0) begin
      fail($sformatf("STATUS %04h after the memory test", value));
    end
    wait_sweep_done();
    wait_accepting();
    send_frames(1, 0, 1);
    stop_traffic_and_flush();
    wait_idle();
    mbist_status(status);
    if (status[MBIST_DONE] !== 1'b1 || status[18:0] !== 19'd0) begin
      fail($sformatf("MBIST_STATUS %06h after the sweep, expected done", status));
    end

    phase("R6 memory test start during the clear sweep");
    tap_ir(IR_MBIST_START);
    #(clk_period / 3.0);
    pulse_resets(HIT_CORE, CORE_RESET_MIN + 2.0, 0.0, 0.0);
    tap_dr(1, 64'd1, scan_out_bits);
    mbist_status(status);
    if (status !== {1'b1, 21'd0}) begin
      fail($sformatf("start during the clear sweep gives MBIST_STATUS %06h", status));
    end
    reg_read(REG_STATUS, value);
    if (value[STATUS_BIST_DONE] !== 1'b0) begin
      fail($sformatf("STATUS %04h after a core reset still shows the memory test done", value));
    end

    phase("R6 traffic after the memory test");
    traffic_burst(3, 0);

    phase("D3 STATUS with one faulty macro at a time");
    mbist_fault_status();
    mbist_fault_groups();
  endtask

  // reset_read. A read with rst_n asserted offset clk cycles after its header
  // reaches the node, at a random point inside that cycle. The response must
  // be accepted with the register's value or refused with data 0.
  int reset_reads = 0;
  int reset_reads_accepted = 0;
  int reset_reads_wrong = 0;

  task automatic reset_read_trial(input logic [7:0] address, input logic [15:0] expected, input int offset);
    int tag;
    bit answered;
    bit accepted;
    logic [15:0] value;
    fork
      ring_request(1'b0, address, 16'h0000, tag);
      begin
        @(ring_header_event);
        @(posedge ring_clk);
        repeat (offset) begin
          @(posedge clk);
        end
        #(clk_period * real'($urandom_range(999)) / 1000.0);
        pulse_resets_minimum(HIT_CORE);
      end
    join
    ring_wait(tag, 1'b0, 16'h0000, answered, accepted, value);
    reset_reads++;
    if (accepted) begin
      reset_reads_accepted++;
      if (value !== expected) begin
        reset_reads_wrong++;
        if (reset_reads_wrong <= 8) begin
          fail($sformatf("read of %02h with rst_n asserted %0d clk cycles after its header: accepted with %04h, expected %04h",
                         address, offset, value, expected));
        end
      end
    end
    repeat (6) begin
      @(negedge ring_clk);
    end
    wait_sweep_done();
  endtask

  task automatic run_reset_read();
    phase("rst_n during register reads");
    wait_sweep_done();
    for (int pass = 0; pass < 3; pass++) begin
      for (int offset = 8; offset <= 32; offset++) begin
        reset_read_trial(REG_ID, BLOCK_ID, offset);
        reg_write(REG_TRIM_INTERVAL, 16'd8);
        reset_read_trial(REG_TRIM_INTERVAL, 16'd8, offset);
      end
    end
    $display("reset reads: %0d reads, %0d accepted, %0d accepted with wrong data", reset_reads,
             reset_reads_accepted, reset_reads_wrong);
    if (reset_reads_wrong > 0) begin
      fail($sformatf("%0d of %0d reads met by rst_n were accepted with wrong data", reset_reads_wrong, reset_reads));
    end
    if (reset_reads_accepted == 0 || reset_reads_accepted == reset_reads) begin
      fail($sformatf("the resets never straddled a read: %0d of %0d accepted", reset_reads_accepted, reset_reads));
    end
  endtask

  // reset_mbist. A memory test with faults, then rst_n at a random point of a
  // tck cycle, with the Capture-DR of MBIST_STATUS from a cycle before the
  // fall to five after it. Done may still read 1 just after the reset, but
  // only with the fail bits that the test found.
  localparam logic [18:0] RESET_MBIST_FAULTS = 19'h4_0421;
  int mbist_captures_done = 0;
  int mbist_captures_cleared = 0;
  int mbist_captures_wrong = 0;

  task automatic reset_mbist_trial(input int lead);
    logic [21:0] status;
    logic [63:0] data_out;
    logic [18:0] found;
    wait_sweep_done();
    ins_watch::fault = RESET_MBIST_FAULTS;
    mbist_start();
    mbist_wait_done(status);
    ins_watch::fault = '0;
    found = status[18:0];
    if (found === 19'd0) begin
      fail($sformatf("memory test with faults in %05h found none", RESET_MBIST_FAULTS));
    end
    tap_ir(IR_MBIST_STATUS);
    fork
      begin
        repeat (lead) begin
          @(negedge tck);
        end
        tap_dr(22, 64'd0, data_out);
      end
      begin
        repeat (4) begin
          @(negedge tck);
        end
        #(TCK_PERIOD * real'($urandom_range(999)) / 1000.0);
        pulse_resets_minimum(HIT_CORE);
      end
    join
    status = data_out[21:0];
    if (status[MBIST_DONE] === 1'b1) begin
      mbist_captures_done++;
      if (status[18:0] !== found) begin
        mbist_captures_wrong++;
        fail($sformatf("MBIST_STATUS %06h captured around rst_n (lead %0d): done with fail bits %05h, the test found %05h",
                       status, lead, status[18:0], found));
      end
    end else begin
      mbist_captures_cleared++;
    end
    repeat (6) begin
      @(negedge ring_clk);
    end
    wait_sweep_done();
  endtask

  task automatic run_reset_mbist();
    phase("rst_n around a capture of MBIST_STATUS after a failed memory test");
    for (int pass = 0; pass < 3; pass++) begin
      for (int lead = 0; lead <= 6; lead++) begin
        reset_mbist_trial(lead);
      end
    end
    $display("reset captures: %0d done, %0d done with wrong fail bits, %0d cleared", mbist_captures_done,
             mbist_captures_wrong, mbist_captures_cleared);
    if (mbist_captures_done == 0 || mbist_captures_cleared == 0) begin
      fail("the captures never straddled the reset");
    end

    // a clean test leaves no fault and closes the memory-test window
    mbist_run();
  endtask

  // fill_status. A framing error after FILL_TAKEN window samples starts a
  // fill of R cycles, and STATUS is read over the ring while samples keep
  // coming. The register is read between request and response, so a read
  // that starts and ends inside the fill must show accepting 0, and one that
  // starts after it 1.
  localparam int FILL_TAKEN = 100;
  localparam int FILL_CYCLES = FFT_POINTS - FILL_TAKEN;
  localparam int FILL_NEXT_START = FFT_POINTS + 50;

  task automatic run_fill_status();
    logic [15:0] value;
    logic [15:0] frame_errors;
    longint early = -1;
    longint request;
    bit streaming;
    int in_fill;
    int fill_wrong;
    int after_fill;
    int after_wrong;
    phase("STATUS.accepting during a framing fill");
    start_traffic(0);
    streaming = 1'b1;
    in_fill = 0;
    fill_wrong = 0;
    after_fill = 0;
    after_wrong = 0;
    fork
      begin
        for (int n = 0; n < FILL_NEXT_START + FFT_POINTS; n++) begin
          @(negedge clk);
          in_valid = 1'b1;
          in_sym_start = n == 0 || n == FILL_TAKEN || n == FILL_NEXT_START;
          in_i = 16'h0000;
          in_q = 16'h0000;
          if (n == FILL_TAKEN) begin
            early = clk_count;
            bins_allowed += FFT_POINTS;
            erased_bins += FFT_POINTS;
          end
          if (n == FILL_NEXT_START + FFT_POINTS - 1) begin
            bins_allowed += FFT_POINTS;
          end
        end
        hold_input();
        streaming = 1'b0;
      end
      begin
        wait (early >= 0);
        while (streaming) begin
          request = clk_count;
          reg_read(REG_STATUS, value);
          if (request >= early && clk_count <= early + FILL_CYCLES) begin
            in_fill++;
            if (value[STATUS_ACCEPTING] !== 1'b0) begin
              fill_wrong++;
              if (fill_wrong <= 8) begin
                fail($sformatf("STATUS %04h read %0d to %0d cycles into a framing fill of %0d cycles",
                               value, request - early, clk_count - early, FILL_CYCLES));
              end
            end
          end else if (request >= early + FILL_CYCLES && streaming) begin
            after_fill++;
            if (value[STATUS_ACCEPTING] !== 1'b1) begin
              after_wrong++;
              fail($sformatf("STATUS %04h read %0d cycles after a framing fill", value, request - early - FILL_CYCLES));
            end
          end
        end
      end
    join
    stop_traffic_and_flush();
    reg_read(REG_FRAME_ERRORS, frame_errors);
    $display("fill reads: %0d inside the fill, %0d of them accepting; %0d after it, %0d of them not accepting",
             in_fill, fill_wrong, after_fill, after_wrong);
    if (fill_wrong > 0) begin
      fail($sformatf("%0d of %0d STATUS reads inside the fill show accepting", fill_wrong, in_fill));
    end
    if (in_fill < 10 || after_fill < 10) begin
      fail($sformatf("%0d STATUS reads inside the fill and %0d after it, expected 10 each", in_fill, after_fill));
    end
    if (frame_errors !== 16'd1) begin
      fail($sformatf("FRAME_ERRORS reads %04h after one framing error", frame_errors));
    end
  endtask

  // trim_write. One tracker follows a carrier 0.3 bin off its bin centre,
  // drifting slowly, in noise, with a sample in about seven cycles of
  // eight, until its count has wrapped past 2^16. From the tracker's start
  // TRIM_INTERVAL is written to 0 and back to other values every few
  // hundred samples, and after count 12352 TRIM_STEP is written to 0 and
  // back to other nonzero values. The frames carry no prefix, so the
  // tracker's count follows from the bench's sample count, and each
  // TRIM_STEP write is issued 320 samples after a change is due, so that
  // it lands well clear of the next one. Near a change the tracker takes
  // TRIM_STEP two cycles after the cycle that the specification names.
  localparam int TRIM_BIN = 700;
  localparam real TRIM_OFFSET = 0.3;
  localparam real TRIM_DRIFT = 0.05;
  localparam real TRIM_AMPLITUDE = 2000.0;
  localparam int TRIM_NOISE = 512;
  localparam int TRIM_STEPS = 9;
  localparam int TRIM_STEP_COUNT [TRIM_STEPS] = '{12672, 14720, 15744, 16768, 18816, 19840, 22912, 44416, 45440};
  localparam logic [15:0] TRIM_STEP_VALUE [TRIM_STEPS] = '{16'h0000, 16'h0001, 16'h0000, 16'hFFFF, 16'h0000,
                                                            16'h8000, 16'h0400, 16'h0000, 16'h0002};
  localparam int TRIM_END_COUNT = 68000;
  localparam int TRIM_CHANGES_MIN = 48;
  localparam int TRIM_KICKS_MIN = 47;
  localparam int TRIM_HELD_MIN = 5;
  localparam int TRIM_INTERVAL_ZERO_MIN = 10;

  task automatic run_trim_write();
    logic [15:0] value;
    logic [3:0] interval;
    real angle;
    real frequency;
    bit stop;
    int frames;
    int sent;
    int first;
    int target;
    int pause;

    phase("TRIM_INTERVAL and TRIM_STEP written while a tracker estimates a carrier");
    ins_watch::trackers_free = 1'b0;
    wait_sweep_done();
    reg_write(REG_PERS_LIMIT, 16'd1);
    reg_write(REG_RETIRE_SYMS, 16'd0);
    reg_write(REG_MU, 16'd8);
    reg_write(REG_TRIM_STEP, 16'd1024);
    reg_write(REG_TRIM_INTERVAL, 16'd8);
    ins_watch::trim_interval = 4'd8;
    start_traffic(0);
    noisy = 1'b1;
    stop = 1'b0;
    frames = 0;
    sent = 0;
    angle = 0.0;
    fork
      begin
        while (!stop) begin
          for (int n = 0; n < FFT_POINTS; n++) begin
            @(negedge clk);
            while ($urandom_range(7) == 0) begin
              in_valid = 1'b0;
              in_sym_start = 1'($urandom);
              @(negedge clk);
            end
            in_valid = 1'b1;
            in_sym_start = n == 0;
            in_i = 16'($rtoi(TRIM_AMPLITUDE * $cos(angle) + 65536.5) - 65536
                       + $urandom_range(2 * TRIM_NOISE) - TRIM_NOISE);
            in_q = 16'($rtoi(TRIM_AMPLITUDE * $sin(angle) + 65536.5) - 65536
                       + $urandom_range(2 * TRIM_NOISE) - TRIM_NOISE);
            frequency = real'(TRIM_BIN) + TRIM_OFFSET + TRIM_DRIFT * real'(sent) / 32768.0;
            angle += 2.0 * 3.14159265358979 * frequency / real'(FFT_POINTS);
            angle -= 2.0 * 3.14159265358979 * $floor(angle / (2.0 * 3.14159265358979));
            sent++;
          end
          bins_allowed += FFT_POINTS;
          frames++;
        end
        hold_input();
      end
      begin
        reg_read(REG_TRACKER_ACTIVE, value);
        while (value == 16'h0000 && frames < 16) begin
          reg_read(REG_TRACKER_ACTIVE, value);
        end
        if (value == 16'h0000) begin
          fail($sformatf("no tracker started on the carrier in %0d frames", frames));
        end else begin
          // count of the tracker at the last sample sent is sent - first
          first = (sent - 1) / FFT_POINTS * FFT_POINTS;
          for (int k = 0; k <= TRIM_STEPS; k++) begin
            target = k < TRIM_STEPS ? TRIM_STEP_COUNT[k] : TRIM_END_COUNT;
            while (sent - first < target) begin
              interval = ins_watch::trim_interval == 4'd0 ? 4'($urandom_range(1, 15)) : 4'd0;
              reg_write(REG_TRIM_INTERVAL, 16'(interval));
              ins_watch::trim_interval = interval;
              pause = $urandom_range(150, 700);
              while (pause > 0 && sent - first < target) begin
                @(negedge clk);
                pause--;
              end
            end
            if (k < TRIM_STEPS) begin
              reg_write(REG_TRIM_STEP, TRIM_STEP_VALUE[k]);
            end
          end
        end
        stop = 1'b1;
      end
    join
    stop_traffic_and_flush();
    noisy = 1'b0;
    if (!ins_watch::probes_found) begin
      $display("NOTE estimate schedule not checked: no RTL probes in this build");
      return;
    end
    $display("estimate changes: %0d due, %0d made and checked, %0d of them with a kick, %0d with TRIM_INTERVAL 0, %0d held by TRIM_STEP 0, the last at count %0d; estimate unit done %0d cycles after a segment's last sample",
             ins_watch::changes_due, ins_watch::changes_checked, ins_watch::kicks_checked,
             ins_watch::changes_interval_zero, ins_watch::changes_held, ins_watch::change_count_top,
             ins_watch::estimate_cycles);
    if (ins_watch::change_faults > 0) begin
      fail($sformatf("the estimate probes found %0d faults while TRIM_INTERVAL and TRIM_STEP changed",
                     ins_watch::change_faults));
    end
    if (ins_watch::changes_checked < TRIM_CHANGES_MIN || ins_watch::kicks_checked < TRIM_KICKS_MIN
        || ins_watch::changes_held < TRIM_HELD_MIN || ins_watch::changes_interval_zero < TRIM_INTERVAL_ZERO_MIN) begin
      fail($sformatf("too few changes checked: %0d made, %0d kicks, %0d held, %0d with TRIM_INTERVAL 0, expected at least %0d, %0d, %0d and %0d",
                     ins_watch::changes_checked, ins_watch::kicks_checked, ins_watch::changes_held,
                     ins_watch::changes_interval_zero, TRIM_CHANGES_MIN, TRIM_KICKS_MIN, TRIM_HELD_MIN,
                     TRIM_INTERVAL_ZERO_MIN));
    end
    if (ins_watch::change_count_top < TRIM_END_COUNT - 1024) begin
      fail($sformatf("the last change of f checked is at count %0d, expected one past count %0d after the count wraps",
                     ins_watch::change_count_top, TRIM_END_COUNT - 1024));
    end
  endtask

  // Every macro model must be in place. The RTL probes stand only in the
  // project's file list, so other builds say that they did not run.
  function automatic void check_watch_bound();
    for (int m = 0; m < ins_watch::MACROS; m++) begin
      if (ins_watch::macro_found[m] != 1) begin
        fail($sformatf("macro with fail bit %0d has %0d checking models, expected 1", m, ins_watch::macro_found[m]));
      end
    end
    if (!ins_watch::probes_found) begin
      $display("NOTE tracker clock-gate, frequency estimate, collar and symbol-buffer fill probes not run: no RTL probes in this build");
    end else if (ins_watch::gates_found != TRACKERS) begin
      fail($sformatf("%0d tracker clock gates carry a probe, expected %0d", ins_watch::gates_found, TRACKERS));
    end
  endfunction

  // run sequence
  initial begin
    real length;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", clk_period));
    length = test_name == "reset_min" ? 0.0 : 100.0;
    #0.5;
    pulse_resets(HIT_ALL, CORE_RESET_MIN + length, RING_RESET_MIN + length, TAP_RESET_MIN + length);
    core_watch = 1'b1;
    ring_watch = 1'b1;
    tap_watch = 1'b1;
    ins_watch::watch_on = 1'b1;
    check_watch_bound();
    tap_init();
    case (test_name)
      "ring_tap": run_ring_tap();
      "reset_ring": run_reset_ring();
      "reset_min": run_reset_min();
      "bist_tap": run_bist_tap();
      "reset_read": run_reset_read();
      "reset_mbist": run_reset_mbist();
      "fill_status": run_fill_status();
      "trim_write": run_trim_write();
      default: run_case();
    endcase
    finish_run();
  end

endmodule
