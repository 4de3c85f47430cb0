// Memory test of a gate-level netlist of ins, started and read through the TAP
`timescale 1ns/10ps

module bist_tb;

  localparam real CLK_PERIOD = 7.692;
  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real RESET_NS = 400.0;
  localparam int SETTLE_CYCLES = 1000;
  localparam longint TEST_CYCLES = 20000;
  localparam int POLL_CYCLES = 500;
  localparam int MACROS = 19;

  // macro of each fail bit
  localparam string MACRO_NAMES [MACROS] = '{
    "u_fft.u_delay1024_a.g_512x32.u_macro",
    "u_fft.u_delay1024_b.g_512x32.u_macro",
    "u_fft.u_delay512.g_512x32.u_macro",
    "u_fft.u_delay256.g_256x32.u_macro",
    "u_fft.u_delay128.g_256x32.u_macro",
    "u_fft.u_delay64.g_256x32.u_macro",
    "u_symbuf.u_bank0.g_512x32.u_macro",
    "u_symbuf.u_bank1.g_512x32.u_macro",
    "u_symbuf.u_bank2.g_512x32.u_macro",
    "u_symbuf.u_bank3.g_512x32.u_macro",
    "u_output.u_flags.g_256x16.u_macro",
    "u_stats.u_bank0.u_mv.g_512x64.u_macro",
    "u_stats.u_bank1.u_mv.g_512x64.u_macro",
    "u_stats.u_bank2.u_mv.g_512x64.u_macro",
    "u_stats.u_bank3.u_mv.g_512x64.u_macro",
    "u_stats.u_bank0.u_pp.g_512x32.u_macro",
    "u_stats.u_bank1.u_pp.g_512x32.u_macro",
    "u_stats.u_bank2.u_pp.g_512x32.u_macro",
    "u_stats.u_bank3.u_pp.g_512x32.u_macro"
  };
  localparam int STATUS_REFUSED = 21;
  localparam int STATUS_RUNNING = 20;
  localparam int STATUS_DONE = 19;

  `define GATE_RESET_START 1'b0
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

  longint clk_count = 0;

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
  end

  `include "tap_tasks.svh"

  task automatic read_status(output logic [21:0] status);
    logic [3:0] captured;
    logic [63:0] data_out;
    tap_ir(IR_MBIST_STATUS, captured);
    tap_dr(22, 64'd0, data_out);
    status = data_out[21:0];
  endtask

  initial begin
    logic [3:0] captured;
    logic [63:0] unused;
    logic [21:0] status;
    longint start;
    bit failed;

    failed = 1'b0;

    // all three resets together
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (SETTLE_CYCLES) begin
      @(negedge clk);
    end

    // start
    tap_init();
    tap_ir(IR_MBIST_START, captured);
    if (captured !== IR_CAPTURE) begin
      $display("IR captured %b, expected %b", captured, IR_CAPTURE);
      failed = 1'b1;
    end
    tap_dr(1, 64'd1, unused);
    start = clk_count;

    // poll until done
    read_status(status);
    if (status[STATUS_RUNNING] !== 1'b1 || status[STATUS_DONE] !== 1'b0) begin
      $display("memory test not running after the start, status %b", status);
      failed = 1'b1;
    end
    while (status[STATUS_DONE] !== 1'b1 && clk_count - start < TEST_CYCLES) begin
      repeat (POLL_CYCLES) begin
        @(negedge clk);
      end
      read_status(status);
    end

    $display("MBIST_STATUS %b after %0d cycles: refused %b, running %b, done %b", status,
             clk_count - start, status[STATUS_REFUSED], status[STATUS_RUNNING], status[STATUS_DONE]);
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("  fail[%0d] = %b  %s", macro, status[macro], MACRO_NAMES[macro]);
    end
    if (status[STATUS_DONE] !== 1'b1) begin
      $display("memory test not done within %0d cycles", TEST_CYCLES);
      failed = 1'b1;
    end
    if (status[STATUS_REFUSED] !== 1'b0) begin
      $display("memory test start refused");
      failed = 1'b1;
    end
    if (status[MACROS-1:0] !== '0) begin
      $display("fail bits %b", status[MACROS-1:0]);
      failed = 1'b1;
    end

    if (failed) begin
      $error("memory test failed");
      $display("BIST FAIL");
    end else begin
      $display("BIST PASS");
    end
    $finish;
  end

endmodule
