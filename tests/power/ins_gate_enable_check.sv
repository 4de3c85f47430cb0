// Enable checks of the power recovery clock gates, bound into the RTL

package ins_gate_enable;

  bit scan_en = 1'b0;
  bit scan_mode = 1'b0;
  int messages = 0;

  localparam int MESSAGES_MAX = 20;

endpackage

module ins_gate_enable_scan (
  input logic scan_en,
  input logic scan_mode
);

  always_comb begin
    ins_gate_enable::scan_en = (scan_en === 1'b1);
    ins_gate_enable::scan_mode = (scan_mode === 1'b1);
  end

endmodule

// One gate against the load condition of its bank. A bank must get a clock
// edge where must_open holds and may get one where may_open holds, which
// leaves room for a gate that also opens in a cycle whose load is blocked
// (by clear or an engine restart, say). With DELAYED set, both conditions
// apply to the edge after the one at which they were sampled. Every gate
// opens with scan_en, and the macro read gates with scan_mode as well. A
// check placed in a bank module (IN_BANK) is named as if the bank's level
// were not there.
module ins_gate_enable_check #(
  parameter string GATE = "",
  parameter bit DELAYED = 1'b0,
  parameter bit SCAN_MODE = 1'b0,
  parameter bit IN_BANK = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic gclk,
  input logic must_open,
  input logic may_open
);

  string name = "";
  string report_dir = "";
  string test_name = "";

  initial begin
    name = ins_watch::unit_name($sformatf("%m"), 1);
    if (IN_BANK) begin
      name = {ins_watch::unit_name($sformatf("%m"), 3),
              name.substr(ins_watch::unit_name($sformatf("%m"), 2).len(), name.len() - 1)};
    end
    name = {name, ".", GATE};
    if (name[0] == ".") begin
      name = name.substr(1, name.len() - 1);
    end
    if (!$value$plusargs("gate_enable_dir=%s", report_dir)) begin
      $error("GATE ENABLE FAIL %s: no +gate_enable_dir for the counts", name);
    end
    void'($value$plusargs("test=%s", test_name));
  end

  int open_cycles = 0;
  int shut_cycles = 0;
  int unknown_cycles = 0;
  int held_open = 0;
  int shut_early = 0;

  // expectation for the coming clock edge
  bit checking = 1'b0;
  bit must_now = 1'b0;
  bit may_now = 1'b0;
  bit must_next = 1'b0;
  bit may_next = 1'b1;
  bit pulsed = 1'b0;
  bit pulse_unknown = 1'b0;
  bit scan_sampled = 1'b0;

  // Values are read at the clock edge, before the flops behind it update,
  // which is what the gate's latch holds during the high phase.
  always @(posedge clk) begin
    logic must_load;
    logic may_load;
    logic in_reset;
    in_reset = (rst_n === 1'b0);
    must_load = must_open;
    may_load = may_open;
    if (DELAYED) begin
      checking = (rst_n !== 1'bx);
      must_now = must_next;
      may_now = may_next;
      // a sample taken in reset or unknown binds the next edge to nothing
      if (rst_n !== 1'b1 || $isunknown({must_load, may_load})) begin
        must_next = 1'b0;
        may_next = 1'b1;
      end else begin
        must_next = must_load;
        may_next = may_load || must_load;
      end
    end else begin
      checking = (rst_n !== 1'bx) && (in_reset || !$isunknown({must_load, may_load}));
      must_now = (must_load === 1'b1);
      may_now = (may_load === 1'b1) || must_now;
    end
    if (in_reset || ins_gate_enable::scan_en || (SCAN_MODE && ins_gate_enable::scan_mode)) begin
      must_now = 1'b1;
      may_now = 1'b1;
    end
    scan_sampled = ins_gate_enable::scan_mode;
  end

  always @(gclk) begin
    if (gclk === 1'b1) begin
      pulsed = 1'b1;
    end else if (gclk !== 1'b0) begin
      pulse_unknown = 1'b1;
    end
  end

  // The checks hold for the functional clock. While scan_mode is 1, and in
  // the cycles where it changes, the root mux puts tck on the gates and the
  // switch can drop an edge, so those cycles are not judged.
  always @(negedge clk) begin
    if (scan_sampled || ins_gate_enable::scan_mode) begin
    end else if (checking && !pulse_unknown) begin
      if (pulsed) begin
        open_cycles++;
      end else begin
        shut_cycles++;
      end
      if (pulsed && !may_now) begin
        held_open++;
        report($sformatf("held open: %s gives a clock edge without a load", name));
      end
      if (!pulsed && must_now) begin
        shut_early++;
        report($sformatf("shut early: %s gives no clock edge for a load", name));
      end
    end else if (checking) begin
      unknown_cycles++;
    end
    pulsed = 1'b0;
    pulse_unknown = 1'b0;
  end

  // A held-open or shut gate fails in most cycles, so the run is ended once
  // enough has been said.
  function automatic void report(input string message);
    ins_gate_enable::messages++;
    $error("GATE ENABLE FAIL at %0.3f ns: %s", $realtime, message);
    if (ins_gate_enable::messages >= ins_gate_enable::MESSAGES_MAX) begin
      $fatal(1, "GATE ENABLE FAIL: %0d messages, run stopped", ins_gate_enable::messages);
    end
  endfunction

  // The counts go to a file, since the bench's last line must stay its
  // verdict.
  final begin
    int file;
    if (open_cycles + shut_cycles == 0) begin
      $error("GATE ENABLE FAIL %s: no cycle checked", name);
    end
    if (report_dir != "") begin
      file = $fopen({report_dir, "/", test_name, ".gates"}, "a");
      if (file == 0) begin
        $error("GATE ENABLE FAIL %s: cannot write %s/%s.gates", name, report_dir, test_name);
      end else begin
        $fdisplay(file, "%s open %0d shut %0d unknown %0d held_open %0d shut_early %0d", name,
                  open_cycles, shut_cycles, unknown_cycles, held_open, shut_early);
        $fclose(file);
      end
    end
  end

endmodule

// Tracker gate checks, bound into the canceller. Each tracker's gate sits in
// the canceller's g_tracker[k], which a bind cannot reach, so the checks are
// placed in a loop of their own and read the tracker through upward names.
module ins_gate_enable_trackers (
  input logic                         clk,
  input logic                         rst_n,
  input logic                         clear,
  input logic [ins_pkg::TRACKERS-1:0] reserved
);

  for (genvar k = 0; k < ins_pkg::TRACKERS; k++) begin : g_tracker
    logic loads;

    assign loads = clear || reserved[k] || ins_canceller.g_tracker[k].u_tracker.active_state
                   || ins_canceller.g_tracker[k].u_tracker.start_lookup
                   || ins_canceller.g_tracker[k].u_tracker.start_0
                   || ins_canceller.g_tracker[k].u_tracker.start_1;

    ins_gate_enable_check #(.GATE ("u_clock_gate"), .IN_BANK (1'b1)) u_clock_gate_check (
      .clk       (clk),
      .rst_n     (rst_n),
      .gclk      (ins_canceller.g_tracker[k].u_clock_gate.gclk),
      .must_open (loads),
      .may_open  (loads)
    );
  end

endmodule

bind ins ins_gate_enable_scan u_gate_enable_scan (.scan_en (scan_en), .scan_mode (scan_mode));

// G1 prefix store
bind ins_window ins_gate_enable_check #(.GATE ("u_store_gate")) u_store_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .gclk      (u_store_gate.gclk),
  .must_open (r_valid && r_tag[ins_pkg::TAG_PRE]),
  .may_open  (r_valid && r_tag[ins_pkg::TAG_PRE])
);

// G2 request list and G3 grant loop, whose loads clear blocks
bind ins_alloc ins_gate_enable_check #(.GATE ("u_list_gate")) u_list_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .gclk      (u_list_gate.gclk),
  .must_open (req_valid && !clear),
  .may_open  (req_valid)
);

bind ins_alloc ins_gate_enable_check #(.GATE ("u_loop_gate")) u_loop_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .gclk      (u_loop_gate.gclk),
  .must_open (pass_end && !clear),
  .may_open  (pass_end)
);

// G4 threshold engine, one gate per step group, whose loads a restart blocks;
// the product is cleared at step 0 and summed at steps 1 to 8
bind ins_impulse ins_gate_enable_check #(.GATE ("u_snapshot_gate")) u_snapshot_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .gclk      (u_snapshot_gate.gclk),
  .must_open (step == 4'd0 && !restart),
  .may_open  (step == 4'd0)
);

bind ins_impulse ins_gate_enable_check #(.GATE ("u_product_gate")) u_product_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .gclk      (u_product_gate.gclk),
  .must_open (step <= 4'd8 && !restart),
  .may_open  (step <= 4'd8)
);

bind ins_impulse ins_gate_enable_check #(.GATE ("u_difference_gate")) u_difference_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .gclk      (u_difference_gate.gclk),
  .must_open (step == 4'd9 && !restart),
  .may_open  (step == 4'd9)
);

bind ins_impulse ins_gate_enable_check #(.GATE ("u_update_gate")) u_update_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .gclk      (u_update_gate.gclk),
  .must_open (step == 4'd10 && !restart),
  .may_open  (step == 4'd10)
);

bind ins_impulse ins_gate_enable_check #(.GATE ("u_publish_gate")) u_publish_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .gclk      (u_publish_gate.gclk),
  .must_open (step == 4'd11 && !restart),
  .may_open  (step == 4'd11)
);

// G5 port A read register of each two-port wrapper, after a memory test read
bind ins_sram_2p ins_gate_enable_check #(.GATE ("u_port_a_gate"), .DELAYED (1'b1), .SCAN_MODE (1'b1)) u_port_a_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .gclk      (u_port_a_gate.gclk),
  .must_open (bist_en && bist_a_men && bist_a_ren),
  .may_open  (bist_en && bist_a_men && bist_a_ren)
);

// G6 read register of each one-port wrapper, after a functional or memory test read
bind ins_sram_1p ins_gate_enable_check #(.GATE ("u_read_gate"), .DELAYED (1'b1), .SCAN_MODE (1'b1)) u_read_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .gclk      (u_read_gate.gclk),
  .must_open (bist_en ? (bist_men && bist_ren) : (en && !we && !block)),
  .may_open  (bist_en ? (bist_men && bist_ren) : (en && !we && !block))
);

// G7 frequency estimate of each tracker, which loads at a segment's middle
// sample and end and while the sequencer runs or has a job. A clear or start
// aborts the sequencer only in those cycles, so it adds no term. The check
// runs on the tracker's clock, which the G8 gate stops, and cycles without
// that clock are not judged.
bind ins_tracker ins_gate_enable_check #(.GATE ("u_estimate_gate")) u_estimate_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .gclk      (u_estimate_gate.gclk),
  .must_open ((in_valid && !start && position_nco == 9'd256) || (update[7] && position_7 == 9'd511)
              || job || seq != SEQ_IDLE),
  .may_open  ((in_valid && !start && position_nco == 9'd256) || (update[7] && position_7 == 9'd511)
              || job || seq != SEQ_IDLE)
);

// G8 trackers. A tracker's registers load while it is reserved (settings and
// sample markers, then the NCO at the frame start), while its start passes
// the lookup stage and stages 0 and 1, while it is active and at every clear,
// which also empties an idle tracker's update and sequencer flags. The check
// runs on the canceller's clock, not on the tracker's, which is the gate's
// output and cannot show a missing edge.
bind ins_canceller ins_gate_enable_trackers u_tracker_gate_checks (
  .clk      (clk),
  .rst_n    (rst_n),
  .clear    (clear),
  .reserved (reserved)
);
