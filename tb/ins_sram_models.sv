// Simulation models of the SRAM macros, with access checks and fault hooks
//
// Each model wraps the kit's behavioural core under the macro's own name and
// pins, so the same checks run on the RTL, the mutant netlist and the gate
// netlists. A model finds its fail bit from its instance path.

// Access rules on the pins the core acts on, and a fault that holds bit 0 of
// port-A read data at 1 while the bench asks for it
module ins_sram_watch #(
  parameter bit TWO_PORT = 1'b1,
  parameter int ADDR_W = 9
) (
  input  logic              clk,
  input  logic              a_men_pin,
  input  logic              a_wen_pin,
  input  logic              a_ren_pin,
  input  logic [ADDR_W-1:0] a_addr_pin,
  input  logic              a_bist_en,
  input  logic              a_bist_men,
  input  logic              a_bist_wen,
  input  logic              a_bist_ren,
  input  logic [ADDR_W-1:0] a_bist_addr,
  input  logic              b_men_pin,
  input  logic              b_wen_pin,
  input  logic              b_ren_pin,
  input  logic [ADDR_W-1:0] b_addr_pin,
  input  logic              b_bist_en,
  input  logic              b_bist_men,
  input  logic              b_bist_wen,
  input  logic              b_bist_ren,
  input  logic [ADDR_W-1:0] b_bist_addr,
  output logic              faulty
);

  // one March C- pass: five reads and five writes of every word
  localparam int PASS_OPS = 5 * (1 << ADDR_W);

  string name = "";
  int index = -1;

  initial begin
    name = ins_watch::unit_name($sformatf("%m"), 2);
    index = ins_watch::macro_index(name);
    if (index < 0) begin
      ins_watch::fail($sformatf("macro %s has no fail bit in the bench's table", name));
    end else begin
      ins_watch::macro_found[index]++;
    end
  end

  assign faulty = index >= 0 && ins_watch::fault[index];

  // pins as the core takes them
  logic              a_men;
  logic              a_wen;
  logic              a_ren;
  logic [ADDR_W-1:0] a_addr;
  logic              b_men;
  logic              b_wen;
  logic              b_ren;
  logic [ADDR_W-1:0] b_addr;
  logic              any_men;

  assign a_men = a_bist_en ? a_bist_men : a_men_pin;
  assign a_wen = a_bist_en ? a_bist_wen : a_wen_pin;
  assign a_ren = a_bist_en ? a_bist_ren : a_ren_pin;
  assign a_addr = a_bist_en ? a_bist_addr : a_addr_pin;
  assign b_men = b_bist_en ? b_bist_men : b_men_pin;
  assign b_wen = b_bist_en ? b_bist_wen : b_wen_pin;
  assign b_ren = b_bist_en ? b_bist_ren : b_ren_pin;
  assign b_addr = b_bist_en ? b_bist_addr : b_addr_pin;
  assign any_men = a_men_pin || a_bist_men || b_men_pin || b_bist_men;

  int seen_resets = 0;
  bit last_en = 1'b0;
  bit last_men = 1'b0;
  bit session = 1'b0;
  int a_reads = 0;
  int a_writes = 0;
  int b_reads = 0;
  int b_writes = 0;

  always @(posedge clk) begin
    bit reset_hit;
    reset_hit = !ins_watch::core_rst_n || ins_watch::core_resets != seen_resets;
    seen_resets = ins_watch::core_resets;
    if (!ins_watch::watch_on || reset_hit) begin
      session = 1'b0;
    end else begin
      if (a_men && a_wen && a_ren) begin
        ins_watch::fail($sformatf("%s: port A reads and writes word %0d in one cycle", name, a_addr));
      end
      if (b_men && b_wen && b_ren) begin
        ins_watch::fail($sformatf("%s: port B reads and writes word %0d in one cycle", name, b_addr));
      end
      if (TWO_PORT && a_men && b_men && (a_wen || b_wen) && a_addr == b_addr) begin
        ins_watch::fail($sformatf("%s: both ports access word %0d and one writes it", name, a_addr));
      end

      // MEN and BIST_MEN low in the cycle before and after a BIST_EN change
      if (a_bist_en != last_en && (last_men || any_men)) begin
        ins_watch::fail($sformatf("%s: memory enable next to a BIST_EN change to %b", name, a_bist_en));
      end

      // operations of one memory test, from BIST_EN rising to falling
      if (a_bist_en && !last_en) begin
        session = 1'b1;
        a_reads = 0;
        a_writes = 0;
        b_reads = 0;
        b_writes = 0;
      end
      if (a_bist_en) begin
        a_writes += int'(a_men && a_wen);
        a_reads += int'(a_men && a_ren && !a_wen);
        b_writes += int'(b_men && b_wen);
        b_reads += int'(b_men && b_ren && !b_wen);
      end
      if (!a_bist_en && last_en && session) begin
        if (a_reads != PASS_OPS || a_writes != PASS_OPS) begin
          ins_watch::fail($sformatf("%s: memory test made %0d reads and %0d writes on port A, expected %0d each",
                                    name, a_reads, a_writes, PASS_OPS));
        end
        if (b_reads != (TWO_PORT ? PASS_OPS : 0) || b_writes != (TWO_PORT ? PASS_OPS : 0)) begin
          ins_watch::fail($sformatf("%s: memory test made %0d reads and %0d writes on port B, expected %0d each",
                                    name, b_reads, b_writes, TWO_PORT ? PASS_OPS : 0));
        end
        session = 1'b0;
      end
    end
    last_en = a_bist_en;
    last_men = any_men;
  end

