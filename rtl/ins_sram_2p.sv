// Two-port SRAM wrapper: port A writes, port B reads, with BIST collar
module ins_sram_2p
  import ins_pkg::*;
#(
  parameter int WORDS = 512,
  parameter int BITS = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,
  input  logic                     wr_en,
  input  logic [$clog2(WORDS)-1:0] wr_addr,
  input  logic [BITS-1:0]          wr_data,
  input  logic                     rd_en,
  input  logic [$clog2(WORDS)-1:0] rd_addr,
  output logic [BITS-1:0]          rd_data,
  input  logic [BIST_W-1:0]        bist_cmd,
  output logic                     bist_fail
);

  localparam int ADDR_W = $clog2(WORDS);

  logic              block;
  logic              bist_en;
  logic              bist_a_men;
  logic              bist_a_wen;
  logic              bist_a_ren;
  logic              bist_b_men;
  logic              bist_b_wen;
  logic              bist_b_ren;
  logic [ADDR_W-1:0] bist_addr;
  logic [BITS-1:0]   bist_din;
  logic              a_men;
  logic              b_men;
  logic [BITS-1:0]   a_dout;
  logic [BITS-1:0]   b_dout;
  logic [BITS-1:0]   a_dout_q;
  logic              a_read_q;
  logic              a_dout_clk;
  logic              a_dout_enable;
  logic [BITS-1:0]   mask;

  assign mask = '1;
  assign a_men = wr_en && !block;
  assign b_men = rd_en && !block;

  // macro
  if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_men),
      .A_WEN       (a_men),
      .A_REN       (1'b0),
      .A_ADDR      (wr_addr),
      .A_DIN       (wr_data),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout),
      .A_BM        (mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_a_men),
      .A_BIST_WEN  (bist_a_wen),
      .A_BIST_REN  (bist_a_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (mask),
      .B_CLK       (clk),
      .B_MEN       (b_men),
      .B_WEN       (1'b0),
      .B_REN       (b_men),
      .B_ADDR      (rd_addr),
      .B_DIN       ('0),
      .B_DLY       (1'b1),
      .B_DOUT      (b_dout),
      .B_BM        (mask),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (bist_en),
      .B_BIST_MEN  (bist_b_men),
      .B_BIST_WEN  (bist_b_wen),
      .B_BIST_REN  (bist_b_ren),
      .B_BIST_ADDR (bist_addr),
      .B_BIST_DIN  (bist_din),
      .B_BIST_BM   (mask)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_men),
      .A_WEN       (a_men),
      .A_REN       (1'b0),
      .A_ADDR      (wr_addr),
      .A_DIN       (wr_data),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout),
      .A_BM        (mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_a_men),
      .A_BIST_WEN  (bist_a_wen),
      .A_BIST_REN  (bist_a_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (mask),
      .B_CLK       (clk),
      .B_MEN       (b_men),
      .B_WEN       (1'b0),
      .B_REN       (b_men),
      .B_ADDR      (rd_addr),
      .B_DIN       ('0),
      .B_DLY       (1'b1),
      .B_DOUT      (b_dout),
      .B_BM        (mask),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (bist_en),
      .B_BIST_MEN  (bist_b_men),
      .B_BIST_WEN  (bist_b_wen),
      .B_BIST_REN  (bist_b_ren),
      .B_BIST_ADDR (bist_addr),
      .B_BIST_DIN  (bist_din),
      .B_BIST_BM   (mask)
    );
  end else if (WORDS == 256 && BITS == 16) begin : g_256x16
    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_men),
      .A_WEN       (a_men),
      .A_REN       (1'b0),
      .A_ADDR      (wr_addr),
      .A_DIN       (wr_data),
      .A_DLY       (1'b1),
      .A_DOUT      (a_dout),
      .A_BM        (mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_a_men),
      .A_BIST_WEN  (bist_a_wen),
      .A_BIST_REN  (bist_a_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (mask),
      .B_CLK       (clk),
      .B_MEN       (b_men),
      .B_WEN       (1'b0),
      .B_REN       (b_men),
      .B_ADDR      (rd_addr),
      .B_DIN       ('0),
      .B_DLY       (1'b1),
      .B_DOUT      (b_dout),
      .B_BM        (mask),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (bist_en),
      .B_BIST_MEN  (bist_b_men),
      .B_BIST_WEN  (bist_b_wen),
      .B_BIST_REN  (bist_b_ren),
      .B_BIST_ADDR (bist_addr),
      .B_BIST_DIN  (bist_din),
      .B_BIST_BM   (mask)
    );
  end

  // output registers at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= b_dout;
    end
  end

  // Port A is read only by the memory test, and A_DOUT changes only on a
  // read, so a_dout_q is clocked only in the cycle after a port A read. The
  // gate stays open during reset for the reset values, and in every scan
  // mode cycle so that a_dout_q shifts in capture like the other read flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_q <= 1'b0;
    end else begin
      a_read_q <= bist_a_men && bist_a_ren;
    end
  end

  assign a_dout_enable = a_read_q || !rst_n;

  ins_clock_gate u_port_a_gate (
    .clk     (clk),
    .enable  (a_dout_enable),
    .test_en (test_en),
    .gclk    (a_dout_clk)
  );

  always_ff @(posedge a_dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_dout_q <= '0;
    end else begin
      a_dout_q <= a_dout;
    end
  end

  ins_sram_collar #(
    .ADDR_W   (ADDR_W),
    .BITS     (BITS),
    .TWO_PORT (1'b1)
  ) u_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_cmd  (bist_cmd),
    .a_dout_q  (a_dout_q),
    .b_dout_q  (rd_data),
    .block     (block),
    .bist_en   (bist_en),
    .a_men     (bist_a_men),
    .a_wen     (bist_a_wen),
    .a_ren     (bist_a_ren),
    .b_men     (bist_b_men),
    .b_wen     (bist_b_wen),
    .b_ren     (bist_b_ren),
    .addr      (bist_addr),
    .din       (bist_din),
    .bist_fail (bist_fail)
  );

  // Check the port pins the macro really uses, so the rule holds under BIST too.
  logic              write_a;
  logic              read_b;
  logic [ADDR_W-1:0] addr_a;
  logic [ADDR_W-1:0] addr_b;

  assign write_a = bist_en ? (bist_a_men && bist_a_wen) : a_men;
  assign read_b = bist_en ? (bist_b_men && bist_b_ren) : b_men;
  assign addr_a = bist_en ? bist_addr : wr_addr;
  assign addr_b = bist_en ? bist_addr : rd_addr;

  port_request_apart : assert property (@(posedge clk) disable iff (!rst_n) !(wr_en && rd_en && wr_addr == rd_addr));
  port_pins_apart : assert property (@(posedge clk) disable iff (!rst_n) !(write_a && read_b && addr_a == addr_b));

endmodule
