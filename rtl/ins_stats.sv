// Bin statistics and erasure test
//
// Bins of real frames pass along a pipelined bus. Bank b holds the bins with
// bin mod 4 = b, and every bin that updates the statistics has its word read
// from its bank at the first bus stage and sent through one shared update
// pipeline, whose result meets the bin eight stages later. The allocation
// request of a bin needs the power of the next bin, so requests are decided
// one bin late and the one for bin 2047 one cycle after that.
module ins_stats
  import ins_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              read_test_en,
  input  logic              clear,
  output logic              sweep_busy,
  input  logic [3:0]        cfg_mean_shift,
  input  logic [3:0]        cfg_var_shift,
  input  logic [7:0]        cfg_erase_k2,
  input  logic [7:0]        cfg_warmup,
  input  logic [11:0]       cfg_pers_thr,
  input  logic [7:0]        cfg_pers_limit,
  input  logic              b_valid,
  input  logic [BIN_W-1:0]  b_bin,
  input  logic [15:0]       b_i,
  input  logic [15:0]       b_q,
  input  logic [DESC_W-1:0] b_desc,
  output logic              o_valid,
  output logic [BIN_W-1:0]  o_bin,
  output logic [15:0]       o_i,
  output logic [15:0]       o_q,
  output logic              o_erasure,
  output logic [FRAME_W-1:0] o_frame,
  output logic              req_valid,
  output logic [BIN_W-1:0]  req_bin,
  output logic [31:0]       req_power,
  output logic              pass_end,
  input  logic [BIST_W-1:0] bist_cmd,
  output logic [7:0]        bist_fail
);

  // bus stage 0 reads the banks, the last stage meets the update result
  localparam int BANKS = 4;
  localparam int STAGES = 9;

  typedef struct packed {
    logic               valid;
    logic               update;
    logic [BIN_W-1:0]   bin;
    logic [15:0]        i;
    logic [15:0]        q;
    logic [FRAME_W-1:0] frame;
    logic [31:0]        power;
    logic               pers_hit;
    logic               warm;
  } bus_t;

  // clear sweep
  logic       sweep;
  logic [8:0] sweep_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= 1'b0;
      sweep_word <= '0;
    end else if (clear) begin
      sweep <= 1'b1;
      sweep_word <= '0;
    end else if (sweep) begin
      sweep <= ~(&sweep_word);
      sweep_word <= sweep_word + 9'd1;
    end
  end

  assign sweep_busy = sweep;

  // settings
  logic [7:0]  warmup;
  logic [11:0] pers_thr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup <= '0;
      pers_thr <= '0;
    end else begin
      warmup <= cfg_warmup;
      pers_thr <= cfg_pers_thr;
    end
  end

  // front: squares and the persistence threshold
  logic                     take;
  logic                     take_update;
  logic signed [31:0]       square_i;
  logic signed [31:0]       square_q;

  assign take = b_valid & b_desc[DESC_REAL] & ~b_desc[DESC_FLUSH];
  assign take_update = ~b_desc[DESC_ERASED] & ~b_desc[DESC_HIT];
  assign square_i = $signed(b_i) * $signed(b_i);
  assign square_q = $signed(b_q) * $signed(b_q);

  logic               front_valid;
  logic               front_update;
  logic [BIN_W-1:0]   front_bin;
  logic [15:0]        front_i;
  logic [15:0]        front_q;
  logic [FRAME_W-1:0] front_frame;
  logic [31:0]        front_square_i;
  logic [31:0]        front_square_q;
  logic [43:0]        front_pers_thr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_update <= 1'b0;
      front_bin <= '0;
      front_i <= '0;
      front_q <= '0;
      front_frame <= '0;
      front_square_i <= '0;
      front_square_q <= '0;
      front_pers_thr <= '0;
    end else begin
      front_valid <= take;
      if (take) begin
        front_update <= take_update;
        front_bin <= b_bin;
        front_i <= b_i;
        front_q <= b_q;
        front_frame <= b_desc[DESC_FRAME_LSB +: FRAME_W];
        front_square_i <= unsigned'(square_i);
        front_square_q <= unsigned'(square_q);
        front_pers_thr <= pers_thr * b_desc[DESC_FB_LSB +: 32];
      end
    end
  end

  // power, persistence test and warm-up
  logic [31:0] front_power;
  logic [7:0]  warm_count;

  assign front_power = front_square_i + front_square_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_count <= '0;
    end else if (clear) begin
      warm_count <= '0;
    end else if (front_valid && front_update && (&front_bin) && !(&warm_count)) begin
      warm_count <= warm_count + 8'd1;
    end
  end

  // westward bus
  bus_t stage [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGES; k++) begin
        stage[k] <= '0;
      end
    end else begin
      stage[0].valid <= front_valid;
      if (front_valid) begin
        stage[0].update <= front_update;
        stage[0].bin <= front_bin;
        stage[0].i <= front_i;
        stage[0].q <= front_q;
        stage[0].frame <= front_frame;
        stage[0].power <= front_power;
        stage[0].pers_hit <= 44'({front_power, 4'b0}) > front_pers_thr;
        stage[0].warm <= warm_count >= warmup;
      end
      for (int k = 1; k < STAGES; k++) begin
        stage[k].valid <= stage[k-1].valid;
        if (stage[k-1].valid) begin
          stage[k] <= stage[k-1];
        end
      end
    end
  end

  // banks and the shared update
  logic [BANKS-1:0]       bank_in;
  logic [BANKS-1:0][63:0] bank_read_mv;
  logic [BANKS-1:0][31:0] bank_read_pp;
  logic [BANKS-1:0]       bank_load;
  logic [8:0]             wb_word;
  logic [63:0]            wb_mv;
  logic [31:0]            wb_pp;
  logic [BANKS-1:0]       bank_fail_mv;
  logic [BANKS-1:0]       bank_fail_pp;
  logic                   update_valid;
  logic                   update_dev;
  logic                   update_pers_ok;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_in[b] = stage[0].valid & stage[0].update & (stage[0].bin[1:0] == 2'(b));
    end
  end

  ins_stats_update #(.BANKS(BANKS)) u_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .sweep          (sweep),
    .cfg_mean_shift (cfg_mean_shift),
    .cfg_var_shift  (cfg_var_shift),
    .cfg_erase_k2   (cfg_erase_k2),
    .cfg_pers_limit (cfg_pers_limit),
    .in_select      (bank_in),
    .in_word        (stage[0].bin[10:2]),
    .in_power       (stage[0].power),
    .in_pers_hit    (stage[0].pers_hit),
    .in_warm        (stage[0].warm),
    .read_mv        (bank_read_mv),
    .read_pp        (bank_read_pp),
    .out_valid      (update_valid),
    .out_dev        (update_dev),
    .out_pers_ok    (update_pers_ok),
    .wb_load        (bank_load),
    .wb_word        (wb_word),
    .wb_mv          (wb_mv),
    .wb_pp          (wb_pp)
  );

  ins_stats_bank u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .read_test_en (read_test_en),
    .in_valid     (bank_in[0]),
    .in_word      (stage[0].bin[10:2]),
    .sweep        (sweep),
    .sweep_word   (sweep_word),
    .read_mv      (bank_read_mv[0]),
    .read_pp      (bank_read_pp[0]),
    .wb_load      (bank_load[0]),
    .wb_word      (wb_word),
    .wb_mv        (wb_mv),
    .wb_pp        (wb_pp),
    .bist_cmd     (bist_cmd),
    .bist_fail_mv (bank_fail_mv[0]),
    .bist_fail_pp (bank_fail_pp[0])
  );

  ins_stats_bank u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .read_test_en (read_test_en),
    .in_valid     (bank_in[1]),
    .in_word      (stage[0].bin[10:2]),
    .sweep        (sweep),
    .sweep_word   (sweep_word),
    .read_mv      (bank_read_mv[1]),
    .read_pp      (bank_read_pp[1]),
    .wb_load      (bank_load[1]),
    .wb_word      (wb_word),
    .wb_mv        (wb_mv),
    .wb_pp        (wb_pp),
    .bist_cmd     (bist_cmd),
    .bist_fail_mv (bank_fail_mv[1]),
    .bist_fail_pp (bank_fail_pp[1])
  );

  ins_stats_bank u_bank2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .read_test_en (read_test_en),
    .in_valid     (bank_in[2]),
    .in_word      (stage[0].bin[10:2]),
    .sweep        (sweep),
    .sweep_word   (sweep_word),
    .read_mv      (bank_read_mv[2]),
    .read_pp      (bank_read_pp[2]),
    .wb_load      (bank_load[2]),
    .wb_word      (wb_word),
    .wb_mv        (wb_mv),
    .wb_pp        (wb_pp),
    .bist_cmd     (bist_cmd),
    .bist_fail_mv (bank_fail_mv[2]),
    .bist_fail_pp (bank_fail_pp[2])
  );

  ins_stats_bank u_bank3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .read_test_en (read_test_en),
    .in_valid     (bank_in[3]),
    .in_word      (stage[0].bin[10:2]),
    .sweep        (sweep),
    .sweep_word   (sweep_word),
    .read_mv      (bank_read_mv[3]),
    .read_pp      (bank_read_pp[3]),
    .wb_load      (bank_load[3]),
    .wb_word      (wb_word),
    .wb_mv        (wb_mv),
    .wb_pp        (wb_pp),
    .bist_cmd     (bist_cmd),
    .bist_fail_mv (bank_fail_mv[3]),
    .bist_fail_pp (bank_fail_pp[3])
  );

  assign bist_fail = {bank_fail_pp, bank_fail_mv};

  localparam int LAST = STAGES - 1;

  logic last_dev;
  logic last_pers_ok;

  assign last_dev = update_valid & update_dev;
  assign last_pers_ok = update_valid & update_pers_ok;
  // bins out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      o_bin <= '0;
      o_i <= '0;
      o_q <= '0;
      o_erasure <= 1'b0;
      o_frame <= '0;
    end else begin
      o_valid <= stage[LAST].valid;
      if (stage[LAST].valid) begin
        o_bin <= stage[LAST].bin;
        o_i <= stage[LAST].i;
        o_q <= stage[LAST].q;
        o_erasure <= ~stage[LAST].update | last_dev;
        o_frame <= stage[LAST].frame;
      end
    end
  end

  // allocation requests
  logic             candidate;
  logic [31:0]      previous_power;
  logic             hold_valid;
  logic             hold_candidate;
  logic [BIN_W-1:0] hold_bin;
  logic [31:0]      hold_power;
  logic             hold_request;
  logic             tail_valid;
  logic             tail_candidate;
  logic [31:0]      tail_power;
  logic             tail_done;

  assign candidate = stage[LAST].update & last_pers_ok & ((stage[LAST].bin == '0) | (stage[LAST].power >= previous_power));
  assign hold_request = stage[LAST].valid & hold_valid & hold_candidate & (hold_power >= stage[LAST].power);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_power <= '0;
      hold_valid <= 1'b0;
      hold_candidate <= 1'b0;
      hold_bin <= '0;
      hold_power <= '0;
      tail_valid <= 1'b0;
      tail_candidate <= 1'b0;
      tail_power <= '0;
      tail_done <= 1'b0;
      req_valid <= 1'b0;
      req_bin <= '0;
      req_power <= '0;
      pass_end <= 1'b0;
    end else begin
      tail_valid <= stage[LAST].valid & (&stage[LAST].bin) & ~clear;
      tail_done <= tail_valid & ~clear;
      pass_end <= tail_done & ~clear;
      if (clear) begin
        hold_valid <= 1'b0;
      end else if (stage[LAST].valid) begin
        previous_power <= stage[LAST].power;
        hold_valid <= ~(&stage[LAST].bin);
        hold_candidate <= candidate;
        hold_bin <= stage[LAST].bin;
        hold_power <= stage[LAST].power;
        tail_candidate <= candidate;
        tail_power <= stage[LAST].power;
      end
      req_valid <= hold_request | (tail_valid & tail_candidate);
      if (hold_request) begin
        req_bin <= hold_bin;
        req_power <= hold_power;
      end else if (tail_valid) begin
        req_bin <= '1;
        req_power <= tail_power;
      end
    end
  end

endmodule