endmodule

module ins_sram_model_2p #(
  parameter int ADDR_W = 9,
  parameter int BITS = 32
) (
  input  logic              A_CLK,
  input  logic              A_MEN,
  input  logic              A_WEN,
  input  logic              A_REN,
  input  logic [ADDR_W-1:0] A_ADDR,
  input  logic [BITS-1:0]   A_DIN,
  input  logic              A_DLY,
  output logic [BITS-1:0]   A_DOUT,
  input  logic [BITS-1:0]   A_BM,
  input  logic              A_BIST_CLK,
  input  logic              A_BIST_EN,
  input  logic              A_BIST_MEN,
  input  logic              A_BIST_WEN,
  input  logic              A_BIST_REN,
  input  logic [ADDR_W-1:0] A_BIST_ADDR,
  input  logic [BITS-1:0]   A_BIST_DIN,
  input  logic [BITS-1:0]   A_BIST_BM,
  input  logic              B_CLK,
  input  logic              B_MEN,
  input  logic              B_WEN,
  input  logic              B_REN,
  input  logic [ADDR_W-1:0] B_ADDR,
  input  logic [BITS-1:0]   B_DIN,
  input  logic              B_DLY,
  output logic [BITS-1:0]   B_DOUT,
  input  logic [BITS-1:0]   B_BM,
  input  logic              B_BIST_CLK,
  input  logic              B_BIST_EN,
  input  logic              B_BIST_MEN,
  input  logic              B_BIST_WEN,
  input  logic              B_BIST_REN,
  input  logic [ADDR_W-1:0] B_BIST_ADDR,
  input  logic [BITS-1:0]   B_BIST_DIN,
  input  logic [BITS-1:0]   B_BIST_BM
);

  logic [BITS-1:0] a_dout;
  logic            faulty;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (BITS),
    .P_ADDR_WIDTH (ADDR_W)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (a_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (B_DOUT),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  assign A_DOUT = a_dout | BITS'(faulty);

  ins_sram_watch #(
    .TWO_PORT (1'b1),
    .ADDR_W   (ADDR_W)
  ) u_watch (
    .clk         (A_CLK),
    .a_men_pin   (A_MEN),
    .a_wen_pin   (A_WEN),
    .a_ren_pin   (A_REN),
    .a_addr_pin  (A_ADDR),
    .a_bist_en   (A_BIST_EN),
    .a_bist_men  (A_BIST_MEN),
    .a_bist_wen  (A_BIST_WEN),
    .a_bist_ren  (A_BIST_REN),
    .a_bist_addr (A_BIST_ADDR),
    .b_men_pin   (B_MEN),
    .b_wen_pin   (B_WEN),
    .b_ren_pin   (B_REN),
    .b_addr_pin  (B_ADDR),
    .b_bist_en   (B_BIST_EN),
    .b_bist_men  (B_BIST_MEN),
    .b_bist_wen  (B_BIST_WEN),
    .b_bist_ren  (B_BIST_REN),
    .b_bist_addr (B_BIST_ADDR),
    .faulty      (faulty)
  );

endmodule

module ins_sram_model_1p #(
  parameter int ADDR_W = 9,
  parameter int BITS = 32
) (
  input  logic              A_CLK,
  input  logic              A_MEN,
  input  logic              A_WEN,
  input  logic              A_REN,
  input  logic [ADDR_W-1:0] A_ADDR,
  input  logic [BITS-1:0]   A_DIN,
  input  logic              A_DLY,
  output logic [BITS-1:0]   A_DOUT,
  input  logic [BITS-1:0]   A_BM,
  input  logic              A_BIST_CLK,
  input  logic              A_BIST_EN,
  input  logic              A_BIST_MEN,
  input  logic              A_BIST_WEN,
  input  logic              A_BIST_REN,
  input  logic [ADDR_W-1:0] A_BIST_ADDR,
  input  logic [BITS-1:0]   A_BIST_DIN,
  input  logic [BITS-1:0]   A_BIST_BM
);

  logic [BITS-1:0] a_dout;
  logic            faulty;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (BITS),
    .P_ADDR_WIDTH (ADDR_W)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (a_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  assign A_DOUT = a_dout | BITS'(faulty);

  ins_sram_watch #(
    .TWO_PORT (1'b0),
    .ADDR_W   (ADDR_W)
  ) u_watch (
    .clk         (A_CLK),
    .a_men_pin   (A_MEN),
    .a_wen_pin   (A_WEN),
    .a_ren_pin   (A_REN),
    .a_addr_pin  (A_ADDR),
    .a_bist_en   (A_BIST_EN),
    .a_bist_men  (A_BIST_MEN),
    .a_bist_wen  (A_BIST_WEN),
    .a_bist_ren  (A_BIST_REN),
    .a_bist_addr (A_BIST_ADDR),
    .b_men_pin   (1'b0),
    .b_wen_pin   (1'b0),
    .b_ren_pin   (1'b0),
    .b_addr_pin  ('0),
    .b_bist_en   (1'b0),
    .b_bist_men  (1'b0),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (1'b0),
    .b_bist_addr ('0),
    .faulty      (faulty)
  );

endmodule

// the macros, under the names and pins of the kit's models
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic          A_CLK,
  input  logic          A_MEN,
  input  logic          A_WEN,
  input  logic          A_REN,
  input  logic [8:0]    A_ADDR,
  input  logic [31:0]   A_DIN,
  input  logic          A_DLY,
  output logic [31:0]   A_DOUT,
  input  logic [31:0]   A_BM,
  input  logic          A_BIST_CLK,
  input  logic          A_BIST_EN,
  input  logic          A_BIST_MEN,
  input  logic          A_BIST_WEN,
  input  logic          A_BIST_REN,
  input  logic [8:0]    A_BIST_ADDR,
  input  logic [31:0]   A_BIST_DIN,
  input  logic [31:0]   A_BIST_BM,
  input  logic          B_CLK,
  input  logic          B_MEN,
  input  logic          B_WEN,
  input  logic          B_REN,
  input  logic [8:0]    B_ADDR,
  input  logic [31:0]   B_DIN,
  input  logic          B_DLY,
  output logic [31:0]   B_DOUT,
  input  logic [31:0]   B_BM,
  input  logic          B_BIST_CLK,
  input  logic          B_BIST_EN,
  input  logic          B_BIST_MEN,
  input  logic          B_BIST_WEN,
  input  logic          B_BIST_REN,
  input  logic [8:0]    B_BIST_ADDR,
  input  logic [31:0]   B_BIST_DIN,
  input  logic [31:0]   B_BIST_BM
);

  ins_sram_model_2p #(.ADDR_W(9), .BITS(32)) u_model (.*);

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic          A_CLK,
  input  logic          A_MEN,
  input  logic          A_WEN,
  input  logic          A_REN,
  input  logic [7:0]    A_ADDR,
  input  logic [31:0]   A_DIN,
  input  logic          A_DLY,
  output logic [31:0]   A_DOUT,
  input  logic [31:0]   A_BM,
  input  logic          A_BIST_CLK,
  input  logic          A_BIST_EN,
  input  logic          A_BIST_MEN,
  input  logic          A_BIST_WEN,
  input  logic          A_BIST_REN,
  input  logic [7:0]    A_BIST_ADDR,
  input  logic [31:0]   A_BIST_DIN,
  input  logic [31:0]   A_BIST_BM,
  input  logic          B_CLK,
  input  logic          B_MEN,
  input  logic          B_WEN,
  input  logic          B_REN,
  input  logic [7:0]    B_ADDR,
  input  logic [31:0]   B_DIN,
  input  logic          B_DLY,
  output logic [31:0]   B_DOUT,
  input  logic [31:0]   B_BM,
  input  logic          B_BIST_CLK,
  input  logic          B_BIST_EN,
  input  logic          B_BIST_MEN,
  input  logic          B_BIST_WEN,
  input  logic          B_BIST_REN,
  input  logic [7:0]    B_BIST_ADDR,
  input  logic [31:0]   B_BIST_DIN,
  input  logic [31:0]   B_BIST_BM
);

  ins_sram_model_2p #(.ADDR_W(8), .BITS(32)) u_model (.*);

endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic          A_CLK,
  input  logic          A_MEN,
  input  logic          A_WEN,
  input  logic          A_REN,
  input  logic [7:0]    A_ADDR,
  input  logic [15:0]   A_DIN,
  input  logic          A_DLY,
  output logic [15:0]   A_DOUT,
  input  logic [15:0]   A_BM,
  input  logic          A_BIST_CLK,
  input  logic          A_BIST_EN,
  input  logic          A_BIST_MEN,
  input  logic          A_BIST_WEN,
  input  logic          A_BIST_REN,
  input  logic [7:0]    A_BIST_ADDR,
  input  logic [15:0]   A_BIST_DIN,
  input  logic [15:0]   A_BIST_BM,
  input  logic          B_CLK,
  input  logic          B_MEN,
  input  logic          B_WEN,
  input  logic          B_REN,
  input  logic [7:0]    B_ADDR,
  input  logic [15:0]   B_DIN,
  input  logic          B_DLY,
  output logic [15:0]   B_DOUT,
  input  logic [15:0]   B_BM,
  input  logic          B_BIST_CLK,
  input  logic          B_BIST_EN,
  input  logic          B_BIST_MEN,
  input  logic          B_BIST_WEN,
  input  logic          B_BIST_REN,
  input  logic [7:0]    B_BIST_ADDR,
  input  logic [15:0]   B_BIST_DIN,
  input  logic [15:0]   B_BIST_BM
);

  ins_sram_model_2p #(.ADDR_W(8), .BITS(16)) u_model (.*);

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic          A_CLK,
  input  logic          A_MEN,
  input  logic          A_WEN,
  input  logic          A_REN,
  input  logic [8:0]    A_ADDR,
  input  logic [63:0]   A_DIN,
  input  logic          A_DLY,
  output logic [63:0]   A_DOUT,
  input  logic [63:0]   A_BM,
  input  logic          A_BIST_CLK,
  input  logic          A_BIST_EN,
  input  logic          A_BIST_MEN,
  input  logic          A_BIST_WEN,
  input  logic          A_BIST_REN,
  input  logic [8:0]    A_BIST_ADDR,
  input  logic [63:0]   A_BIST_DIN,
  input  logic [63:0]   A_BIST_BM
);

  ins_sram_model_1p #(.ADDR_W(9), .BITS(64)) u_model (.*);

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic          A_CLK,
  input  logic          A_MEN,
  input  logic          A_WEN,
  input  logic          A_REN,
  input  logic [8:0]    A_ADDR,
  input  logic [31:0]   A_DIN,
  input  logic          A_DLY,
  output logic [31:0]   A_DOUT,
  input  logic [31:0]   A_BM,
  input  logic          A_BIST_CLK,
  input  logic          A_BIST_EN,
  input  logic          A_BIST_MEN,
  input  logic          A_BIST_WEN,
  input  logic          A_BIST_REN,
  input  logic [8:0]    A_BIST_ADDR,
  input  logic [31:0]   A_BIST_DIN,
  input  logic [31:0]   A_BIST_BM
);

  ins_sram_model_1p #(.ADDR_W(9), .BITS(32)) u_model (.*);

endmodule
