// 2048-point radix-2^2 single-path delay feedback FFT, 11 stages.
// The whole pipeline moves one step on each w_tick and holds between ticks, so
// every stage group runs on a clock gated by w_tick. Feedback delays of 64
// words and more sit in two-port SRAMs, the shorter ones in registers. Outputs
// leave in bit-reversed order, and the descriptor taken with a frame's last
// input tick leaves with the frame's first output.
module ins_fft
  import ins_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic                   read_test_en,
  input  logic                   w_tick,
  input  logic [15:0]            w_i,
  input  logic [15:0]            w_q,
  input  logic                   w_first,
  input  logic [DESC_W-1:0]      w_desc,
  output logic                   f_tick,
  output logic [15:0]            f_i,
  output logic [15:0]            f_q,
  output logic                   f_first,
  output logic [DESC_W-1:0]      f_desc,
  output logic [10:0]            sat_event,
  input  logic [BIST_W-1:0]      bist_cmd,
  output logic [5:0]             bist_fail
);

  localparam int PAIRS = 5;
  localparam int STAGES = 11;

  // gated clocks
  logic [PAIRS:0] pair_clk;
  logic           delay_clk;
  logic           pair_enable;
  logic           delay_enable;
  logic           issued;
  logic           arrive;

  // input register
  logic [15:0]       in_i;
  logic [15:0]       in_q;
  logic              in_first;
  logic              in_real;
  logic [10:0]       in_scale;
  logic [10:0]       in_count;
  logic [10:0]       in_position;
  logic [DESC_W-1:0] desc_hold;

  // stage streams: index s is the input of stage s, index 11 the FFT result
  logic [15:0] stage_i [STAGES+1];
  logic [15:0] stage_q [STAGES+1];
  logic        stage_first [STAGES+1];
  logic        stage_real [STAGES+1];
  logic [10:0] stage_scale [STAGES+1];

  // type II outputs into the twiddles
  logic [15:0] twiddle_in_i [PAIRS];
  logic [15:0] twiddle_in_q [PAIRS];
  logic        twiddle_in_first [PAIRS];
  logic        twiddle_in_real [PAIRS];
  logic [10:0] twiddle_in_scale [PAIRS];

  // feedback delays and clamps
  logic [31:0]       delay_in [STAGES];
  logic [31:0]       delay_out [STAGES];
  logic [STAGES-1:0] stage_clamp;
  logic [PAIRS-1:0]  twiddle_clamp;
  logic [STAGES-1:0] clamp;

  // Keep every gate open while reset is asserted, so the flops behind them
  // see clock edges in reset and reach their reset values even when rst_n
  // never falls (a start with rst_n already low). rst_n is a clk-domain flop
  // output, so it is a clean gate enable.
  assign pair_enable = w_tick || !rst_n;
  assign delay_enable = w_tick || arrive || !rst_n;

  // clock gates: one per stage pair and one for the last stage and output,
  // all enabled by the tick, and one for the SRAM read-ahead, which also
  // needs a clock when a read word arrives between ticks
  for (genvar g = 0; g <= PAIRS; g++) begin : g_pair_gate
    ins_clock_gate u_gate (
      .clk     (clk),
      .enable  (pair_enable),
      .test_en (test_en),
      .gclk    (pair_clk[g])
    );
  end

  ins_clock_gate u_delay_gate (
    .clk     (clk),
    .enable  (delay_enable),
    .test_en (test_en),
    .gclk    (delay_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      arrive <= 1'b0;
    end else begin
      issued <= w_tick;
      arrive <= issued;
    end
  end

  // input register and descriptor capture at the frame's last tick
  assign in_position = w_first ? '0 : in_count;

  always_ff @(posedge pair_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      in_i <= '0;
      in_q <= '0;
      in_first <= 1'b0;
      in_real <= 1'b0;
      in_scale <= '0;
      in_count <= '0;
      desc_hold <= '0;
    end else begin
      in_i <= w_i;
      in_q <= w_q;
      in_first <= w_first;
      in_real <= w_desc[DESC_REAL];
      in_scale <= w_desc[DESC_SCALE_LSB +: 11];
      in_count <= in_position + 1'b1;
      if (in_position == 11'd2047) begin
        desc_hold <= w_desc;
      end
    end
  end

  assign stage_i[0] = in_i;
  assign stage_q[0] = in_q;
  assign stage_first[0] = in_first;
  assign stage_real[0] = in_real;
  assign stage_scale[0] = in_scale;

  // stage pairs
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair

    ins_fft_bf2i #(
      .STAGE (2 * k),
      .LEN   (2048 >> (2 * k))
    ) u_bf2i (
      .clk       (pair_clk[k]),
      .rst_n     (rst_n),
      .in_i      (stage_i[2*k]),
      .in_q      (stage_q[2*k]),
      .in_first  (stage_first[2*k]),
      .in_real   (stage_real[2*k]),
      .in_scale  (stage_scale[2*k]),
      .delay_out (delay_out[2*k]),
      .delay_in  (delay_in[2*k]),
      .out_i     (stage_i[2*k+1]),
      .out_q     (stage_q[2*k+1]),
      .out_first (stage_first[2*k+1]),
      .out_real  (stage_real[2*k+1]),
      .out_scale (stage_scale[2*k+1]),
      .clamp     (stage_clamp[2*k])
    );

    ins_fft_bf2ii #(
      .STAGE (2 * k + 1),
      .LEN   (2048 >> (2 * k))
    ) u_bf2ii (
      .clk       (pair_clk[k]),
      .rst_n     (rst_n),
      .in_i      (stage_i[2*k+1]),
      .in_q      (stage_q[2*k+1]),
      .in_first  (stage_first[2*k+1]),
      .in_real   (stage_real[2*k+1]),
      .in_scale  (stage_scale[2*k+1]),
      .delay_out (delay_out[2*k+1]),
      .delay_in  (delay_in[2*k+1]),
      .out_i     (twiddle_in_i[k]),
      .out_q     (twiddle_in_q[k]),
      .out_first (twiddle_in_first[k]),
      .out_real  (twiddle_in_real[k]),
      .out_scale (twiddle_in_scale[k]),
      .clamp     (stage_clamp[2*k+1])
    );

    ins_fft_twiddle #(
      .PAIR (k)
    ) u_twiddle (
      .clk       (pair_clk[k]),
      .rst_n     (rst_n),
      .in_i      (twiddle_in_i[k]),
      .in_q      (twiddle_in_q[k]),
      .in_first  (twiddle_in_first[k]),
      .in_real   (twiddle_in_real[k]),
      .in_scale  (twiddle_in_scale[k]),
      .out_i     (stage_i[2*k+2]),
      .out_q     (stage_q[2*k+2]),
      .out_first (stage_first[2*k+2]),
      .out_real  (stage_real[2*k+2]),
      .out_scale (stage_scale[2*k+2]),
      .clamp     (twiddle_clamp[k])
    );

  end

  // last stage, neighbours
  ins_fft_bf2i #(
    .STAGE (10),
    .LEN   (2)
  ) u_bf2i_last (
    .clk       (pair_clk[PAIRS]),
    .rst_n     (rst_n),
    .in_i      (stage_i[10]),
    .in_q      (stage_q[10]),
    .in_first  (stage_first[10]),
    .in_real   (stage_real[10]),
    .in_scale  (stage_scale[10]),
    .delay_out (delay_out[10]),
    .delay_in  (delay_in[10]),
    .out_i     (stage_i[11]),
    .out_q     (stage_q[11]),
    .out_first (stage_first[11]),
    .out_real  (stage_real[11]),
    .out_scale (stage_scale[11]),
    .clamp     (stage_clamp[10])
  );

  // SRAM delays: 1024 as two 512-word lines in series, then 512, 256, 128, 64
  logic [31:0] delay_mid;
  logic [5:0]  mem_wr_en;
  logic [8:0]  mem_wr_addr [6];
  logic [31:0] mem_wr_data [6];
  logic [5:0]  mem_rd_en;
  logic [8:0]  mem_rd_addr [6];
  logic [31:0] mem_rd_data [6];

  ins_fft_delay_sram #(
    .DEPTH (512),
    .WORDS (512)
  ) u_line1024_a (
    .clk     (delay_clk),
    .rst_n   (rst_n),
    .tick    (w_tick),
    .arrive  (arrive),
    .din     (delay_in[0]),
    .dout    (delay_mid),
    .wr_en   (mem_wr_en[0]),
    .wr_addr (mem_wr_addr[0]),
    .wr_data (mem_wr_data[0]),
    .rd_en   (mem_rd_en[0]),
    .rd_addr (mem_rd_addr[0]),
    .rd_data (mem_rd_data[0])
  );

  ins_fft_delay_sram #(
    .DEPTH (512),
    .WORDS (512)
  ) u_line1024_b (
    .clk     (delay_clk),
    .rst_n   (rst_n),
    .tick    (w_tick),
    .arrive  (arrive),
    .din     (delay_mid),
    .dout    (delay_out[0]),
    .wr_en   (mem_wr_en[1]),
    .wr_addr (mem_wr_addr[1]),
    .wr_data (mem_wr_data[1]),
    .rd_en   (mem_rd_en[1]),
    .rd_addr (mem_rd_addr[1]),
    .rd_data (mem_rd_data[1])
  );

  ins_fft_delay_sram #(
    .DEPTH (512),
    .WORDS (512)
  ) u_line512 (
    .clk     (delay_clk),
    .rst_n   (rst_n),
    .tick    (w_tick),
    .arrive  (arrive),
    .din     (delay_in[1]),
    .dout    (delay_out[1]),
    .wr_en   (mem_wr_en[2]),
    .wr_addr (mem_wr_addr[2]),
    .wr_data (mem_wr_data[2]),
    .rd_en   (mem_rd_en[2]),
    .rd_addr (mem_rd_addr[2]),
    .rd_data (mem_rd_data[2])
  );

  ins_fft_delay_sram #(
    .DEPTH (256),
    .WORDS (256)
  ) u_line256 (
    .clk     (delay_clk),
    .rst_n   (rst_n),
    .tick    (w_tick),
    .arrive  (arrive),
    .din     (delay_in[2]),
    .dout    (delay_out[2]),
    .wr_en   (mem_wr_en[3]),
    .wr_addr (mem_wr_addr[3][7:0]),
    .wr_data (mem_wr_data[3]),
    .rd_en   (mem_rd_en[3]),
    .rd_addr (mem_rd_addr[3][7:0]),
    .rd_data (mem_rd_data[3])
  );

  ins_fft_delay_sram #(
    .DEPTH (128),
    .WORDS (256)
  ) u_line128 (
    .clk     (delay_clk),
    .rst_n   (rst_n),
    .tick    (w_tick),
    .arrive  (arrive),
    .din     (delay_in[3]),
    .dout    (delay_out[3]),
    .wr_en   (mem_wr_en[4]),
    .wr_addr (mem_wr_addr[4][7:0]),
    .wr_data (mem_wr_data[4]),
    .rd_en   (mem_rd_en[4]),
    .rd_addr (mem_rd_addr[4][7:0]),
    .rd_data (mem_rd_data[4])
  );

  ins_fft_delay_sram #(
    .DEPTH (64),
    .WORDS (256)
  ) u_line64 (
    .clk     (delay_clk),
    .rst_n   (rst_n),
    .tick    (w_tick),
    .arrive  (arrive),
    .din     (delay_in[4]),
    .dout    (delay_out[4]),
    .wr_en   (mem_wr_en[5]),
    .wr_addr (mem_wr_addr[5][7:0]),
    .wr_data (mem_wr_data[5]),
    .rd_en   (mem_rd_en[5]),
    .rd_addr (mem_rd_addr[5][7:0]),
    .rd_data (mem_rd_data[5])
  );

  // the 256-word macros leave address bit 8 unused
  for (genvar m = 3; m < 6; m++) begin : g_short_addr
    assign mem_wr_addr[m][8] = 1'b0;
    assign mem_rd_addr[m][8] = 1'b0;
  end

  ins_sram_2p #(
    .WORDS (512),
    .BITS  (32)
  ) u_delay1024_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (read_test_en),
    .wr_en     (mem_wr_en[0]),
    .wr_addr   (mem_wr_addr[0]),
    .wr_data   (mem_wr_data[0]),
    .rd_en     (mem_rd_en[0]),
    .rd_addr   (mem_rd_addr[0]),
    .rd_data   (mem_rd_data[0]),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail[0])
  );

  ins_sram_2p #(
    .WORDS (512),
    .BITS  (32)
  ) u_delay1024_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (read_test_en),
    .wr_en     (mem_wr_en[1]),
    .wr_addr   (mem_wr_addr[1]),
    .wr_data   (mem_wr_data[1]),
    .rd_en     (mem_rd_en[1]),
    .rd_addr   (mem_rd_addr[1]),
    .rd_data   (mem_rd_data[1]),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail[1])
  );

  ins_sram_2p #(
    .WORDS (512),
    .BITS  (32)
  ) u_delay512 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (read_test_en),
    .wr_en     (mem_wr_en[2]),
    .wr_addr   (mem_wr_addr[2]),
    .wr_data   (mem_wr_data[2]),
    .rd_en     (mem_rd_en[2]),
    .rd_addr   (mem_rd_addr[2]),
    .rd_data   (mem_rd_data[2]),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail[2])
  );

  ins_sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_delay256 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (read_test_en),
    .wr_en     (mem_wr_en[3]),
    .wr_addr   (mem_wr_addr[3][7:0]),
    .wr_data   (mem_wr_data[3]),
    .rd_en     (mem_rd_en[3]),
    .rd_addr   (mem_rd_addr[3][7:0]),
    .rd_data   (mem_rd_data[3]),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail[3])
  );

  ins_sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_delay128 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (read_test_en),
    .wr_en     (mem_wr_en[4]),
    .wr_addr   (mem_wr_addr[4][7:0]),
    .wr_data   (mem_wr_data[4]),
    .rd_en     (mem_rd_en[4]),
    .rd_addr   (mem_rd_addr[4][7:0]),
    .rd_data   (mem_rd_data[4]),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail[4])
  );

  ins_sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_delay64 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (read_test_en),
    .wr_en     (mem_wr_en[5]),
    .wr_addr   (mem_wr_addr[5][7:0]),
    .wr_data   (mem_wr_data[5]),
    .rd_en     (mem_rd_en[5]),
    .rd_addr   (mem_rd_addr[5][7:0]),
    .rd_data   (mem_rd_data[5]),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail[5])
  );

  // register delays of stages 5 to 10
  for (genvar s = 5; s < STAGES; s++) begin : g_short_line
    ins_fft_delay_reg #(
      .DEPTH (1024 >> s),
      .BITS  (32)
    ) u_line (
      .clk   (pair_clk[s / 2]),
      .rst_n (rst_n),
      .din   (delay_in[s]),
      .dout  (delay_out[s])
    );
  end

  // clamp flags, one per stage
  always_comb begin
    clamp = stage_clamp;
    for (int k = 0; k < PAIRS; k++) begin
      clamp[2*k+1] = stage_clamp[2*k+1] || twiddle_clamp[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_event <= '0;
      f_tick <= 1'b0;
      f_first <= 1'b0;
    end else begin
      sat_event <= w_tick ? clamp : '0;
      f_tick <= w_tick;
      f_first <= w_tick && stage_first[STAGES];
    end
  end

  // output
  always_ff @(posedge pair_clk[PAIRS] or negedge rst_n) begin
    if (!rst_n) begin
      f_i <= '0;
      f_q <= '0;
      f_desc <= '0;
    end else begin
      f_i <= stage_i[STAGES];
      f_q <= stage_q[STAGES];
      if (stage_first[STAGES]) begin
        f_desc <= desc_hold;
      end
    end
  end

endmodule
