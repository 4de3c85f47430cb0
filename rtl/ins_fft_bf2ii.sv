// Radix-2^2 SDF stage, type II butterfly.
// Works like the type I stage on elements LEN/4 apart within each half block.
// The word in the last quarter of each block is turned by -j on its way into
// the butterfly, as (I, Q) becomes (Q, -I), which needs 17 bits for -(-32768).
module ins_fft_bf2ii #(
  parameter int STAGE = 1,
  parameter int LEN = 2048
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_first,
  input  logic        in_real,
  input  logic [10:0] in_scale,
  input  logic [31:0] delay_out,
  output logic [31:0] delay_in,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_first,
  output logic        out_real,
  output logic [10:0] out_scale,
  output logic        clamp
);

  localparam int QUARTER = LEN / 4;
  localparam int LEN_W = $clog2(LEN);

  logic [10:0] count;
  logic [10:0] position;
  logic        second;
  logic        started;
  logic        last_quarter;
  logic [16:0] turn_i;
  logic [16:0] turn_q;
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [15:0] diff_i;
  logic [15:0] diff_q;
  logic        overflow;
  logic        prev_real;
  logic [10:0] prev_scale;

  // position in the frame; no frame starts are marked before the first real one
  assign position = in_first ? '0 : count;
  assign second = position[LEN_W-2];
  assign last_quarter = second && position[LEN_W-1];

  // multiply by -j
  assign turn_i = last_quarter ? {in_q[15], in_q} : {in_i[15], in_i};
  assign turn_q = last_quarter ? -{in_i[15], in_i} : {in_q[15], in_q};

  ins_fft_butterfly u_butterfly (
    .a_i    (delay_out[31:16]),
    .a_q    (delay_out[15:0]),
    .b_i    (turn_i),
    .b_q    (turn_q),
    .halve  (in_scale[STAGE]),
    .sum_i  (sum_i),
    .sum_q  (sum_q),
    .diff_i (diff_i),
    .diff_q (diff_q),
    .clamp  (overflow)
  );

  assign delay_in = second ? {diff_i, diff_q} : {in_i, in_q};
  assign clamp = second && in_real && overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      started <= 1'b0;
      out_i <= '0;
      out_q <= '0;
      out_first <= 1'b0;
      out_real <= 1'b0;
      out_scale <= '0;
      prev_real <= 1'b0;
      prev_scale <= '0;
    end else begin
      count <= position + 1'b1;
      started <= started || in_first;
      out_first <= started && second && position == 11'(QUARTER);
      if (second) begin
        out_i <= sum_i;
        out_q <= sum_q;
        out_real <= in_real;
        out_scale <= in_scale;
        prev_real <= in_real;
        prev_scale <= in_scale;
      end else begin
        out_i <= delay_out[31:16];
        out_q <= delay_out[15:0];
        out_real <= prev_real;
        out_scale <= prev_scale;
      end
    end
  end

endmodule
