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
