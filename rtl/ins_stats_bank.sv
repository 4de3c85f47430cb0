// Statistics bank
//
// Holds {V, M} and {pers, PK} for every fourth bin in two single-port macros.
// The bank reads a word for the shared update pipeline in ins_stats and
// writes the updated word back in the first cycle without a read. A bank is
// read at most every four cycles and gets at most one write-back in that
// time, so one write-back register is enough.
module ins_stats_bank
  import ins_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              read_test_en,
  input  logic              in_valid,
  input  logic [8:0]        in_word,
  input  logic              sweep,
  input  logic [8:0]        sweep_word,
  output logic [63:0]       read_mv,
  output logic [31:0]       read_pp,
  input  logic              wb_load,
  input  logic [8:0]        wb_word,
  input  logic [63:0]       wb_mv,
  input  logic [31:0]       wb_pp,
  input  logic [BIST_W-1:0] bist_cmd,
  output logic              bist_fail_mv,
  output logic              bist_fail_pp
);

  logic gclk;
  logic gate_enable;

  // write-back register
  logic        pending;
  logic [8:0]  pending_word;
  logic [63:0] pending_mv;
  logic [31:0] pending_pp;
  logic        pending_issue;

  assign pending_issue = pending & ~in_valid & ~sweep;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_word <= '0;
      pending_mv <= '0;
      pending_pp <= '0;
    end else if (sweep) begin
      pending <= 1'b0;
    end else if (wb_load) begin
      pending <= 1'b1;
      pending_word <= wb_word;
      pending_mv <= wb_mv;
      pending_pp <= wb_pp;
    end else if (pending_issue) begin
      pending <= 1'b0;
    end
  end

  // macro ports
  logic        mem_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [63:0] mv_wdata;
  logic [31:0] pp_wdata;

  always_comb begin
    mem_en = in_valid | pending | sweep;
    mem_we = sweep | ~in_valid;
    mem_addr = in_word;
    mv_wdata = pending_mv;
    pp_wdata = pending_pp;
    if (sweep) begin
      mem_addr = sweep_word;
      mv_wdata = '0;
      pp_wdata = '0;
    end else if (!in_valid) begin
      mem_addr = pending_word;
    end
  end

  ins_sram_1p #(.WORDS(512), .BITS(64)) u_mv (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (read_test_en),
    .en        (mem_en),
    .we        (mem_we),
    .addr      (mem_addr),
    .wdata     (mv_wdata),
    .rdata     (read_mv),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail_mv)
  );

  ins_sram_1p #(.WORDS(512), .BITS(32)) u_pp (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (read_test_en),
    .en        (mem_en),
    .we        (mem_we),
    .addr      (mem_addr),
    .wdata     (pp_wdata),
    .rdata     (read_pp),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail_pp)
  );

  // clock gate
  // open during reset, so the gated flops take their reset even without a
  // falling reset edge
  assign gate_enable = wb_load | pending | sweep | !rst_n;

  ins_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

endmodule
