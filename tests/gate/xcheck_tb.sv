// Control outputs of ins stay known after a minimum reset from an all-X start
//
// The resets go from X to low at once and are held for their minimum low
// times. From 20 cycles after the last release, out_valid, out_erasure,
// out_ingress, ring_out_valid and tdo are sampled at every falling edge of
// their own clock while the block idles, reads ID over the ring and IDCODE
// over the TAP. Works on the RTL and on a gate-level netlist alike.
`timescale 1ns/10ps

module xcheck_tb;

  localparam real CLK_PERIOD = 7.692;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real CORE_RESET_MIN = 3 * RING_PERIOD;
  localparam real RING_RESET_MIN = 2 * RING_PERIOD;
  localparam real TAP_RESET_MIN = 2 * TCK_PERIOD;
  localparam int SETTLE_CYCLES = 20;
  localparam int IDLE_CYCLES = 4000;
  localparam int RESPONSE_TIMEOUT = 64;
  localparam logic [15:0] ID_VALUE = 16'h1C5A;

  `define GATE_RESET_START 1'bx
  `define GATE_SCAN_START 1'b0
  `include "ins_dut.svh"

  // clocks, each with its own phase
  initial begin
    #1.3;
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #13.7;
    forever begin
      ring_clk = 1'b1;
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

  `include "tap_tasks.svh"

  // resets at their minimum low times
  bit released = 1'b0;

  initial begin
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_MIN);
        rst_n = 1'b1;
      end
      begin
        #(RING_RESET_MIN);
        ring_rst_n = 1'b1;
      end
      begin
        #(TAP_RESET_MIN);
        trst_n = 1'b1;
      end
    join
    released = 1'b1;
  end

  // monitors
  int unknown_count = 0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int tap_cycles = 0;
  bit ring_seen = 1'b0;
  logic [15:0] ring_header;
  logic [15:0] ring_data;
  bit ring_second = 1'b0;

  task automatic report_unknown(input string name, input logic value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("%0.2f ns: %s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (released) begin
      core_cycles++;
    end
    if (core_cycles > SETTLE_CYCLES) begin
      if ($isunknown(out_valid)) begin
        report_unknown("out_valid", out_valid);
      end
      if ($isunknown(out_erasure)) begin
        report_unknown("out_erasure", out_erasure);
      end
      if ($isunknown(out_ingress)) begin
        report_unknown("out_ingress", out_ingress);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (released) begin
      ring_cycles++;
    end
    if (ring_cycles > SETTLE_CYCLES) begin
      if ($isunknown(ring_out_valid)) begin
        report_unknown("ring_out_valid", ring_out_valid);
      end else if (ring_out_valid) begin
        if (!ring_second) begin
          ring_header = ring_out_data;
          ring_second = 1'b1;
        end else begin
          ring_data = ring_out_data;
          ring_second = 1'b0;
          ring_seen = 1'b1;
        end
      end
    end
  end

  always @(negedge tck) begin
    if (released) begin
      tap_cycles++;
    end
    if (tap_cycles > SETTLE_CYCLES && $isunknown(tdo)) begin
      report_unknown("tdo", tdo);
    end
  end

  initial begin
    logic [3:0] captured;
    logic [63:0] data_out;
    int waited;
    bit failed;

    failed = 1'b0;
    wait (released);
    repeat (IDLE_CYCLES / 4) begin
      @(negedge clk);
    end

    // ring read of ID, header then request word
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 16'h4000;
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (!ring_seen && waited < RESPONSE_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_seen) begin
      $display("no ring response to the ID read");
      failed = 1'b1;
    end else if (ring_header !== 16'hC100 || ring_data !== ID_VALUE) begin
      $display("ring response %h %h to the ID read, expected c100 %h", ring_header, ring_data, ID_VALUE);
      failed = 1'b1;
    end else begin
      $display("ring read of ID: %h %h", ring_header, ring_data);
    end

    // IDCODE through the TAP, so that tdo moves
    tap_init();
    tap_ir(IR_IDCODE, captured);
    tap_dr(32, 64'd0, data_out);
    if (data_out[31:0] !== IDCODE) begin
      $display("IDCODE read %h, expected %h", data_out[31:0], IDCODE);
      failed = 1'b1;
    end else begin
      $display("TAP read of IDCODE: %h", data_out[31:0]);
    end

    // idle
    while (core_cycles < IDLE_CYCLES) begin
      @(negedge clk);
    end

    $display("%0d core, %0d ring and %0d TAP cycles checked after release, %0d unknown samples",
             core_cycles - SETTLE_CYCLES, ring_cycles - SETTLE_CYCLES, tap_cycles - SETTLE_CYCLES,
             unknown_count);
    if (unknown_count != 0) begin
      failed = 1'b1;
    end
    if (failed) begin
      $error("four-state check failed");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
