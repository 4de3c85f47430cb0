// Impulse test and energy floor
//
// Sums I^2 + Q^2 over each frame from the FFT and compares the sum against
// HIT_THR times the floor, then moves the floor towards the clipped energy.
// Everything that depends only on the floor and the settings (the threshold,
// the floor after a clipped update, and the constant part of an unclipped
// update) is refreshed by a small sequential engine whenever the floor
// changes, so the end-of-frame decision is a compare, one add and a clamp.
module ins_impulse
  import ins_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              enable_rise,
  input  logic [7:0]        cfg_hit_thr,
  input  logic [2:0]        cfg_floor_shift,
  input  logic [31:0]       cfg_floor_init,
  input  logic [31:0]       cfg_floor_min,
  input  logic              f_tick,
  input  logic [15:0]       f_i,
  input  logic [15:0]       f_q,
  input  logic              f_first,
  input  logic [DESC_W-1:0] f_desc,
  output logic              d_valid,
  output logic              d_hit,
  output logic [31:0]       d_fb,
  output logic              hit_event,
  output logic [31:0]       floor_value
);

  // The energy of a frame is at most 2048 * 2^31, so E needs 43 bits and the
  // floor, which never exceeds E * 2^12 or FLOOR_INIT * 2^12, needs 55.
  localparam int EW = 43;
  localparam int FW = 55;
  localparam int PW = 64;
  localparam int TW = 62;

  // frame position
  logic             framed;
  logic [BIN_W-1:0] position;
  logic [BIN_W-1:0] tick_position;
  logic             tested;
  logic             tick_tested;
  logic             tick_last;

  assign tick_position = f_first ? '0 : position;
  assign tick_tested = f_first ? (f_desc[DESC_REAL] & ~f_desc[DESC_ERASED] & ~f_desc[DESC_FLUSH]) : tested;
  assign tick_last = &tick_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      position <= '0;
      tested <= 1'b0;
    end else if (f_tick && (f_first || framed)) begin
      framed <= 1'b1;
      position <= tick_position + 1'b1;
      tested <= tick_tested;
    end
  end

  // squares
  logic        square_valid;
  logic        square_first;
  logic        square_last;
  logic        square_tested;
  logic [31:0] square_i;
  logic [31:0] square_q;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;

  assign product_i = $signed(f_i) * $signed(f_i);
  assign product_q = $signed(f_q) * $signed(f_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
      square_tested <= 1'b0;
      square_i <= '0;
      square_q <= '0;
    end else begin
      square_valid <= f_tick & (f_first | framed);
      square_first <= f_first;
      square_last <= tick_last;
      square_tested <= tick_tested;
      if (f_tick) begin
        square_i <= unsigned'(product_i);
        square_q <= unsigned'(product_q);
      end
    end
  end

  // energy
  logic [EW-1:0] energy;
  logic [EW-1:0] energy_base;
  logic          decide;
  logic          decide_tested;

  assign energy_base = square_first ? '0 : energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
      decide <= 1'b0;
      decide_tested <= 1'b0;
    end else begin
      if (square_valid && square_tested) begin
        energy <= energy_base + EW'(square_i) + EW'(square_q);
      end
      decide <= square_valid & square_last;
      decide_tested <= square_tested;
    end
  end

  // Published terms of the engine, all for the current floor:
  //   threshold_int = thrF >> 12, so hit is E > threshold_int
  //   floor_clipped = the new floor of a hit frame
  //   head = (F * (2^s - 1)) >> s, so an unclipped update is (E << (12 - s)) + head
  //   head_margin = FLOOR_MIN * 2^12 - head, the clamp point for E << (12 - s)
  logic [FW-1:0]   floor_value_full;
  logic [47:0]     threshold_int;
  logic [FW-1:0]   floor_clipped;
  logic [FW-1:0]   head;
  logic [FW+1:0]   head_margin;
  logic [2:0]      shift;
  logic [FW-1:0]   floor_min_full;

  // decision
  logic [FW:0]     energy_shifted;
  logic [FW-1:0]   floor_unclipped;
  logic            hit;
  logic            clamp;
  logic [FW-1:0]   floor_next;
  logic            floor_write;
  logic            floor_load;

  assign energy_shifted = (FW + 1)'({energy, 12'b0} >> shift);
  assign floor_unclipped = FW'(energy_shifted) + head;
  assign hit = 48'(energy) > threshold_int;
  assign clamp = $signed({1'b0, energy_shifted}) < $signed(head_margin);
  assign floor_next = hit ? floor_clipped : (clamp ? floor_min_full : floor_unclipped);
  assign floor_write = decide & decide_tested;
  assign floor_load = enable_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_value_full <= '0;
      d_valid <= 1'b0;
      d_hit <= 1'b0;
    end else begin
      if (floor_load) begin
        floor_value_full <= FW'({cfg_floor_init, 12'b0});
      end else if (floor_write) begin
        floor_value_full <= floor_next;
      end
      d_valid <= decide;
      d_hit <= floor_write & hit;
    end
  end

  assign hit_event = d_hit;
  assign d_fb = floor_value_full[FW-1:23];
  assign floor_value = floor_value_full[43:12];

  // Threshold engine. It restarts whenever the floor is written and otherwise
  // loops, so a change of HIT_THR, FLOOR_SHIFT or FLOOR_MIN is picked up
  // within 14 cycles.
  logic [3:0]      step;
  logic            restart;
  logic [FW-1:0]   engine_floor;
  logic [7:0]      engine_thr;
  logic [2:0]      engine_shift;
  logic [FW-1:0]   engine_min;
  logic [PW-1:0]   engine_product;
  logic [TW-1:0]   engine_diff;
  logic [FW+6:0]   engine_scaled;
  logic [TW-1:0]   engine_raw;
  logic [FW-1:0]   engine_head;
  logic [2:0]      bit_index;

  assign restart = floor_load | floor_write;
  assign bit_index = 3'(step - 4'd1);

  // Each step group has its own clock gate. The gates stay open during
  // reset, so the flops behind them take their reset even without a falling
  // reset edge.
  logic            snapshot_clk;
  logic            product_clk;
  logic            difference_clk;
  logic            update_clk;
  logic            publish_clk;
  logic            snapshot_enable;
  logic            product_enable;
  logic            difference_enable;
  logic            update_enable;
  logic            publish_enable;

  assign snapshot_enable = step == 4'd0 || !rst_n;
  assign product_enable = step <= 4'd8 || !rst_n;
  assign difference_enable = step == 4'd9 || !rst_n;
  assign update_enable = step == 4'd10 || !rst_n;
  assign publish_enable = step == 4'd11 || !rst_n;

  ins_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot_enable),
    .test_en (test_en),
    .gclk    (snapshot_clk)
  );

  ins_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (product_enable),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  ins_clock_gate u_difference_gate (
    .clk     (clk),
    .enable  (difference_enable),
    .test_en (test_en),
    .gclk    (difference_clk)
  );

  ins_clock_gate u_update_gate (
    .clk     (clk),
    .enable  (update_enable),
    .test_en (test_en),
    .gclk    (update_clk)
  );

  ins_clock_gate u_publish_gate (
    .clk     (clk),
    .enable  (publish_enable),
    .test_en (test_en),
    .gclk    (publish_clk)
  );

  // step counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (restart) begin
      step <= '0;
    end else begin
      step <= (step == 4'd12) ? 4'd0 : step + 4'd1;
    end
  end

  // snapshot
  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_floor <= '0;
      engine_thr <= '0;
      engine_shift <= '0;
      engine_min <= '0;
    end else if (!restart && step == 4'd0) begin
      engine_floor <= floor_value_full;
      engine_thr <= cfg_hit_thr;
      engine_shift <= cfg_floor_shift;
      engine_min <= FW'({cfg_floor_min, 12'b0});
    end
  end

  // HIT_THR * F, one bit a cycle, after the clear at step 0
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_product <= '0;
    end else if (!restart) begin
      if (step == 4'd0) begin
        engine_product <= '0;
      end else if (step <= 4'd8 && engine_thr[bit_index]) begin
        engine_product <= engine_product + (PW'(engine_floor) << bit_index);
      end
    end
  end

  // thrF - F and F * 2^s - F
  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_diff <= '0;
      engine_scaled <= '0;
    end else if (!restart && step == 4'd9) begin
      engine_diff <= TW'(engine_product >> 4) - TW'(engine_floor);
      engine_scaled <= (FW + 7)'((FW + 7)'(engine_floor) << engine_shift) - (FW + 7)'(engine_floor);
    end
  end

  // clipped update and head
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_raw <= '0;
      engine_head <= '0;
    end else if (!restart && step == 4'd10) begin
      engine_raw <= TW'(engine_floor) + TW'($signed(engine_diff) >>> engine_shift);
      engine_head <= FW'(engine_scaled >> engine_shift);
    end
  end

  // clamp, publish
  always_ff @(posedge publish_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_int <= '1;
      floor_clipped <= '0;
      head <= '0;
      head_margin <= '0;
      shift <= '0;
      floor_min_full <= '0;
    end else if (!restart && step == 4'd11) begin
      threshold_int <= 48'(engine_product >> 16);
      floor_clipped <= ($signed(engine_raw) < $signed(TW'(engine_min))) ? engine_min : engine_raw[FW-1:0];
      head <= engine_head;
      head_margin <= (FW + 2)'(engine_min) - (FW + 2)'(engine_head);
      shift <= engine_shift;
      floor_min_full <= engine_min;
    end
  end

endmodule
