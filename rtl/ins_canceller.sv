// Ingress canceller: TRACKERS trackers around a central gather, sum and
// subtract. The trackers sit along a strip, so their rebuilt values are
// registered at the centre before the sum tree, and the residual is
// registered again inside each tracker before the error product. Each
// tracker has its own clock gate, open while it is reserved, active or
// finishing a start. The residual and the tag leave 7 cycles after the
// sample came in.
module ins_canceller
  import ins_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic                   clear,
  input  logic [3:0]             cfg_mu,
  input  logic [15:0]            cfg_trim_step,
  input  logic [15:0]            cfg_lock_thr,
  input  logic [3:0]             cfg_retire_syms,
  input  logic                   s_valid,
  input  logic [15:0]            s_i,
  input  logic [15:0]            s_q,
  input  logic [TAG_W-1:0]       s_tag,
  input  logic                   grant_valid,
  input  logic [TRACKER_IDW-1:0] grant_tracker,
  input  logic [BIN_W-1:0]       grant_bin,
  output logic                   event_valid,
  output logic [TRACKERS-1:0]    event_start,
  output logic [TRACKERS-1:0]    event_retire,
  output logic [FRAME_W-1:0]     event_frame,
  output logic [TRACKERS-1:0]    tracker_active,
  output logic                   r_valid,
  output logic [15:0]            r_i,
  output logic [15:0]            r_q,
  output logic [TAG_W-1:0]       r_tag
);

  localparam int LATENCY = 7;
  localparam int SUBTRACT_STAGE = 6;
  localparam int EVENT_STAGE = 3;
  localparam int SUM_W = 17 + $clog2(TRACKERS);

  logic frame_start;

  assign frame_start = s_valid && s_tag[TAG_FRAME_START];

  // reservations
  logic [TRACKERS-1:0] reserved;
  logic [BIN_W-1:0]    reserved_bin [TRACKERS];
  logic [TRACKERS-1:0] starting;

  assign starting = frame_start ? reserved : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      for (int k = 0; k < TRACKERS; k++) begin
        reserved_bin[k] <= '0;
      end
    end else begin
      for (int k = 0; k < TRACKERS; k++) begin
        if (clear) begin
          reserved[k] <= 1'b0;
        end else if (grant_valid && (32'(grant_tracker) == k)) begin
          reserved[k] <= 1'b1;
          reserved_bin[k] <= grant_bin;
        end else if (starting[k]) begin
          reserved[k] <= 1'b0;
        end
      end
    end
  end

  // sample and tag delay
  logic [15:0]      delay_i [SUBTRACT_STAGE];
  logic [15:0]      delay_q [SUBTRACT_STAGE];
  logic [LATENCY-1:0] delay_valid;
  logic [TAG_W-1:0] delay_tag [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < SUBTRACT_STAGE; stage++) begin
        delay_i[stage] <= '0;
        delay_q[stage] <= '0;
      end
      for (int stage = 0; stage < LATENCY; stage++) begin
        delay_valid[stage] <= 1'b0;
        delay_tag[stage] <= '0;
      end
    end else begin
      delay_i[0] <= s_i;
      delay_q[0] <= s_q;
      for (int stage = 1; stage < SUBTRACT_STAGE; stage++) begin
        delay_i[stage] <= delay_i[stage - 1];
        delay_q[stage] <= delay_q[stage - 1];
      end
      delay_valid[0] <= s_valid;
      delay_tag[0] <= s_tag;
      for (int stage = 1; stage < LATENCY; stage++) begin
        delay_valid[stage] <= delay_valid[stage - 1];
        delay_tag[stage] <= delay_tag[stage - 1];
      end
    end
  end

  // trackers
  logic [16:0]         rebuilt_i [TRACKERS];
  logic [16:0]         rebuilt_q [TRACKERS];
  logic [TRACKERS-1:0] retiring;
  logic [TRACKERS-1:0] busy;
  logic [15:0]         residual_i;
  logic [15:0]         residual_q;

  for (genvar k = 0; k < TRACKERS; k++) begin : g_tracker
    logic gated_clk;

    ins_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (clear || reserved[k] || busy[k]),
      .test_en (test_en),
      .gclk    (gated_clk)
    );

    ins_tracker u_tracker (
      .clk               (gated_clk),
      .rst_n             (rst_n),
      .test_en           (test_en),
      .clear             (clear),
      .cfg_mu            (cfg_mu),
      .cfg_trim_step     (cfg_trim_step),
      .cfg_lock_thr      (cfg_lock_thr),
      .cfg_retire_syms   (cfg_retire_syms),
      .in_valid          (s_valid),
      .in_frame_start    (frame_start),
      .start             (starting[k]),
      .bin               (reserved_bin[k]),
      .e_i               (residual_i),
      .e_q               (residual_q),
      .r_i               (rebuilt_i[k]),
      .r_q               (rebuilt_q[k]),
      .retire            (retiring[k]),
      .active            (tracker_active[k]),
      .busy              (busy[k])
    );
  end

  // gather
  logic [TRACKERS*17-1:0] gather_i;
  logic [TRACKERS*17-1:0] gather_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_i <= '0;
      gather_q <= '0;
    end else begin
      for (int k = 0; k < TRACKERS; k++) begin
        gather_i[k*17 +: 17] <= rebuilt_i[k];
        gather_q[k*17 +: 17] <= rebuilt_q[k];
      end
    end
  end

  // sum
  logic [SUM_W-1:0] total_i;
  logic [SUM_W-1:0] total_q;
  logic [SUM_W-1:0] sum_i;
  logic [SUM_W-1:0] sum_q;

  ins_canceller_sum #(
    .COUNT (TRACKERS),
    .IN_W  (17),
    .OUT_W (SUM_W)
  ) u_sum_i (
    .terms (gather_i),
    .total (total_i)
  );

  ins_canceller_sum #(
    .COUNT (TRACKERS),
    .IN_W  (17),
    .OUT_W (SUM_W)
  ) u_sum_q (
    .terms (gather_q),
    .total (total_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  // subtract
  logic signed [SUM_W:0] difference_i;
  logic signed [SUM_W:0] difference_q;

  assign difference_i = (SUM_W + 1)'($signed(delay_i[SUBTRACT_STAGE - 1])) - (SUM_W + 1)'($signed(sum_i));
  assign difference_q = (SUM_W + 1)'($signed(delay_q[SUBTRACT_STAGE - 1])) - (SUM_W + 1)'($signed(sum_q));

  logic [15:0] clamp_i;
  logic [15:0] clamp_q;

  always_comb begin
    clamp_i = difference_i[15:0];
    if (difference_i[SUM_W] && !(&difference_i[SUM_W-1:15])) begin
      clamp_i = 16'h8000;
    end else if (!difference_i[SUM_W] && (|difference_i[SUM_W-1:15])) begin
      clamp_i = 16'h7FFF;
    end
    clamp_q = difference_q[15:0];
    if (difference_q[SUM_W] && !(&difference_q[SUM_W-1:15])) begin
      clamp_q = 16'h8000;
    end else if (!difference_q[SUM_W] && (|difference_q[SUM_W-1:15])) begin
      clamp_q = 16'h7FFF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_i <= '0;
      residual_q <= '0;
    end else begin
      residual_i <= clamp_i;
      residual_q <= clamp_q;
    end
  end

  assign r_valid = delay_valid[LATENCY - 1];
  assign r_i = residual_i;
  assign r_q = residual_q;
  assign r_tag = delay_tag[LATENCY - 1];

  // tracker events
  logic event_frame_start;

  assign event_frame_start = delay_valid[EVENT_STAGE - 1] && delay_tag[EVENT_STAGE - 1][TAG_FRAME_START];

  logic [TRACKERS-1:0] start_delay [EVENT_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < EVENT_STAGE; stage++) begin
        start_delay[stage] <= '0;
      end
    end else begin
      start_delay[0] <= clear ? '0 : starting;
      for (int stage = 1; stage < EVENT_STAGE; stage++) begin
        start_delay[stage] <= clear ? '0 : start_delay[stage - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_start <= '0;
      event_retire <= '0;
      event_frame <= '0;
    end else begin
      event_valid <= event_frame_start;
      event_start <= event_frame_start ? start_delay[EVENT_STAGE - 1] : '0;
      event_retire <= event_frame_start ? retiring : '0;
      event_frame <= delay_tag[EVENT_STAGE - 1][TAG_FRAME_LSB +: FRAME_W];
    end
  end

endmodule
