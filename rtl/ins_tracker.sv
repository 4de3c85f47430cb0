// One ingress tracker: NCO, rebuild, error product and amplitude accumulator.
// The NCO runs two cycles ahead of loop stage 0 so that the sine lookup is
// registered before the rebuild multipliers. Stage 0 and 1 rebuild r from
// A = a >>> 16, stages 2 to 4 (gather, sum, subtract) sit in the canceller,
// stage 5 registers the broadcast residual, stages 6 and 7 form g >>> MU and
// stage 8 accumulates, so an update reaches a exactly 9 cycles after its
// sample was at stage 0. Start, retirement and the frequency trim are
// decided at stage 1, outside the loop.
module ins_tracker
  import ins_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [3:0]       cfg_mu,
  input  logic [15:0]      cfg_trim_step,
  input  logic [3:0]       cfg_trim_interval,
  input  logic [15:0]      cfg_lock_thr,
  input  logic [3:0]       cfg_retire_syms,
  input  logic             in_valid,
  input  logic             in_frame_start,
  input  logic             start,
  input  logic [BIN_W-1:0] bin,
  input  logic [15:0]      e_i,
  input  logic [15:0]      e_q,
  output logic [16:0]      r_i,
  output logic [16:0]      r_q,
  output logic             retire,
  output logic             active,
  output logic             busy
);

  // Settings are registered here, next to their users, so that no path from
  // the register file crosses the strip. They take effect one cycle later.
  logic [3:0]  mu;
  logic [15:0] trim_step;
  logic [15:0] lock_thr;
  logic [3:0]  retire_syms;
  logic [15:0] interval_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu <= '0;
      trim_step <= '0;
      lock_thr <= '0;
      retire_syms <= '0;
      interval_mask <= '0;
    end else begin
      mu <= cfg_mu;
      trim_step <= cfg_trim_step;
      lock_thr <= cfg_lock_thr;
      retire_syms <= cfg_retire_syms;
      interval_mask <= 16'((17'd1 << cfg_trim_interval) - 17'd1);
    end
  end

  // NCO, with the phase kick of a trim added in the cycle its frequency step lands
  logic [31:0]        phase;
  logic [31:0]        freq;
  logic signed [26:0] kick;
  logic [31:0]        phase_next;
  logic [9:0]         sin_index;
  logic [9:0]         cos_index;

  always_comb begin
    if (start) begin
      phase_next = in_valid ? {bin, 21'd0} : 32'd0;
    end else begin
      phase_next = phase + (in_valid ? freq : 32'd0) + {{5{kick[26]}}, kick};
    end
  end

  assign sin_index = start ? 10'd0 : phase[31:22];
  assign cos_index = sin_index + 10'd256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // quadrant fold
  logic [8:0] sin_address;
  logic [8:0] cos_address;
  logic       sin_negate;
  logic       cos_negate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_address <= '0;
      cos_address <= '0;
      sin_negate <= 1'b0;
      cos_negate <= 1'b0;
    end else begin
      sin_address <= sin_index[8] ? 9'd256 - {1'b0, sin_index[7:0]} : {1'b0, sin_index[7:0]};
      cos_address <= cos_index[8] ? 9'd256 - {1'b0, cos_index[7:0]} : {1'b0, cos_index[7:0]};
      sin_negate <= sin_index[9];
      cos_negate <= cos_index[9];
    end
  end

  // sine lookup
  logic [14:0] sin_value;
  logic [14:0] cos_value;

  ins_sine_table u_sin_table (
    .index (sin_address),
    .value (sin_value)
  );

  ins_sine_table u_cos_table (
    .index (cos_address),
    .value (cos_value)
  );

  // carrier, held from stage 0 to stage 6
  logic signed [15:0] carrier_i [7];
  logic signed [15:0] carrier_q [7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 7; stage++) begin
        carrier_i[stage] <= '0;
        carrier_q[stage] <= '0;
      end
    end else begin
      carrier_i[0] <= cos_negate ? -$signed({1'b0, cos_value}) : $signed({1'b0, cos_value});
      carrier_q[0] <= sin_negate ? -$signed({1'b0, sin_value}) : $signed({1'b0, sin_value});
      for (int stage = 1; stage < 7; stage++) begin
        carrier_i[stage] <= carrier_i[stage - 1];
        carrier_q[stage] <= carrier_q[stage - 1];
      end
    end
  end

  // sample markers, lookup stage to stage 1
  logic valid_lookup;
  logic valid_0;
  logic valid_1;
  logic frame_start_lookup;
  logic frame_start_0;
  logic frame_start_1;
  logic start_lookup;
  logic start_0;
  logic start_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_lookup <= 1'b0;
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      frame_start_lookup <= 1'b0;
      frame_start_0 <= 1'b0;
      frame_start_1 <= 1'b0;
      start_lookup <= 1'b0;
      start_0 <= 1'b0;
      start_1 <= 1'b0;
    end else begin
      valid_lookup <= in_valid;
      valid_0 <= valid_lookup;
      valid_1 <= valid_0;
      frame_start_lookup <= in_frame_start;
      frame_start_0 <= frame_start_lookup;
      frame_start_1 <= frame_start_0;
      start_lookup <= start && !clear;
      start_0 <= start_lookup && !clear;
      start_1 <= start_0 && !clear;
    end
  end

  // amplitude accumulator
  logic signed [31:0] acc_i;
  logic signed [31:0] acc_q;
  logic signed [15:0] amp_i;
  logic signed [15:0] amp_q;

  assign amp_i = acc_i[31:16];
  assign amp_q = acc_q[31:16];

  // trim point at stage 1
  logic [15:0] count;
  logic        trim;
  logic        trim_point;

  // A valid sample at stage 1 is at a trim point when the low interval bits
  // of its count are all ones before the increment. Forwarding needs no more
  // than that, because a start, clear or retirement drops the next turn.
  assign trim_point = valid_1 && ((count & interval_mask) == interval_mask);

  // stage 0: rebuild, lock level and trim cross product
  logic signed [16:0] rebuilt_i;
  logic signed [16:0] rebuilt_q;
  logic [16:0]        level;
  logic signed [15:0] amp_i_1;
  logic signed [15:0] amp_q_1;
  logic signed [31:0] turn;
  logic signed [15:0] prior_i;
  logic signed [15:0] prior_q;
  logic signed [15:0] prior_use_i;
  logic signed [15:0] prior_use_q;
  logic [16:0]        magnitude_i;
  logic [16:0]        magnitude_q;
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;

  // Both products and the rounding constant form one adder tree.
  assign rounded_i = 17'((32'(amp_i) * 32'(carrier_i[0]) - 32'(amp_q) * 32'(carrier_q[0]) + 32'sd16384) >>> 15);
  assign rounded_q = 17'((32'(amp_i) * 32'(carrier_q[0]) + 32'(amp_q) * 32'(carrier_i[0]) + 32'sd16384) >>> 15);

  // When the sample at stage 1 is a trim point, its amplitude is taken here
  // in the cycle before it lands in the prior register, whatever the
  // interval was when the sample at stage 0 was counted.
  always_comb begin
    prior_use_i = prior_i;
    prior_use_q = prior_q;
    if (start_1) begin
      prior_use_i = '0;
      prior_use_q = '0;
    end else if (trim_point) begin
      prior_use_i = amp_i_1;
      prior_use_q = amp_q_1;
    end
    magnitude_i = amp_i[15] ? 17'd0 - {amp_i[15], amp_i} : {1'b0, amp_i};
    magnitude_q = amp_q[15] ? 17'd0 - {amp_q[15], amp_q} : {1'b0, amp_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuilt_i <= '0;
      rebuilt_q <= '0;
      level <= '0;
      amp_i_1 <= '0;
      amp_q_1 <= '0;
      turn <= '0;
    end else begin
      rebuilt_i <= rounded_i;
      rebuilt_q <= rounded_q;
      level <= magnitude_i + magnitude_q;
      amp_i_1 <= amp_i;
      amp_q_1 <= amp_q;
      turn <= 32'(prior_use_i) * 32'(amp_q) - 32'(prior_use_q) * 32'(amp_i);
    end
  end

  // stage 1: lock test, retirement and masking
  logic        active_state;
  logic [3:0]  misses;
  logic        below;
  logic [3:0]  misses_next;
  logic        holds;
  logic        discard;

  assign below = level < {1'b0, lock_thr};
  assign misses_next = below ? ((misses == 4'hF) ? misses : misses + 4'd1) : 4'd0;
  assign retire = frame_start_1 && active_state && !start_1 && !clear && below
                  && (retire_syms != 4'd0) && (misses_next >= retire_syms);
  assign holds = !clear && (start_1 || (active_state && !retire));
  assign discard = clear || start_lookup || start_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_i <= '0;
      r_q <= '0;
      active_state <= 1'b0;
      misses <= '0;
    end else begin
      r_i <= holds ? rebuilt_i : 17'sd0;
      r_q <= holds ? rebuilt_q : 17'sd0;
      active_state <= holds;
      if (start_1) begin
        misses <= '0;
      end else if (frame_start_1 && active_state) begin
        misses <= misses_next;
      end
    end
  end

  assign active = active_state;
  assign busy = active_state || start_lookup || start_0 || start_1;

  // stage 1: frequency trim
  logic [15:0] count_next;
  logic        counted;
  logic        trim_up;
  logic        trim_down;

  assign counted = valid_1 && holds;
  assign count_next = start_1 ? 16'd1 : count + 16'd1;
  assign trim = counted && !(start || discard) && ((count_next & interval_mask) == 16'd0);
  assign trim_up = trim && !turn[31] && (turn != 32'sd0);
  assign trim_down = trim && turn[31];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      prior_i <= '0;
      prior_q <= '0;
    end else begin
      if (counted) begin
        count <= count_next;
      end
      if (trim) begin
        prior_i <= amp_i_1;
        prior_q <= amp_q_1;
      end else if (start_1) begin
        prior_i <= '0;
        prior_q <= '0;
      end
    end
  end

  // The step halves after the tracker's first 1536 trim points and again
  // after 2048, so it pulls in fast and then wanders little. Each trim also
  // kicks the phase by 1024 steps, which damps the loop that the trim closes
  // around the accumulator's lag.
  logic [11:0] trim_count;
  logic [15:0] step;
  logic [31:0] freq_up;
  logic [31:0] freq_down;

  always_comb begin
    if (trim_count[11]) begin
      step = trim_step >> 2;
    end else if (trim_count[10] && trim_count[9]) begin
      step = trim_step >> 1;
    end else begin
      step = trim_step;
    end
  end

  assign freq_up = freq + {16'd0, step};
  assign freq_down = freq - {16'd0, step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_count <= '0;
    end else if (start_0) begin
      trim_count <= '0;
    end else if (trim && !trim_count[11]) begin
      trim_count <= trim_count + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      kick <= '0;
    end else begin
      kick <= '0;
      if (start) begin
        freq <= {bin, 21'd0};
      end else if (trim_up) begin
        freq <= freq_up;
        kick <= $signed({1'b0, step, 10'd0});
      end else if (trim_down) begin
        freq <= freq_down;
        kick <= -$signed({1'b0, step, 10'd0});
      end
    end
  end

  // update flags, stage 2 to stage 8
  logic [8:2] update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= '0;
    end else if (clear || start_lookup) begin
      update <= '0;
    end else begin
      update[2] <= counted && !start_0;
      update[8:3] <= update[7:2];
    end
  end

  // stage 5: broadcast residual
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i <= '0;
      error_q <= '0;
    end else begin
      error_i <= e_i;
      error_q <= e_q;
    end
  end

  // stage 6: error product g, which fits 32 bits because |c| < 2^15
  logic signed [31:0] gradient_i;
  logic signed [31:0] gradient_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_i <= '0;
      gradient_q <= '0;
    end else begin
      gradient_i <= 32'(error_i) * 32'(carrier_i[6]) + 32'(error_q) * 32'(carrier_q[6]);
      gradient_q <= 32'(error_q) * 32'(carrier_i[6]) - 32'(error_i) * 32'(carrier_q[6]);
    end
  end

  // stage 7: g >>> MU
  logic signed [31:0] step_i;
  logic signed [31:0] step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_i <= '0;
      step_q <= '0;
    end else begin
      step_i <= gradient_i >>> mu;
      step_q <= gradient_q >>> mu;
    end
  end

  // stage 8: accumulate with saturation
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  assign sum_i = 33'(acc_i) + 33'(step_i);
  assign sum_q = 33'(acc_q) + 33'(step_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (start_lookup) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (update[8]) begin
      acc_i <= (sum_i[32] == sum_i[31]) ? sum_i[31:0] : {sum_i[32], {31{!sum_i[32]}}};
      acc_q <= (sum_q[32] == sum_q[31]) ? sum_q[31:0] : {sum_q[32], {31{!sum_q[32]}}};
    end
  end

endmodule
