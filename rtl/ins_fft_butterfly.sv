// FFT butterfly: sum and difference, optional halving, clamp to 16 bits
module ins_fft_butterfly (
  input  logic [15:0] a_i,
  input  logic [15:0] a_q,
  input  logic [16:0] b_i,
  input  logic [16:0] b_q,
  input  logic        halve,
  output logic [15:0] sum_i,
  output logic [15:0] sum_q,
  output logic [15:0] diff_i,
  output logic [15:0] diff_q,
  output logic        clamp
);

  logic signed [17:0] full [4];
  logic signed [17:0] scaled [4];
  logic        [15:0] limited [4];
  logic        [3:0]  clamped;

  // full-width sums, b may be the 17-bit result of the -j swap
  assign full[0] = 18'(signed'(a_i)) + 18'(signed'(b_i));
  assign full[1] = 18'(signed'(a_q)) + 18'(signed'(b_q));
  assign full[2] = 18'(signed'(a_i)) - 18'(signed'(b_i));
  assign full[3] = 18'(signed'(a_q)) - 18'(signed'(b_q));

  // halve as (v + 1) >>> 1, then sat16
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      scaled[k] = halve ? ((full[k] + 18'sd1) >>> 1) : full[k];
      clamped[k] = scaled[k] > 18'sd32767 || scaled[k] < -18'sd32768;
      if (scaled[k] > 18'sd32767) begin
        limited[k] = 16'h7FFF;
      end else if (scaled[k] < -18'sd32768) begin
        limited[k] = 16'h8000;
      end else begin
        limited[k] = scaled[k][15:0];
      end
    end
  end

  assign sum_i = limited[0];
  assign sum_q = limited[1];
  assign diff_i = limited[2];
  assign diff_q = limited[3];
  assign clamp = |clamped;

endmodule
