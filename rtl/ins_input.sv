// Input stage and framing.
// Samples are registered at the port and taken one cycle later while the
// block runs, starting with the first symbol start. Each taken sample leaves
// on the s_ bus with its tag: frame start, prefix index for the last T prefix
// samples, window index, and the FILL and FLUSH events. An early symbol start
// finishes the open frame with fill and opens a window of R cycles in which
// no frame can start; a disable finishes the open frame the same way, sends
// FLUSH and waits for the window's flush to end.
module ins_input
  import ins_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready,
  input  logic             cfg_enable,
  input  logic [9:0]       cfg_cp_len,
  input  logic [1:0]       cfg_taper,
  input  logic [10:0]      cfg_fft_scale,
  input  logic [15:0]      in_i,
  input  logic [15:0]      in_q,
  input  logic             in_valid,
  input  logic             in_sym_start,
  input  logic             flush_done,
  output logic             idle,
  output logic             s_valid,
  output logic [15:0]      s_i,
  output logic [15:0]      s_q,
  output logic [TAG_W-1:0] s_tag,
  output logic             accepting,
  output logic             frame_error
);

  typedef enum logic [1:0] {
    STOPPED,
    RUNNING,
    FLUSH_NEXT,
    DRAINING
  } mode_t;

  localparam logic [9:0] CP_MAX = 10'd640;

  // port registers
  logic        port_valid;
  logic        port_start;
  logic [15:0] port_i;
  logic [15:0] port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_start <= in_sym_start & in_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_i <= '0;
      port_q <= '0;
    end else if (in_valid) begin
      port_i <= in_i;
      port_q <= in_q;
    end
  end

  // mode and framing state
  mode_t       mode;
  logic        synced;
  logic        frame_open;
  logic        in_window;
  logic [10:0] position;
  logic [11:0] drop_left;
  logic [9:0]  cp_work;
  logic [9:0]  pre_first;
  logic [1:0]  taper_work;
  logic [10:0] scale_work;
  logic [15:0] frame_work;
  logic [15:0] frame_count;

  logic run;
  logic stop;
  logic take;
  logic symbol;
  logic early;
  logic start;
  logic in_frame;

  assign run = (mode == RUNNING) && ready && cfg_enable;
  assign stop = (mode == RUNNING) && !(ready && cfg_enable);
  assign take = run && port_valid && (synced || port_start);
  assign symbol = take && port_start && (drop_left == '0);
  assign early = symbol && frame_open;
  assign start = symbol && !frame_open;
  assign in_frame = start || (take && frame_open && !early);

  // working set for a frame that starts now
  logic [9:0] cp_new;
  logic [5:0] taper_length;
  logic [1:0] taper_new;
  logic [9:0] pre_first_new;

  always_comb begin
    cp_new = (cfg_cp_len > CP_MAX) ? CP_MAX : cfg_cp_len;
    taper_length = 6'd0;
    case (cfg_taper)
      2'd1: taper_length = 6'd8;
      2'd2: taper_length = 6'd16;
      2'd3: taper_length = 6'd32;
      default: taper_length = 6'd0;
    endcase
    taper_new = cfg_taper;
    if ({4'd0, taper_length} > cp_new) begin
      taper_new = 2'd0;
      taper_length = 6'd0;
    end
    pre_first_new = cp_new - {4'd0, taper_length};
  end

  // position of the current sample in its frame
  logic [9:0]  cp_now;
  logic [9:0]  pre_first_now;
  logic        window_now;
  logic [10:0] position_now;
  logic [1:0]  taper_now;
  logic [10:0] scale_now;
  logic [15:0] frame_now;
  logic        prefix_tail;
  logic [10:0] prefix_index;
  logic        prefix_last;
  logic        window_last;

  always_comb begin
    cp_now = start ? cp_new : cp_work;
    pre_first_now = start ? pre_first_new : pre_first;
    window_now = start ? (cp_new == 10'd0) : in_window;
    position_now = start ? 11'd0 : position;
    taper_now = start ? taper_new : taper_work;
    scale_now = start ? cfg_fft_scale : scale_work;
    frame_now = start ? frame_count : frame_work;
    prefix_tail = !window_now && (position_now[9:0] >= pre_first_now);
    prefix_index = position_now - {1'b0, pre_first_now};
    prefix_last = !window_now && (position_now[9:0] == cp_now - 10'd1);
    window_last = window_now && (position_now == 11'd2047);
  end

  // fill cycles left after this one
  logic [11:0] drop_left_next;

  always_comb begin
    drop_left_next = drop_left;
    if (stop) begin
      drop_left_next = '0;
    end else if (early) begin
      drop_left_next = in_window ? {1'b0, 11'd2047 - position} : 12'd2047;
    end else if (drop_left != '0) begin
      drop_left_next = drop_left - 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_left <= '0;
    end else begin
      drop_left <= drop_left_next;
    end
  end

  // framing counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      in_window <= 1'b0;
      position <= '0;
    end else if (stop || early) begin
      frame_open <= 1'b0;
      in_window <= 1'b0;
      position <= '0;
    end else begin
      if (in_frame) begin
        frame_open <= !window_last;
        if (prefix_last) begin
          in_window <= 1'b1;
          position <= '0;
        end else if (window_last) begin
          in_window <= 1'b0;
          position <= '0;
        end else begin
          in_window <= window_now;
          position <= position_now + 11'd1;
        end
      end
    end
  end

  // working set, taken at each frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_work <= '0;
      pre_first <= '0;
      taper_work <= '0;
      scale_work <= '0;
      frame_work <= '0;
      frame_count <= '0;
    end else if (start) begin
      cp_work <= cp_new;
      pre_first <= pre_first_new;
      taper_work <= taper_new;
      scale_work <= cfg_fft_scale;
      frame_work <= frame_count;
      frame_count <= frame_count + 16'd1;
    end
  end

  // mode
  mode_t mode_next;

  always_comb begin
    mode_next = mode;
    case (mode)
      STOPPED: begin
        if (ready && cfg_enable) begin
          mode_next = RUNNING;
        end
      end
      RUNNING: begin
        if (stop) begin
          mode_next = frame_open ? FLUSH_NEXT : DRAINING;
        end
      end
      FLUSH_NEXT: begin
        mode_next = DRAINING;
      end
      default: begin
        if (flush_done) begin
          mode_next = STOPPED;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= STOPPED;
      synced <= 1'b0;
      accepting <= 1'b0;
      idle <= 1'b1;
    end else begin
      mode <= mode_next;
      if (mode_next != RUNNING) begin
        synced <= 1'b0;
      end else if (start) begin
        synced <= 1'b1;
      end
      accepting <= (mode_next == RUNNING) && (drop_left_next == '0);
      idle <= (mode_next == STOPPED) && !cfg_enable;
    end
  end

  // sample bus
  logic [TAG_W-1:0] tag_next;

  always_comb begin
    tag_next = '0;
    tag_next[TAG_FRAME_START] = start;
    tag_next[TAG_PRE] = in_frame && prefix_tail;
    tag_next[TAG_WIN] = in_frame && window_now;
    tag_next[TAG_FILL] = early || (stop && frame_open);
    tag_next[TAG_FLUSH] = (stop && !frame_open) || (mode == FLUSH_NEXT);
    if (in_frame && window_now) begin
      tag_next[TAG_IDX_LSB +: TAG_IDX_W] = position_now;
    end else if (in_frame && prefix_tail) begin
      tag_next[TAG_IDX_LSB +: TAG_IDX_W] = prefix_index;
    end
    tag_next[TAG_TAPER_LSB +: 2] = taper_now;
    tag_next[TAG_SCALE_LSB +: 11] = scale_now;
    tag_next[TAG_FRAME_LSB +: FRAME_W] = frame_now;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_tag <= '0;
      frame_error <= 1'b0;
    end else begin
      s_valid <= take;
      s_tag <= tag_next;
      frame_error <= early;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_i <= '0;
      s_q <= '0;
    end else if (take) begin
      s_i <= port_i;
      s_q <= port_q;
    end
  end

endmodule
