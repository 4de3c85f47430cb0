// One ingress tracker: NCO, rebuild, error product and amplitude accumulator.
// The NCO runs two cycles ahead of loop stage 0 so that the sine lookup is
// registered before the rebuild multipliers. Stage 0 and 1 rebuild r from
// A = a >>> 16, stages 2 to 4 (gather, sum, subtract) sit in the canceller,
// stage 5 registers the broadcast residual, stages 6 and 7 form g >>> MU and
// stage 8 accumulates, so an update reaches a exactly 9 cycles after its
// sample was at stage 0. Start, retirement and the frequency estimate's
// changes are decided at stage 1, outside the loop; the estimate's sums are
// taken at stage 7, from g and the A of the same sample.
module ins_tracker
  import ins_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             clear,
  input  logic [3:0]       cfg_mu,
  input  logic [15:0]      cfg_trim_step,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu <= '0;
      trim_step <= '0;
      lock_thr <= '0;
      retire_syms <= '0;
    end else begin
      mu <= cfg_mu;
      trim_step <= cfg_trim_step;
      lock_thr <= cfg_lock_thr;
      retire_syms <= cfg_retire_syms;
    end
  end

  // NCO, with the phase kick of an estimate added in the cycle its change of
  // frequency lands
  logic [31:0]        phase;
  logic [31:0]        freq;
  logic [31:0]        kick;
  logic [31:0]        phase_next;
  logic [9:0]         sin_index;
  logic [9:0]         cos_index;

  always_comb begin
    if (start) begin
      phase_next = in_valid ? {bin, 21'd0} : 32'd0;
    end else begin
      phase_next = phase + (in_valid ? freq : 32'd0) + kick;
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

  // The estimate unit's registers load only at a segment's middle and end
  // and while its sequencer runs, so they sit behind a clock gate of their
  // own.
  logic estimate_clk;
  logic estimate_load;

  // valid samples counted at stage 1 from the start
  logic [15:0] count;

  // stage 0: rebuild and lock level
  logic signed [16:0] rebuilt_i;
  logic signed [16:0] rebuilt_q;
  logic [16:0]        level;
  logic signed [15:0] amp_i_1;
  logic signed [15:0] amp_q_1;
  logic [16:0]        magnitude_i;
  logic [16:0]        magnitude_q;
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;

  // Both products and the rounding constant form one adder tree.
  assign rounded_i = 17'((32'(amp_i) * 32'(carrier_i[0]) - 32'(amp_q) * 32'(carrier_q[0]) + 32'sd16384) >>> 15);
  assign rounded_q = 17'((32'(amp_i) * 32'(carrier_q[0]) + 32'(amp_q) * 32'(carrier_i[0]) + 32'sd16384) >>> 15);

  always_comb begin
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
    end else begin
      rebuilt_i <= rounded_i;
      rebuilt_q <= rounded_q;
      level <= magnitude_i + magnitude_q;
      amp_i_1 <= amp_i;
      amp_q_1 <= amp_q;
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

  // stage 1: the frequency estimate's changes (design specification,
  // "Frequency estimate"). The first lands after 2112 valid samples, the
  // second after 10304 and then one after every further 1024. Each is
  // worked out by the estimate unit below from sums that end 64 samples
  // earlier, and is held ready here.
  localparam logic [15:0] FIRST_COUNT = 16'd2112;
  localparam logic [15:0] SECOND_COUNT = 16'd10304;

  logic [15:0] count_next;
  logic        counted;
  logic        due;
  logic        change;
  logic [1:0]  est_stage;
  logic [31:0] first_change;
  logic [31:0] offset;
  logic [31:0] freq_offset;
  logic [31:0] target;
  logic [31:0] delta;
  logic [31:0] kick_next;

  assign counted = valid_1 && holds;
  assign count_next = start_1 ? 16'd1 : count + 16'd1;
  always_comb begin
    case (est_stage)
      2'd0: due = count_next == FIRST_COUNT;
      2'd1: due = count_next == SECOND_COUNT;
      default: due = count_next[9:0] == 10'd64;
    endcase
  end
  assign change = counted && !(start || discard) && due;
  assign kick_next = (est_stage == 2'd0) ? 32'd0 : 32'(delta << ({1'b0, mu} + 5'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      est_stage <= '0;
    end else begin
      if (counted) begin
        count <= count_next;
      end
      if (start_1) begin
        est_stage <= 2'd0;
      end else if (change && est_stage != 2'd2) begin
        est_stage <= est_stage + 2'd1;
      end
    end
  end

  // the new offset of f from the bin centre less the present one, or half
  // of that once the tracker follows the carrier
  assign target = offset - freq_offset;
  always_comb begin
    case (est_stage)
      2'd0: delta = first_change;
      2'd1: delta = target;
      default: delta = {target[31], target[31:1]};
    endcase
  end

  // TRIM_STEP = 0 keeps f where it is; the estimate runs on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      freq_offset <= '0;
      kick <= '0;
    end else begin
      kick <= '0;
      if (start) begin
        freq <= {bin, 21'd0};
        freq_offset <= '0;
      end else if (change && trim_step != 16'd0) begin
        freq <= freq + delta;
        freq_offset <= freq_offset + delta;
        kick <= kick_next;
      end
    end
  end

  // phase of the NCO less the bin centre's, phi - f0 n, kept beside phi,
  // and taken at the middle sample of each 512 (NCO stage)
  logic [31:0] drift;
  logic [8:0]  position_nco;
  logic [31:0] middle;
  logic        middle_load;

  assign middle_load = in_valid && !start && position_nco == 9'd256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift <= '0;
      position_nco <= '0;
    end else begin
      if (start) begin
        drift <= '0;
        position_nco <= in_valid ? 9'd1 : 9'd0;
      end else begin
        drift <= drift + (in_valid ? freq_offset : 32'd0) + kick;
        if (in_valid) begin
          position_nco <= position_nco + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle <= '0;
    end else if (middle_load) begin
      middle <= drift;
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

  // The estimate unit (design specification, "Frequency estimate"). Each
  // valid sample adds x c* = (g >>> 15) + A, its input turned down by the
  // tracker's own NCO, to the sum of its segment of 512 samples from the
  // start: A at stage 1 and g at stage 7, where the two parts meet at the
  // segment's end. At the end of a segment a sequencer finds the angle of
  // the sum by CORDIC (and, in the first four segments, of the sums of
  // segments 0 and 1 and of 2 and 3), forms the segment's phase from it and
  // the NCO's phase offset at the segment's middle sample, keeps the last 19
  // differences of those phases, and at the end of segment 19 and of every
  // odd segment after it weighs them into an offset of f from the bin
  // centre. It takes at most 60 cycles; the change that uses a result is due
  // 64 samples after the segment's end.
  logic [7:2] first_s;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_s <= '0;
    end else if (clear || start_lookup) begin
      first_s <= '0;
    end else begin
      first_s[2] <= start_1;
      first_s[7:3] <= first_s[6:2];
    end
  end

  // stage 1: the A part of each segment's sum, taken over the same samples
  // and held for the segment's end at stage 7
  logic [8:0]         position_1;
  logic signed [24:0] amp_sum_i;
  logic signed [24:0] amp_sum_q;
  logic signed [24:0] amp_next_i;
  logic signed [24:0] amp_next_q;
  logic signed [24:0] amp_total_i;
  logic signed [24:0] amp_total_q;

  assign position_1 = start_1 ? 9'd0 : count[8:0];
  assign amp_next_i = ((position_1 == 9'd0) ? 25'sd0 : amp_sum_i) + 25'(amp_i_1);
  assign amp_next_q = ((position_1 == 9'd0) ? 25'sd0 : amp_sum_q) + 25'(amp_q_1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_sum_i <= '0;
      amp_sum_q <= '0;
      amp_total_i <= '0;
      amp_total_q <= '0;
    end else if (counted) begin
      amp_sum_i <= amp_next_i;
      amp_sum_q <= amp_next_q;
      if (position_1 == 9'd511) begin
        amp_total_i <= amp_next_i;
        amp_total_q <= amp_next_q;
      end
    end
  end

  // stage 7: segment sums
  logic [15:0]        count_7;
  logic [8:0]         position_7;
  logic [6:0]         segment_7;
  logic signed [16:0] turned_i;
  logic signed [16:0] turned_q;
  logic signed [25:0] segment_i;
  logic signed [25:0] segment_q;
  logic signed [25:0] segment_sum_i;
  logic signed [25:0] segment_sum_q;
  logic signed [26:0] segment_full_i;
  logic signed [26:0] segment_full_q;
  logic               ending;

  assign position_7 = first_s[7] ? 9'd0 : count_7[8:0];
  assign segment_7 = first_s[7] ? 7'd0 : count_7[15:9];
  assign turned_i = 17'(gradient_i >>> 15);
  assign turned_q = 17'(gradient_q >>> 15);
  assign segment_sum_i = ((position_7 == 9'd0) ? 26'sd0 : segment_i) + 26'(turned_i);
  assign segment_sum_q = ((position_7 == 9'd0) ? 26'sd0 : segment_q) + 26'(turned_q);
  assign segment_full_i = 27'(segment_sum_i) + 27'(amp_total_i);
  assign segment_full_q = 27'(segment_sum_q) + 27'(amp_total_q);
  assign ending = update[7] && (position_7 == 9'd511);

  // what the sequencer does at the end of a segment
  localparam logic [1:0] SLOPE_NONE = 2'd0;
  localparam logic [1:0] SLOPE_TWENTY = 2'd1;
  localparam logic [1:0] SLOPE_SIXTEEN = 2'd2;

  logic signed [26:0] full_i;
  logic signed [26:0] full_q;
  logic signed [27:0] half_i;
  logic signed [27:0] half_q;
  logic               job;
  logic               job_half;
  logic               job_first;
  logic               job_difference;
  logic [1:0]         job_slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_7 <= '0;
      segment_i <= '0;
      segment_q <= '0;
      job <= 1'b0;
    end else begin
      job <= ending && !(clear || start_lookup);
      if (update[7]) begin
        count_7 <= first_s[7] ? 16'd1 : count_7 + 16'd1;
        segment_i <= segment_sum_i;
        segment_q <= segment_sum_q;
      end
    end
  end

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      full_i <= '0;
      full_q <= '0;
      half_i <= '0;
      half_q <= '0;
      job_half <= 1'b0;
      job_first <= 1'b0;
      job_difference <= 1'b0;
      job_slope <= SLOPE_NONE;
    end else begin
      if (ending) begin
        full_i <= segment_full_i;
        full_q <= segment_full_q;
        if (est_stage == 2'd0 && segment_7 < 7'd4) begin
          half_i <= (segment_7[0] ? half_i : 28'sd0) + 28'(segment_full_i);
          half_q <= (segment_7[0] ? half_q : 28'sd0) + 28'(segment_full_q);
        end
        job_half <= est_stage == 2'd0 && segment_7 < 7'd4 && segment_7[0];
        job_first <= segment_7 == 7'd1;
        job_difference <= segment_7 != 7'd0 || est_stage != 2'd0;
        if (est_stage == 2'd1 && segment_7 == 7'd19) begin
          job_slope <= SLOPE_TWENTY;
        end else if (est_stage == 2'd2 && segment_7[0]) begin
          job_slope <= SLOPE_SIXTEEN;
        end else begin
          job_slope <= SLOPE_NONE;
        end
      end
    end
  end

  // CORDIC, one vectoring step a cycle, the angle in units of 2^-20 turn
  function automatic logic [19:0] atan_step(input logic [4:0] index);
    case (index)
      5'd0: return 20'd131072;
      5'd1: return 20'd77376;
      5'd2: return 20'd40884;
      5'd3: return 20'd20753;
      5'd4: return 20'd10417;
      5'd5: return 20'd5213;
      5'd6: return 20'd2607;
      5'd7: return 20'd1304;
      5'd8: return 20'd652;
      5'd9: return 20'd326;
      5'd10: return 20'd163;
      5'd11: return 20'd81;
      5'd12: return 20'd41;
      5'd13: return 20'd20;
      5'd14: return 20'd10;
      5'd15: return 20'd5;
      5'd16: return 20'd3;
      5'd17: return 20'd1;
      default: return 20'd0;
    endcase
  endfunction

  // slope weights k (N - k) 2^30 / (512 N (N^2 - 1) / 6), rounded, for the
  // 19 differences of twenty segments and, after four zeros, the last 15
  // of sixteen
  function automatic logic [17:0] slope_weight(input logic sixteen, input logic [4:0] index);
    if (!sixteen) begin
      case (index)
        5'd0, 5'd18: return 18'd29959;
        5'd1, 5'd17: return 18'd56765;
        5'd2, 5'd16: return 18'd80417;
        5'd3, 5'd15: return 18'd100916;
        5'd4, 5'd14: return 18'd118260;
        5'd5, 5'd13: return 18'd132452;
        5'd6, 5'd12: return 18'd143489;
        5'd7, 5'd11: return 18'd151373;
        5'd8, 5'd10: return 18'd156104;
        5'd9: return 18'd157681;
        default: return 18'd0;
      endcase
    end else begin
      case (index)
        5'd4, 5'd18: return 18'd46261;
        5'd5, 5'd17: return 18'd86353;
        5'd6, 5'd16: return 18'd120278;
        5'd7, 5'd15: return 18'd148034;
        5'd8, 5'd14: return 18'd169623;
        5'd9, 5'd13: return 18'd185043;
        5'd10, 5'd12: return 18'd194295;
        5'd11: return 18'd197379;
        default: return 18'd0;
      endcase
    end
  endfunction

  localparam logic [1:0] SEQ_IDLE = 2'd0;
  localparam logic [1:0] SEQ_HALF = 2'd1;
  localparam logic [1:0] SEQ_SEGMENT = 2'd2;
  localparam logic [1:0] SEQ_SLOPE = 2'd3;
  localparam int CORDIC_STEPS = 18;
  localparam int DIFFERENCES = 19;

  logic [1:0]         seq;
  logic [4:0]         seq_step;
  logic signed [29:0] cordic_x;
  logic signed [29:0] cordic_y;
  logic [19:0]        cordic_z;
  logic [15:0]        angle;
  logic [15:0]        first_angle;
  logic [15:0]        angle_turn;
  logic [31:0]        segment_phase;
  logic [31:0]        last_phase;
  logic [31:0]        difference [DIFFERENCES];
  logic               store_shift;
  logic               store_new;
  logic signed [49:0] product;
  logic signed [55:0] slope_sum;
  logic signed [55:0] slope_rounded;

  assign angle = 16'((cordic_z + 20'd8) >> 4);
  assign estimate_load = job || (seq != SEQ_IDLE) || ending || middle_load || !rst_n;

  ins_clock_gate u_estimate_gate (
    .clk     (clk),
    .enable  (estimate_load),
    .test_en (test_en),
    .gclk    (estimate_clk)
  );
  assign angle_turn = angle - first_angle;
  assign segment_phase = {angle, 16'd0} + middle;
  assign store_new = (seq == SEQ_SEGMENT) && (seq_step == 5'(CORDIC_STEPS)) && job_difference;
  assign store_shift = store_new || ((seq == SEQ_SLOPE) && (seq_step < 5'(DIFFERENCES)));
  assign slope_rounded = slope_sum + 56'sd536870912;

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DIFFERENCES; k++) begin
        difference[k] <= '0;
      end
    end else if (store_shift) begin
      for (int k = 0; k < DIFFERENCES - 1; k++) begin
        difference[k] <= difference[k + 1];
      end
      difference[DIFFERENCES - 1] <= store_new ? segment_phase - last_phase : difference[0];
    end
  end

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq <= SEQ_IDLE;
      seq_step <= '0;
      cordic_x <= '0;
      cordic_y <= '0;
      cordic_z <= '0;
      first_angle <= '0;
      first_change <= '0;
      last_phase <= '0;
      product <= '0;
      slope_sum <= '0;
      offset <= '0;
    end else if ((clear || start_lookup) && (seq != SEQ_IDLE || job)) begin
      seq <= SEQ_IDLE;
      seq_step <= '0;
    end else begin
      if ((seq == SEQ_IDLE && job) || (seq == SEQ_HALF && seq_step == 5'(CORDIC_STEPS))) begin
        // load the sum, turned by a half turn when its I part is negative
        logic signed [29:0] load_i;
        logic signed [29:0] load_q;
        load_i = (seq == SEQ_IDLE && job_half) ? 30'(half_i) : 30'(full_i);
        load_q = (seq == SEQ_IDLE && job_half) ? 30'(half_q) : 30'(full_q);
        cordic_x <= load_i[29] ? -load_i : load_i;
        cordic_y <= load_i[29] ? -load_q : load_q;
        cordic_z <= load_i[29] ? 20'h80000 : 20'h00000;
        seq <= (seq == SEQ_IDLE && job_half) ? SEQ_HALF : SEQ_SEGMENT;
        seq_step <= '0;
        if (seq == SEQ_HALF) begin
          if (job_first) begin
            first_angle <= angle;
          end else begin
            first_change <= 32'(signed'(angle_turn)) <<< 6;
          end
        end
      end else if ((seq == SEQ_HALF || seq == SEQ_SEGMENT) && seq_step < 5'(CORDIC_STEPS)) begin
        if (!cordic_y[29]) begin
          cordic_x <= cordic_x + (cordic_y >>> seq_step);
          cordic_y <= cordic_y - (cordic_x >>> seq_step);
          cordic_z <= cordic_z + atan_step(seq_step);
        end else begin
          cordic_x <= cordic_x - (cordic_y >>> seq_step);
          cordic_y <= cordic_y + (cordic_x >>> seq_step);
          cordic_z <= cordic_z - atan_step(seq_step);
        end
        seq_step <= seq_step + 5'd1;
      end else if (seq == SEQ_SEGMENT) begin
        last_phase <= segment_phase;
        seq <= (job_slope == SLOPE_NONE) ? SEQ_IDLE : SEQ_SLOPE;
        seq_step <= '0;
        slope_sum <= '0;
      end else if (seq == SEQ_SLOPE) begin
        // weigh the oldest difference while the store turns round once
        if (seq_step < 5'(DIFFERENCES)) begin
          product <= 50'(signed'(difference[0])) * 50'(signed'({1'b0, slope_weight(job_slope == SLOPE_SIXTEEN, seq_step)}));
        end
        if (seq_step >= 5'd1 && seq_step <= 5'(DIFFERENCES)) begin
          slope_sum <= slope_sum + 56'(product);
        end
        if (seq_step == 5'(DIFFERENCES + 1)) begin
          offset <= 32'(slope_rounded >>> 30);
          seq <= SEQ_IDLE;
        end
        seq_step <= seq_step + 5'd1;
      end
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
