// Ports of ins and the instance under test, shared by the gate-level benches.
// GATE_RESET_START and GATE_SCAN_START give the resets' and scan inputs' first values.

  logic        clk = 1'b0;
  logic        rst_n = `GATE_RESET_START;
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
  logic        ring_rst_n = `GATE_RESET_START;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        trst_n = `GATE_RESET_START;
  logic        scan_en = `GATE_SCAN_START;
  logic        scan_mode = `GATE_SCAN_START;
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
