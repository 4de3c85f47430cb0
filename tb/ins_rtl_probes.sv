// Checks bound into the RTL for runs in the project's simulator
//
// The sign-off bench may not reach inside the design, so these checks stand
// only in the project's file list. Each states a condition that no input
// sequence should reach, and which the ports alone cannot show.

// A tracker's clock gate stays shut while the bench knows the tracker is
// free. Inside a memory-test window the clear pulse at its end may open it
// for one cycle.
module ins_gate_probe (
  input logic CLK,
  input logic GATE,
  input logic GCLK
);

  string name = "";
  int tracker = -1;

  initial begin
    ins_watch::probes_found = 1'b1;
    name = ins_watch::unit_name($sformatf("%m"), 1);
    for (int k = 0; k < ins_pkg::TRACKERS; k++) begin
      if (name == $sformatf("u_canceller.g_tracker[%0d].u_clock_gate.u_cell", k)) begin
        tracker = k;
      end
    end
    if (tracker >= 0) begin
      ins_watch::gates_found++;
    end
  end

  int seen_resets = 0;
  int settled = 0;
  bit last_gate = 1'b0;
  bit checking = 1'b0;

  // The core leaves reset two edges after rst_n rises and clears for one
  // more, so the first eight edges after a reset are left out.
  always @(posedge CLK) begin
    if (tracker >= 0) begin
      if (!ins_watch::core_rst_n || ins_watch::core_resets != seen_resets) begin
        settled = 0;
      end else if (settled < 8) begin
        settled++;
      end
      seen_resets = ins_watch::core_resets;
      checking = ins_watch::watch_on && settled >= 8 && ins_watch::trackers_free;
      if (checking && GATE && (!ins_watch::bist_window || last_gate)) begin
        ins_watch::fail($sformatf("clock gate of free tracker %0d is open (%s)", tracker, name));
      end
      last_gate = GATE;
    end
  end

  always @(posedge GCLK) begin
    if (checking && !ins_watch::bist_window && ins_watch::core_rst_n) begin
      ins_watch::fail($sformatf("free tracker %0d gets a clock edge (%s)", tracker, name));
    end
  end

endmodule

