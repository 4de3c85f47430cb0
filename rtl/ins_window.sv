// Receive window: taper, fill and flush in front of the FFT.
// The last T prefix samples of a frame go into a register store, and the last
// T window samples are blended with them. A fill finishes an open frame with
// zero samples and marks it erased, and a flush sends three frames of zeros
// once any fill has ended. Every tick passes the same three-step pipeline.
module ins_window
  import ins_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              r_valid,
  input  logic [15:0]       r_i,
  input  logic [15:0]       r_q,
  input  logic [TAG_W-1:0]  r_tag,
  output logic              w_tick,
  output logic [15:0]       w_i,
  output logic [15:0]       w_q,
  output logic              w_first,
  output logic [DESC_W-1:0] w_desc,
  output logic              flush_done
);

  localparam int STORE = 32;
  localparam int FLUSH_LAST = FLUSH_TICKS - 1;

  // tag fields
  logic        tag_start;
  logic        tag_pre;
  logic        tag_win;
  logic        tag_fill;
  logic        tag_flush;
  logic [10:0] tag_index;
  logic [1:0]  tag_taper;
  logic [10:0] tag_scale;
  logic [15:0] tag_frame;

  // frame state
  logic        frame_open;
  logic        erased;
  logic        filling;
  logic [10:0] next_index;
  logic [1:0]  taper;
  logic [10:0] scale;
  logic [15:0] frame;
  logic [1:0]  cur_taper;
  logic [10:0] cur_scale;
  logic [15:0] cur_frame;

  // flush state
  logic        flush_wait;
  logic        flushing;
  logic [12:0] flush_count;

  // tick decode
  logic        fill_tick;
  logic        win_tick;
  logic        tick;
  logic [10:0] index;
  logic        frame_end;
  logic        flush_last;

  // taper
  logic        store_clk;
  logic        store_enable;
  logic [31:0] store [STORE];
  logic [4:0]  slot;
  logic        tapered;
  logic [15:0] weight;
  logic [31:0] prefix;
  logic [15:0] y_i;
  logic [15:0] y_q;

  // pipeline
  logic        tick1;
  logic        first1;
  logic        done1;
  logic [2:0]  flags1;
  logic [15:0] frame1;
  logic [10:0] scale1;
  logic [15:0] y1_i;
  logic [15:0] y1_q;
  logic [16:0] d1_i;
  logic [16:0] d1_q;
  logic [15:0] weight1;
  logic        tick2;
  logic        first2;
  logic        done2;
  logic [2:0]  flags2;
  logic [15:0] frame2;
  logic [10:0] scale2;
  logic [15:0] y2_i;
  logic [15:0] y2_q;
  logic [16:0] prod_i;
  logic [16:0] prod_q;
  logic [DESC_W-1:0] desc2;

  assign tag_start = r_valid && r_tag[TAG_FRAME_START];
  assign tag_pre = r_valid && r_tag[TAG_PRE];
  assign tag_win = r_valid && r_tag[TAG_WIN];
  assign tag_fill = r_tag[TAG_FILL];
  assign tag_flush = r_tag[TAG_FLUSH];
  assign tag_index = r_tag[TAG_IDX_LSB +: TAG_IDX_W];
  assign tag_taper = r_tag[TAG_TAPER_LSB +: 2];
  assign tag_scale = r_tag[TAG_SCALE_LSB +: 11];
  assign tag_frame = r_tag[TAG_FRAME_LSB +: FRAME_W];

  // working set, taken from the tag in the frame start cycle
  assign cur_taper = tag_start ? tag_taper : taper;
  assign cur_scale = tag_start ? tag_scale : scale;
  assign cur_frame = tag_start ? tag_frame : frame;

  // one tick per window, fill or flush sample
  assign fill_tick = frame_open && (filling || tag_fill);
  assign win_tick = tag_win && !fill_tick && !flushing;
  assign tick = win_tick || fill_tick || flushing;
  assign index = win_tick ? tag_index : next_index;
  assign frame_end = (win_tick || fill_tick) && index == 11'd2047;
  assign flush_last = flushing && flush_count == 13'(FLUSH_LAST);

  // taper slot and weight for window sample 2048 - T + m
  always_comb begin
    slot = tag_index[4:0];
    tapered = 1'b0;
    case (cur_taper)
      2'd1: begin
        slot = {2'b00, tag_index[2:0]};
        tapered = &tag_index[10:3];
      end
      2'd2: begin
        slot = {1'b0, tag_index[3:0]};
        tapered = &tag_index[10:4];
      end
      2'd3: begin
        tapered = &tag_index[10:5];
      end
      default: begin
        tapered = 1'b0;
      end
    endcase
    tapered = tapered && win_tick;
  end

  // Wr[m] = round(32768 (1 - cos(pi (m + 0.5) / T)) / 2) for T = 8, 16, 32
  always_comb begin
    weight = '0;
    if (tapered) begin
      case ({cur_taper, slot})
        {2'd1, 5'd0}: weight = 16'd315;
        {2'd1, 5'd1}: weight = 16'd2761;
        {2'd1, 5'd2}: weight = 16'd7282;
        {2'd1, 5'd3}: weight = 16'd13188;
        {2'd1, 5'd4}: weight = 16'd19580;
        {2'd1, 5'd5}: weight = 16'd25486;
        {2'd1, 5'd6}: weight = 16'd30007;
        {2'd1, 5'd7}: weight = 16'd32453;
        {2'd2, 5'd0}: weight = 16'd79;
        {2'd2, 5'd1}: weight = 16'd705;
        {2'd2, 5'd2}: weight = 16'd1935;
        {2'd2, 5'd3}: weight = 16'd3719;
        {2'd2, 5'd4}: weight = 16'd5990;
        {2'd2, 5'd5}: weight = 16'd8661;
        {2'd2, 5'd6}: weight = 16'd11628;
        {2'd2, 5'd7}: weight = 16'd14778;
        {2'd2, 5'd8}: weight = 16'd17990;
        {2'd2, 5'd9}: weight = 16'd21140;
        {2'd2, 5'd10}: weight = 16'd24107;
        {2'd2, 5'd11}: weight = 16'd26778;
        {2'd2, 5'd12}: weight = 16'd29049;
        {2'd2, 5'd13}: weight = 16'd30833;
        {2'd2, 5'd14}: weight = 16'd32063;
        {2'd2, 5'd15}: weight = 16'd32689;
        {2'd3, 5'd0}: weight = 16'd20;
        {2'd3, 5'd1}: weight = 16'd177;
        {2'd3, 5'd2}: weight = 16'd491;
        {2'd3, 5'd3}: weight = 16'd958;
        {2'd3, 5'd4}: weight = 16'd1573;
        {2'd3, 5'd5}: weight = 16'd2331;
        {2'd3, 5'd6}: weight = 16'd3224;
        {2'd3, 5'd7}: weight = 16'd4244;
        {2'd3, 5'd8}: weight = 16'd5381;
        {2'd3, 5'd9}: weight = 16'd6624;
        {2'd3, 5'd10}: weight = 16'd7961;
        {2'd3, 5'd11}: weight = 16'd9379;
        {2'd3, 5'd12}: weight = 16'd10864;
        {2'd3, 5'd13}: weight = 16'd12403;
        {2'd3, 5'd14}: weight = 16'd13980;
        {2'd3, 5'd15}: weight = 16'd15580;
        {2'd3, 5'd16}: weight = 16'd17188;
        {2'd3, 5'd17}: weight = 16'd18788;
        {2'd3, 5'd18}: weight = 16'd20365;
        {2'd3, 5'd19}: weight = 16'd21904;
        {2'd3, 5'd20}: weight = 16'd23389;
        {2'd3, 5'd21}: weight = 16'd24807;
        {2'd3, 5'd22}: weight = 16'd26144;
        {2'd3, 5'd23}: weight = 16'd27387;
        {2'd3, 5'd24}: weight = 16'd28524;
        {2'd3, 5'd25}: weight = 16'd29544;
        {2'd3, 5'd26}: weight = 16'd30437;
        {2'd3, 5'd27}: weight = 16'd31195;
        {2'd3, 5'd28}: weight = 16'd31810;
        {2'd3, 5'd29}: weight = 16'd32277;
        {2'd3, 5'd30}: weight = 16'd32591;
        {2'd3, 5'd31}: weight = 16'd32748;
        default: weight = '0;
      endcase
    end
  end

  // The store is read and written through fixed indices only. With a
  // variable index, the sign-off RTL reader keeps it as one vector whose
  // bits do not pair with the netlist's registers.
  always_comb begin
    prefix = store[0];
    for (int k = 1; k < STORE; k++) begin
      if (slot == 5'(k)) begin
        prefix = store[k];
      end
    end
  end

  assign y_i = win_tick ? r_i : '0;
  assign y_q = win_tick ? r_q : '0;

  // prefix store
  // open during reset, so the store takes its reset even without a falling
  // reset edge
  assign store_enable = tag_pre || !rst_n;

  ins_clock_gate u_store_gate (
    .clk     (clk),
    .enable  (store_enable),
    .test_en (test_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < STORE; k++) begin
        store[k] <= '0;
      end
    end else if (tag_pre) begin
      for (int k = 0; k < STORE; k++) begin
        if (tag_index[4:0] == 5'(k)) begin
          store[k] <= {r_i, r_q};
        end
      end
    end
  end

  // frame, fill and flush state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      erased <= 1'b0;
      filling <= 1'b0;
      next_index <= '0;
      taper <= '0;
      scale <= '0;
      frame <= '0;
      flush_wait <= 1'b0;
      flushing <= 1'b0;
      flush_count <= '0;
    end else begin
      if (tag_start) begin
        frame_open <= 1'b1;
        erased <= 1'b0;
        next_index <= '0;
        taper <= tag_taper;
        scale <= tag_scale;
        frame <= tag_frame;
      end
      if (win_tick || fill_tick) begin
        next_index <= index + 1'b1;
      end
      if (fill_tick) begin
        erased <= 1'b1;
        filling <= !frame_end;
      end
      if (frame_end) begin
        frame_open <= 1'b0;
      end

      if (tag_flush) begin
        flush_wait <= 1'b1;
      end
      if (flush_wait && !filling && !fill_tick && !flushing) begin
        flush_wait <= 1'b0;
        flushing <= 1'b1;
        flush_count <= '0;
      end
      if (flushing) begin
        flush_count <= flush_count + 1'b1;
        if (flush_last) begin
          flushing <= 1'b0;
        end
      end
    end
  end

  // step 1: blend operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick1 <= 1'b0;
      first1 <= 1'b0;
      done1 <= 1'b0;
      flags1 <= '0;
      frame1 <= '0;
      scale1 <= '0;
      y1_i <= '0;
      y1_q <= '0;
      d1_i <= '0;
      d1_q <= '0;
      weight1 <= '0;
    end else begin
      tick1 <= tick;
      first1 <= tick && (flushing ? flush_count[10:0] == '0 : index == '0);
      done1 <= flush_last;
      flags1[DESC_REAL] <= !flushing;
      flags1[DESC_ERASED] <= !flushing && ((erased && !tag_start) || fill_tick);
      flags1[DESC_FLUSH] <= flushing;
      frame1 <= cur_frame;
      scale1 <= cur_scale;
      y1_i <= y_i;
      y1_q <= y_q;
      d1_i <= 17'(signed'(prefix[31:16])) - 17'(signed'(y_i));
      d1_q <= 17'(signed'(prefix[15:0])) - 17'(signed'(y_q));
      weight1 <= weight;
    end
  end

  // step 2: product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick2 <= 1'b0;
      first2 <= 1'b0;
      done2 <= 1'b0;
      flags2 <= '0;
      frame2 <= '0;
      scale2 <= '0;
      y2_i <= '0;
      y2_q <= '0;
      prod_i <= '0;
      prod_q <= '0;
    end else begin
      tick2 <= tick1;
      first2 <= first1;
      done2 <= done1;
      flags2 <= flags1;
      frame2 <= frame1;
      scale2 <= scale1;
      y2_i <= y1_i;
      y2_q <= y1_q;
      prod_i <= 17'((33'(signed'(d1_i)) * 33'(signed'({1'b0, weight1}))) >>> 14);
      prod_q <= 17'((33'(signed'(d1_q)) * 33'(signed'({1'b0, weight1}))) >>> 14);
    end
  end

  // step 3: y' = y + rnd15(Wr (p - y)), which equals rnd15(Wf y + Wr p)
  // because Wf + Wr = 32768. The result always fits in 16 bits, so only
  // product bits 30 to 14 are kept.
  always_comb begin
    desc2 = '0;
    desc2[DESC_REAL] = flags2[DESC_REAL];
    desc2[DESC_ERASED] = flags2[DESC_ERASED];
    desc2[DESC_FLUSH] = flags2[DESC_FLUSH];
    desc2[DESC_FRAME_LSB +: FRAME_W] = frame2;
    desc2[DESC_SCALE_LSB +: 11] = scale2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_tick <= 1'b0;
      w_first <= 1'b0;
      w_i <= '0;
      w_q <= '0;
      w_desc <= '0;
      flush_done <= 1'b0;
    end else begin
      w_tick <= tick2;
      w_first <= first2;
      w_i <= y2_i + prod_i[16:1] + 16'(prod_i[0]);
      w_q <= y2_q + prod_q[16:1] + 16'(prod_q[0]);
      w_desc <= desc2;
      flush_done <= done2;
    end
  end

endmodule
