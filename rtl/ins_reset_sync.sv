// Reset synchronizer, bypassed in scan mode
module ins_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // assert at once, release after two clock edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The bypass is a kit mux so that the reset port reaches the flops directly
  // in scan mode and the test tool can control it.
  sg13g2_mux2_2 u_bypass (
    .X  (rst_out_n),
    .A0 (stage[1]),
    .A1 (rst_in_n),
    .S  (scan_mode)
  );

endmodule
