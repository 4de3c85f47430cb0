// Single-port SRAM wrapper with BIST collar
module ins_sram_1p
  import ins_pkg::*;
#(
  parameter int WORDS = 512,
  parameter int BITS = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,
  input  logic                     en,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata,
  input  logic [BIST_W-1:0]        bist_cmd,
  output logic                     bist_fail
);

  localparam int ADDR_W = $clog2(WORDS);

  logic              block;
  logic              bist_en;
  logic              bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [ADDR_W-1:0] bist_addr;
  logic [BITS-1:0]   bist_din;
  logic              men;
  logic              wen;
  logic              ren;
  logic [BITS-1:0]   dout;
  logic [BITS-1:0]   mask;
  logic              read_q;
  logic              read_clk;
  logic              read_enable;

  assign mask = '1;
  assign men = en && !block;
  assign wen = men && we;
  assign ren = men && !we;

  // macro
  if (WORDS == 512 && BITS == 64) begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        (mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (mask)
    );
  end else if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        (mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (mask)
    );
  end

  // DOUT changes only on a read, so rdata is clocked only in the cycle after
  // a read at the macro pins, functional or memory test (block keeps the
  // functional read low while the test owns the macro). The gate stays open
  // during reset for the reset value, and in every scan mode cycle so that
  // rdata shifts in capture like the other read flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ren || (bist_men && bist_ren);
    end
  end

  assign read_enable = read_q || !rst_n;

  ins_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  // output register at the macro pins
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

  // The collar runs only port A operations here, so a one-port macro is tested
  // in the first pass of the march and sits idle in the second.
  logic unused_b_men;
  logic unused_b_wen;
  logic unused_b_ren;

  ins_sram_collar #(
    .ADDR_W   (ADDR_W),
    .BITS     (BITS),
    .TWO_PORT (1'b0)
  ) u_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_cmd  (bist_cmd),
    .a_dout_q  (rdata),
    .b_dout_q  (rdata),
    .block     (block),
    .bist_en   (bist_en),
    .a_men     (bist_men),
    .a_wen     (bist_wen),
    .a_ren     (bist_ren),
    .b_men     (unused_b_men),
    .b_wen     (unused_b_wen),
    .b_ren     (unused_b_ren),
    .addr      (bist_addr),
    .din       (bist_din),
    .bist_fail (bist_fail)
  );

endmodule