// The collar never drops a functional access: no request arrives while it
// holds the enables low, which covers the cycle on each side of every
// BIST_EN change.
module ins_collar_probe (
  input logic clk,
  input logic rst_n,
  input logic request,
  input logic block
);

  string name = "";

  initial begin
    name = ins_watch::unit_name($sformatf("%m"), 1);
  end

  always @(posedge clk) begin
    if (ins_watch::watch_on && rst_n === 1'b1 && request === 1'b1 && block === 1'b1) begin
      ins_watch::fail($sformatf("%s: functional access while the collar holds the macro", name));
    end
  end

endmodule

// The FFT ticks through its pipeline fill before its first frame start,
// and the symbol buffer drops those ticks until then. Taking them instead
// would only write words, so every read must find a word written at or
// after the first frame start since reset.
module ins_fill_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        take_tick,
  input logic        first,
  input logic        tick_read,
  input logic [10:0] tick_address
);

  bit started = 1'b0;
  bit written [2048];

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      started = 1'b0;
      foreach (written[a]) begin
        written[a] = 1'b0;
      end
    end else if (take_tick === 1'b1) begin
      if (first === 1'b1) begin
        started = 1'b1;
      end
      if (tick_read === 1'b1 && ins_watch::watch_on && !written[tick_address]) begin
        ins_watch::fail($sformatf("symbol buffer reads word %0d, unwritten since the first frame start", tick_address));
      end
      if (started) begin
        written[tick_address] = 1'b1;
      end
    end
  end

endmodule

// The constraints cut hold from the reset ports. In functional mode each
// port reaches only its synchronizer, which must assert with the port and
// release only at a clock edge once the port was already high at the edge
// before, so a removal miss at the first stage moves the release by one
// cycle at most.
module ins_reset_probe (
  input logic clk,
  input logic rst_in_n,
  input logic scan_mode,
  input logic rst_out_n
);

  string name = "";
  int releases = 0;

  initial begin
    ins_watch::probes_found = 1'b1;
    name = ins_watch::unit_name($sformatf("%m"), 1);
  end

  realtime last_edge = -1.0;
  realtime edge_before = -1.0;
  realtime port_release = -1.0;
  bit armed = 1'b0;
  logic last_out = 1'bx;

  always @(posedge clk) begin
    edge_before = last_edge;
    last_edge = $realtime;
  end

  // Rises are checked only after a reset seen in functional mode, since the
  // output is unknown or drawn at random before the first one.
  always @(rst_in_n or scan_mode) begin
    if (scan_mode !== 1'b0) begin
      armed = 1'b0;
    end else if (rst_in_n === 1'b0) begin
      armed = 1'b1;
    end
    if (rst_in_n === 1'b1) begin
      port_release = $realtime;
    end
  end

  // The flops clear through a nonblocking update and the mux follows, so
  // the check is deferred until the time step has settled.
  always @(rst_in_n or rst_out_n or scan_mode) begin
    assert #0 (scan_mode !== 1'b0 || rst_in_n !== 1'b0 || rst_out_n === 1'b0)
    else ins_watch::fail($sformatf("%s: rst_out_n is %b while rst_in_n is low", name, rst_out_n));
  end

  // release edge
  always @(rst_out_n) begin
    if (armed && scan_mode === 1'b0 && rst_out_n === 1'b1 && last_out !== 1'b1) begin
      releases++;
      if (last_edge != $realtime) begin
        ins_watch::fail($sformatf("%s: rst_out_n rises between clock edges", name));
      end else if (edge_before < 0.0 || port_release > edge_before) begin
        ins_watch::fail($sformatf("%s: rst_out_n rises at the first clock edge after rst_in_n", name));
      end else if (releases == 1) begin
        $display("NOTE %s: reset release checked", name);
      end
    end
    last_out = rst_out_n;
  end

  final begin
    if (releases == 0) begin
      ins_watch::fail($sformatf("%s: no reset release checked in functional mode", name));
    end
  end

endmodule

// Frequency trim of a tracker by the rule of the design specification. The
// sample at stage 0 in cycle t has its valid bit and start from cycle t - 2,
// its amplitude in acc during t, and its trim shows in freq from t + 2.
// TRIM_INTERVAL reaches the tracker through registers, so the probe keeps a
// copy of the trim state for each cycle from two before to two after the
// sample's own, and fails a move of f only when no copy gives a trim in that
// direction. A trim point that every copy shares brings them together again.
// Only the direction is checked, and a trim may leave f as it is, so that a
// step that shrinks as the tracker settles still passes.
module ins_trim_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        start,
  input logic        active,
  input logic [3:0]  interval,
  input logic [15:0] step,
  input logic [31:0] acc_i,
  input logic [31:0] acc_q,
  input logic [31:0] freq
);

  localparam int DEPTH = 8;
  localparam int COPIES = 5;

  string name = "";

  initial begin
    name = ins_watch::unit_name($sformatf("%m"), 1);
  end

  // history, one entry a cycle
  bit          seen_valid [DEPTH];
  bit          seen_start [DEPTH];
  bit          seen_active [DEPTH];
  logic [3:0]  seen_interval [DEPTH];
  logic [15:0] seen_step [DEPTH];
  logic signed [15:0] seen_amp_i [DEPTH];
  logic signed [15:0] seen_amp_q [DEPTH];
  logic [31:0] seen_freq [DEPTH];

  int cycle = 0;
  int settled = 0;
  realtime last_edge = -1.0;
  realtime period = 0.0;

  // trim state of each copy
  bit started = 1'b0;
  bit blind = 1'b0;
  int count = 0;
  longint prior_i [COPIES];
  longint prior_q [COPIES];
  bit alive [COPIES];
  int faults = 0;

  // the last counted sample, for the window count
  int last_sample = -10;
  bit last_trim = 1'b0;
  logic [3:0] last_interval = '0;

  function automatic int at(input int offset);
    return ((cycle + offset) % DEPTH + DEPTH) % DEPTH;
  endfunction

  function automatic void fault(input string message);
    faults++;
    ins_watch::trim_faults++;
    if (faults <= 4) begin
      ins_watch::fail($sformatf("%s: %s", name, message));
    end
    blind = 1'b1;
  endfunction

  // sample t, two cycles back
  function automatic void check_sample();
    bit valid;
    bit counted;
    bit skip;
    bit shared;
    bit matched;
    logic signed [15:0] amp_i;
    logic signed [15:0] amp_q;
    logic signed [31:0] delta;
    logic [3:0] interval_at [COPIES];
    bit trim [COPIES];
    int expected [COPIES];
    int observed;
    int step_largest;
    longint product;
    longint rule_prior_i;
    longint rule_prior_q;

    valid = seen_valid[at(-4)];
    amp_i = seen_amp_i[at(-2)];
    amp_q = seen_amp_q[at(-2)];
    delta = seen_freq[at(0)] - seen_freq[at(-1)];
    observed = delta > 0 ? 1 : (delta < 0 ? -1 : 0);
    skip = seen_start[at(-3)] || seen_start[at(-2)] || seen_start[at(-1)];

    if (seen_start[at(-4)] && seen_active[at(0)]) begin
      started = 1'b1;
      blind = 1'b0;
      count = 0;
      for (int d = 0; d < COPIES; d++) begin
        prior_i[d] = 0;
        prior_q[d] = 0;
        alive[d] = 1'b1;
      end
    end
    if (!seen_active[at(0)]) begin
      started = 1'b0;
    end

    counted = started && valid;
    if (counted) begin
      count++;
    end
    rule_prior_i = prior_i[2];
    rule_prior_q = prior_q[2];
    shared = counted;
    for (int d = 0; d < COPIES; d++) begin
      interval_at[d] = seen_interval[at(d - 4)];
      trim[d] = counted && (count % (1 << interval_at[d])) == 0;
      expected[d] = 0;
      if (trim[d]) begin
        product = prior_i[d] * amp_q - prior_q[d] * amp_i;
        expected[d] = product > 0 ? 1 : (product < 0 ? -1 : 0);
        prior_i[d] = amp_i;
        prior_q[d] = amp_q;
      end
      shared = shared && trim[d];
    end

    step_largest = 0;
    for (int offset = -4; offset <= 0; offset++) begin
      if (int'(seen_step[at(offset)]) > step_largest) begin
        step_largest = int'(seen_step[at(offset)]);
      end
    end

    if (skip) begin
    end else if (delta > step_largest || delta < -step_largest) begin
      fault($sformatf("f moved by %0d, TRIM_STEP is %0d", delta, seen_step[at(-2)]));
    end else if (!seen_active[at(0)]) begin
      if (observed != 0) begin
        fault($sformatf("f moved by %0d while the tracker is not active", delta));
      end
    end else if (started && !blind) begin
      matched = 1'b0;
      for (int d = 0; d < COPIES; d++) begin
        if (alive[d] && (observed == 0 || observed == expected[d])) begin
          matched = 1'b1;
        end else begin
          alive[d] = 1'b0;
        end
      end
      if (trim[2] && observed != 0) begin
        ins_watch::trims_checked++;
      end
      if (!matched) begin
        fault($sformatf("trim at count %0d moved f by %0d, the rule gives %s (TRIM_INTERVAL %0d, %0d a cycle before; A %0d %0d, P %0d %0d)",
                        count, delta, !trim[2] ? "no trim" : (expected[2] > 0 ? "up" : (expected[2] < 0 ? "down" : "no change")),
                        interval_at[2], interval_at[1], amp_i, amp_q, rule_prior_i, rule_prior_q));
      end
    end

    if (shared) begin
      blind = 1'b0;
      for (int d = 0; d < COPIES; d++) begin
        alive[d] = 1'b1;
      end
    end

    // interval 0 in force from the sample right after a trim point
    if (counted) begin
      if (interval_at[2] == 4'd0 && last_interval != 4'd0 && last_trim && last_sample == cycle - 1) begin
        ins_watch::trim_windows++;
      end
      last_sample = cycle;
      last_trim = trim[2];
      last_interval = interval_at[2];
    end
  endfunction

  // A gated clock that stops leaves the history stale, so the probe starts
  // again after any gap.
  always @(posedge clk) begin
    if (last_edge >= 0.0 && (period == 0.0 || $realtime - last_edge < period)) begin
      period = $realtime - last_edge;
    end
    if (last_edge >= 0.0 && $realtime - last_edge > 1.5 * period) begin
      settled = 0;
    end
    last_edge = $realtime;
    cycle++;
    seen_valid[at(0)] = in_valid === 1'b1;
    seen_start[at(0)] = start === 1'b1;
    seen_active[at(0)] = active === 1'b1;
    seen_interval[at(0)] = interval;
    seen_step[at(0)] = step;
    seen_amp_i[at(0)] = acc_i[31:16];
    seen_amp_q[at(0)] = acc_q[31:16];
    seen_freq[at(0)] = freq;
    if (rst_n !== 1'b1 || !ins_watch::core_rst_n) begin
      settled = 0;
      started = 1'b0;
    end else if (settled < DEPTH) begin
      settled++;
    end
    if (settled >= DEPTH && ins_watch::watch_on) begin
      check_sample();
    end else begin
      started = 1'b0;
    end
  end

endmodule

bind sg13g2_slgcp_1 ins_gate_probe u_probe (.CLK (CLK), .GATE (GATE), .GCLK (GCLK));

bind ins_sram_1p ins_collar_probe u_probe (.clk (clk), .rst_n (rst_n), .request (en), .block (block));

bind ins_sram_2p ins_collar_probe u_probe (.clk (clk), .rst_n (rst_n), .request (wr_en || rd_en), .block (block));

bind ins_symbuf ins_fill_probe u_probe (
  .clk (clk), .rst_n (rst_n), .take_tick (take_tick), .first (f_first), .tick_read (tick_read),
  .tick_address (tick_address)
);

bind ins_reset_sync ins_reset_probe u_probe (
  .clk (clk), .rst_in_n (rst_in_n), .scan_mode (scan_mode), .rst_out_n (rst_out_n)
);

bind ins_tracker ins_trim_probe u_trim_probe (
  .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .start (start), .active (active),
  .interval (cfg_trim_interval), .step (cfg_trim_step), .acc_i (acc_i), .acc_q (acc_q), .freq (freq)
);
