// Twiddle multiplier after the type II stage of stage pair PAIR.
// The exponent comes from the element's position in its block, the table
// gives Wc and Ws for the quadrant, and the complex product is rounded and
// clamped. Each step has its own register, so the unit adds six ticks of
// latency, and the frame context travels along with the data.
module ins_fft_twiddle #(
  parameter int PAIR = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_first,
  input  logic        in_real,
  input  logic [10:0] in_scale,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_first,
  output logic        out_real,
  output logic [10:0] out_scale,
  output logic        clamp
);

  localparam int LEN_W = 11 - 2 * PAIR;
  localparam int STEPS = 5;

  // frame context of each step
  logic               first [STEPS];
  logic               real_frame [STEPS];
  logic        [10:0] scale [STEPS];

  // exponent
  logic        [10:0] count;
  logic        [10:0] position;
  logic        [1:0]  factor;
  logic [LEN_W-3:0]   n3;
  logic [LEN_W-1:0]   product;
  logic        [10:0] exponent;

  // step 1
  logic signed [15:0] data1_i;
  logic signed [15:0] data1_q;
  logic        [10:0] exponent1;

  // step 2
  logic        [14:0] cos_near;
  logic        [14:0] cos_far;
  logic signed [15:0] data2_i;
  logic signed [15:0] data2_q;
  logic        [14:0] mag_near;
  logic        [14:0] mag_far;
  logic        [1:0]  quadrant;

  // step 3
  logic signed [15:0] near;
  logic signed [15:0] far;
  logic signed [15:0] near_neg;
  logic signed [15:0] far_neg;
  logic signed [15:0] data3_i;
  logic signed [15:0] data3_q;
  logic signed [15:0] w_cos;
  logic signed [15:0] w_sin;
  logic signed [15:0] w_sin_neg;

  // step 4
  logic signed [31:0] prod_ic;
  logic signed [31:0] prod_qs;
  logic signed [31:0] prod_qc;
  logic signed [31:0] prod_is;

  // step 5
  logic        [2:0]  low_carry_i;
  logic        [2:0]  low_carry_q;
  logic        [2:0]  carry_i;
  logic        [2:0]  carry_q;
  logic signed [15:0] high_ic;
  logic signed [15:0] high_qs;
  logic signed [15:0] high_qc;
  logic signed [15:0] high_is;

  // step 6
  logic signed [18:0] full_i;
  logic signed [18:0] full_q;
  logic        [15:0] limit_i;
  logic        [15:0] limit_q;
  logic               clamp_i;
  logic               clamp_q;

  // e = n3 (k1 + 2 k2) 4^PAIR, below 2048 by construction
  assign position = in_first ? '0 : count;
  assign factor = {position[LEN_W-2], position[LEN_W-1]};
  assign n3 = position[LEN_W-3:0];
  assign product = LEN_W'(n3) * LEN_W'(factor);
  assign exponent = 11'(product) << (2 * PAIR);

  // C[r] and C[512 - r]
  ins_fft_twiddle_rom u_rom_near (
    .addr  ({1'b0, exponent1[8:0]}),
    .value (cos_near)
  );

  ins_fft_twiddle_rom u_rom_far (
    .addr  (10'd512 - {1'b0, exponent1[8:0]}),
    .value (cos_far)
  );

  // quadrant signs
  assign near = signed'({1'b0, mag_near});
  assign far = signed'({1'b0, mag_far});
  assign near_neg = -near;
  assign far_neg = -far;

  // y_I = x_I Wc + x_Q Ws and y_Q = x_Q Wc - x_I Ws, all as sums
  assign low_carry_i = 3'((18'(prod_ic[15:0]) + 18'(prod_qs[15:0]) + 18'h4000) >> 15);
  assign low_carry_q = 3'((18'(prod_qc[15:0]) + 18'(prod_is[15:0]) + 18'h4000) >> 15);

  assign full_i = {18'(high_ic) + 18'(high_qs), 1'b0} + 19'(carry_i);
  assign full_q = {18'(high_qc) + 18'(high_is), 1'b0} + 19'(carry_q);

  always_comb begin
    clamp_i = 1'b1;
    clamp_q = 1'b1;
    if (full_i > 19'sd32767) begin
      limit_i = 16'h7FFF;
    end else if (full_i < -19'sd32768) begin
      limit_i = 16'h8000;
    end else begin
      limit_i = full_i[15:0];
      clamp_i = 1'b0;
    end
    if (full_q > 19'sd32767) begin
      limit_q = 16'h7FFF;
    end else if (full_q < -19'sd32768) begin
      limit_q = 16'h8000;
    end else begin
      limit_q = full_q[15:0];
      clamp_q = 1'b0;
    end
  end

  assign clamp = real_frame[STEPS-1] && (clamp_i || clamp_q);

  // context pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      for (int k = 0; k < STEPS; k++) begin
        first[k] <= 1'b0;
        real_frame[k] <= 1'b0;
        scale[k] <= '0;
      end
      out_first <= 1'b0;
      out_real <= 1'b0;
      out_scale <= '0;
    end else begin
      count <= position + 1'b1;
      first[0] <= in_first;
      real_frame[0] <= in_real;
      scale[0] <= in_scale;
      for (int k = 1; k < STEPS; k++) begin
        first[k] <= first[k-1];
        real_frame[k] <= real_frame[k-1];
        scale[k] <= scale[k-1];
      end
      out_first <= first[STEPS-1];
      out_real <= real_frame[STEPS-1];
      out_scale <= scale[STEPS-1];
    end
  end

  // data pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data1_i <= '0;
      data1_q <= '0;
      exponent1 <= '0;
      data2_i <= '0;
      data2_q <= '0;
      mag_near <= '0;
      mag_far <= '0;
      quadrant <= '0;
      data3_i <= '0;
      data3_q <= '0;
      w_cos <= '0;
      w_sin <= '0;
      w_sin_neg <= '0;
      prod_ic <= '0;
      prod_qs <= '0;
      prod_qc <= '0;
      prod_is <= '0;
      carry_i <= '0;
      carry_q <= '0;
      high_ic <= '0;
      high_qs <= '0;
      high_qc <= '0;
      high_is <= '0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      data1_i <= in_i;
      data1_q <= in_q;
      exponent1 <= exponent;

      data2_i <= data1_i;
      data2_q <= data1_q;
      mag_near <= cos_near;
      mag_far <= cos_far;
      quadrant <= exponent1[10:9];

      data3_i <= data2_i;
      data3_q <= data2_q;
      case (quadrant)
        2'd0: begin
          w_cos <= near;
          w_sin <= far;
          w_sin_neg <= far_neg;
        end
        2'd1: begin
          w_cos <= far_neg;
          w_sin <= near;
          w_sin_neg <= near_neg;
        end
        2'd2: begin
          w_cos <= near_neg;
          w_sin <= far_neg;
          w_sin_neg <= far;
        end
        default: begin
          w_cos <= far;
          w_sin <= near_neg;
          w_sin_neg <= near;
        end
      endcase

      prod_ic <= data3_i * w_cos;
      prod_qs <= data3_q * w_sin;
      prod_qc <= data3_q * w_cos;
      prod_is <= data3_i * w_sin_neg;

      carry_i <= low_carry_i;
      carry_q <= low_carry_q;
      high_ic <= prod_ic[31:16];
      high_qs <= prod_qs[31:16];
      high_qc <= prod_qc[31:16];
      high_is <= prod_is[31:16];

      out_i <= limit_i;
      out_q <= limit_q;
    end
  end

endmodule
