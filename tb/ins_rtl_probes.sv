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

// Schedule of a tracker's frequency estimate, from the design
// specification. Cycle t is the cycle whose in_valid and start belong to
// the sample, and a change that the sample makes lands in freq in t + 4.
// The tracker's active output shows in t + 4 too whether the sample was
// held, so the probe takes up sample t at the edge that ends t + 4. It
// checks when f moves and the kick that comes with each move, not the
// estimate's values, which the bench cases compare through the residual.
module ins_estimate_probe (
  input logic                      clk,
  input logic                      rst_n,
  input logic                      in_valid,
  input logic                      start,
  input logic                      active,
  input logic [ins_pkg::BIN_W-1:0] bin,
  input logic [3:0]                mu,
  input logic [15:0]               step,
  input logic [31:0]               freq,
  input logic [31:0]               phase,
  input logic [1:0]                seq,
  input logic                      job
);

  localparam int DEPTH = 16;
  localparam int LANDING = 4;
  localparam int FIRST_COUNT = 2112;
  localparam int SECOND_COUNT = 10304;
  localparam int TRACK_EVERY = 1024;
  localparam int TRACK_AT = 64;
  localparam int SEGMENT = 512;
  localparam int READY_CYCLES = 60;
  // MU and TRIM_STEP count as they stand two cycles after the sample's own
  localparam int SETTINGS_AT = 2;

  string name = "";

  initial begin
    name = ins_watch::unit_name($sformatf("%m"), 1);
  end

  // history, one entry a cycle
  bit          seen_valid [DEPTH];
  bit          seen_start [DEPTH];
  bit          seen_active [DEPTH];
  bit          seen_busy [DEPTH];
  logic [31:0] seen_centre [DEPTH];
  logic [3:0]  seen_mu [DEPTH];
  logic [15:0] seen_step [DEPTH];
  logic [31:0] seen_freq [DEPTH];
  logic [31:0] seen_phase [DEPTH];
  logic [31:0] kick_due [DEPTH];

  int cycle = 0;
  int settled = 0;
  realtime last_edge = -1.0;
  realtime period = 0.0;

  // the tracker as the probe follows it from its start
  bit following = 1'b0;
  int count = 0;
  int segment_end = -1;
  int late_segment = -1;
  int due_sample = -100;
  int due_count = 0;
  int faults = 0;

  function automatic int at(input int offset);
    return ((cycle + offset) % DEPTH + DEPTH) % DEPTH;
  endfunction

  function automatic void fault(input string message);
    faults++;
    ins_watch::change_faults++;
    if (faults <= 4) begin
      ins_watch::fail($sformatf("%s: %s", name, message));
    end
  endfunction

  function automatic bit is_due(input int number);
    return number == FIRST_COUNT || number == SECOND_COUNT
           || (number > SECOND_COUNT && number % TRACK_EVERY == TRACK_AT);
  endfunction

  // where a cycle lies against the last change due
  function automatic string place(input int at_cycle);
    if (at_cycle - due_sample < DEPTH) begin
      return $sformatf("in cycle t + %0d of the change due at count %0d", at_cycle - due_sample, due_count);
    end
    return $sformatf("at count %0d", count);
  endfunction

  // sample t = cycle - 4
  function automatic void check_sample();
    bit valid;
    bit held;
    bit counted;
    bit due;
    bit enabled;
    bit discarded;
    int sample;
    logic [31:0] moved;
    logic [31:0] anomaly;
    logic [31:0] expected;

    sample = cycle - LANDING;
    valid = seen_valid[at(-LANDING)];
    held = seen_active[at(0)];
    enabled = seen_step[at(-LANDING + SETTINGS_AT)] != 16'd0;
    moved = seen_freq[at(0)] - seen_freq[at(-1)];
    kick_due[at(0)] = '0;

    // count
    if (seen_start[at(-LANDING)]) begin
      following = held;
      count = 0;
      segment_end = -1;
      late_segment = -1;
      if (held) begin
        ins_watch::estimate_starts++;
      end
    end else if (following && !held) begin
      following = 1'b0;
    end
    counted = following && valid;
    if (counted) begin
      count++;
    end

    // A start in the three cycles after the sample clears the change that
    // the sample would make.
    discarded = seen_start[at(-3)] || seen_start[at(-2)] || seen_start[at(-1)];
    due = counted && is_due(count) && !discarded;
    if (due) begin
      due_sample = sample;
      due_count = count;
    end

    // estimate unit
    if (counted && count % SEGMENT == 0) begin
      segment_end = sample;
    end
    if (following && seen_busy[at(-LANDING)] && segment_end >= 0) begin
      if (sample + 1 - segment_end > ins_watch::estimate_cycles) begin
        ins_watch::estimate_cycles = sample + 1 - segment_end;
      end
      if (sample + 1 - segment_end > READY_CYCLES && late_segment != segment_end) begin
        late_segment = segment_end;
        fault($sformatf("estimate unit still busy %0d cycles after the last sample of segment %0d (count %0d)",
                        sample + 1 - segment_end, count / SEGMENT - 1, count));
      end
    end
    if (due && seen_busy[at(-LANDING)]) begin
      fault($sformatf("estimate unit busy when the change at count %0d is decided", count));
    end

    // move of f landing in this cycle
    if (seen_start[at(-1)]) begin
      if (seen_freq[at(0)] !== seen_centre[at(-1)]) begin
        fault($sformatf("f is %08h after the start, the bin centre is %08h", seen_freq[at(0)], seen_centre[at(-1)]));
      end
    end else if (due) begin
      ins_watch::changes_due++;
      if (!enabled) begin
        ins_watch::changes_held++;
        if (moved != 32'd0) begin
          fault($sformatf("f moves by %0d at count %0d, TRIM_STEP was 0 in cycle t + 2", $signed(moved), count));
        end
      end else if (moved != 32'd0) begin
        ins_watch::changes_checked++;
        if (count > ins_watch::change_count_top) begin
          ins_watch::change_count_top = count;
        end
        if (ins_watch::trim_interval == 4'd0) begin
          ins_watch::changes_interval_zero++;
        end
        if (count >= SECOND_COUNT) begin
          kick_due[at(0)] = moved << (seen_mu[at(-LANDING + SETTINGS_AT)] + 5'd1);
        end
      end
    end else if (moved != 32'd0 && following) begin
      fault($sformatf("f moves by %0d %s, where no change lands", $signed(moved), place(cycle)));
    end else if (moved != 32'd0 && !held) begin
      fault($sformatf("f moves by %0d while the tracker is not active", $signed(moved)));
    end

    // phase step of cycle t, with phi = 0 at the start
    if (following) begin
      if (seen_start[at(-LANDING)]) begin
        anomaly = seen_phase[at(-3)] - (valid ? seen_centre[at(-LANDING)] : 32'd0);
        expected = '0;
      end else begin
        anomaly = seen_phase[at(-3)] - seen_phase[at(-LANDING)] - (valid ? seen_freq[at(-LANDING)] : 32'd0);
        expected = kick_due[at(-LANDING)];
      end
      if (anomaly != expected) begin
        fault($sformatf("phase steps by f%s%0d %s, the kick due there is %0d", $signed(anomaly) < 0 ? " - " : " + ",
                        $signed(anomaly) < 0 ? -$signed(anomaly) : $signed(anomaly), place(sample), $signed(expected)));
      end else if (expected != 32'd0) begin
        ins_watch::kicks_checked++;
      end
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
    seen_busy[at(0)] = seq !== 2'd0 || job !== 1'b0;
    seen_centre[at(0)] = {bin, 21'd0};
    seen_mu[at(0)] = mu;
    seen_step[at(0)] = step;
    seen_freq[at(0)] = freq;
    seen_phase[at(0)] = phase;
    if (rst_n !== 1'b1 || !ins_watch::core_rst_n) begin
      settled = 0;
    end else if (settled < DEPTH) begin
      settled++;
    end
    if (settled >= DEPTH && ins_watch::watch_on) begin
      check_sample();
    end else begin
      following = 1'b0;
      kick_due[at(0)] = '0;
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

bind ins_tracker ins_estimate_probe u_estimate_probe (
  .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .start (start), .active (active), .bin (bin),
  .mu (cfg_mu), .step (cfg_trim_step), .freq (freq), .phase (phase), .seq (seq), .job (job)
);
