// Memory BIST collar for one SRAM macro.
// The broadcast command is registered once on arrival, decoded into a second
// register that drives the macro's BIST pins, and reads are checked against
// the background one cycle after their word lands in the output register.
// block holds the functional enables low while the collar owns the macro and
// for one cycle on each side of every BIST_EN change.
module ins_sram_collar
  import ins_pkg::*;
#(
  parameter int ADDR_W = 9,
  parameter int BITS = 32,
  parameter bit TWO_PORT = 1'b1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [BIST_W-1:0] bist_cmd,
  input  logic [BITS-1:0]   a_dout_q,
  input  logic [BITS-1:0]   b_dout_q,
  output logic              block,
  output logic              bist_en,
  output logic              a_men,
  output logic              a_wen,
  output logic              a_ren,
  output logic              b_men,
  output logic              b_wen,
  output logic              b_ren,
  output logic [ADDR_W-1:0] addr,
  output logic [BITS-1:0]   din,
  output logic              bist_fail
);

  logic [BIST_W-1:0] cmd_q;
  logic              in_range;
  logic              en_steady;
  logic              op_a;
  logic              op_b;
  logic              data_q;
  logic              check_q;
  logic              check_d;
  logic              check_dd;
  logic              port_b_q;
  logic              port_b_d;
  logic              port_b_dd;
  logic              data_d;
  logic              data_dd;
  logic [BITS-1:0]   read_word;
  logic              mismatch;

  // command arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_q <= '0;
    end else begin
      cmd_q <= bist_cmd;
    end
  end

  // decode
  if (ADDR_W > 8) begin : g_full_range
    assign in_range = 1'b1;
  end else begin : g_low_half
    assign in_range = !cmd_q[BIST_ADDR_LSB+8];
  end

  // An operation is only passed on when EN is high on both sides of it, so the
  // macro never sees BIST_MEN in the cycle next to a BIST_EN change even if the
  // sequencer breaks its own spacing rule.
  assign en_steady = cmd_q[BIST_EN] && bist_en && bist_cmd[BIST_EN];
  assign op_a = en_steady && cmd_q[BIST_VALID] && in_range && !cmd_q[BIST_PORT_B];
  assign op_b = en_steady && cmd_q[BIST_VALID] && in_range && cmd_q[BIST_PORT_B] && TWO_PORT;

  // macro BIST pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      block <= 1'b0;
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      b_men <= 1'b0;
      b_wen <= 1'b0;
      b_ren <= 1'b0;
      addr <= '0;
      data_q <= 1'b0;
      check_q <= 1'b0;
      port_b_q <= 1'b0;
    end else begin
      bist_en <= cmd_q[BIST_EN];
      block <= bist_cmd[BIST_EN] || cmd_q[BIST_EN] || bist_en;
      a_men <= op_a;
      a_wen <= op_a && cmd_q[BIST_WRITE];
      a_ren <= op_a && !cmd_q[BIST_WRITE];
      b_men <= op_b;
      b_wen <= op_b && cmd_q[BIST_WRITE];
      b_ren <= op_b && !cmd_q[BIST_WRITE];
      addr <= cmd_q[BIST_ADDR_LSB +: ADDR_W];
      data_q <= cmd_q[BIST_DATA];
      check_q <= (op_a || op_b) && !cmd_q[BIST_WRITE] && cmd_q[BIST_COMPARE];
      port_b_q <= cmd_q[BIST_PORT_B];
    end
  end

  assign din = {BITS{data_q}};

  // read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_d <= 1'b0;
      check_dd <= 1'b0;
      port_b_d <= 1'b0;
      port_b_dd <= 1'b0;
      data_d <= 1'b0;
      data_dd <= 1'b0;
    end else begin
      check_d <= check_q;
      check_dd <= check_d;
      port_b_d <= port_b_q;
      port_b_dd <= port_b_d;
      data_d <= data_q;
      data_dd <= data_d;
    end
  end

  // compare and sticky fail
  assign read_word = port_b_dd ? b_dout_q : a_dout_q;
  assign mismatch = check_dd && (read_word != {BITS{data_dd}});

  // The fail bit has no reset, so a core reset cannot clear it while the
  // TAP still shows the test as done. A test start clears it.
  always_ff @(posedge clk) begin
    if (cmd_q[BIST_CLEAR]) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
