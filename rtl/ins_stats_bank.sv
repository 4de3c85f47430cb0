// Statistics bank
//
// Holds {V, M} and {pers, PK} for every fourth bin in two single-port macros
// and runs the read, update and write-back of one bin. The result (deviation
// and persistence test) leaves exactly six cycles after the bin arrives. A
// bin arrives at most every four cycles and a word is read again only a frame
// later, so one write-back register is enough. It is written in the first
// cycle without a read.
module ins_stats_bank
  import ins_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              in_valid,
  input  logic [8:0]        in_word,
  input  logic [31:0]       in_power,
  input  logic              in_pers_hit,
  input  logic              in_warm,
  input  logic [3:0]        cfg_mean_shift,
  input  logic [3:0]        cfg_var_shift,
  input  logic [7:0]        cfg_erase_k2,
  input  logic [7:0]        cfg_pers_limit,
  input  logic              sweep,
  input  logic [8:0]        sweep_word,
  output logic              out_valid,
  output logic              out_dev,
  output logic              out_pers_ok,
  input  logic [BIST_W-1:0] bist_cmd,
  output logic              bist_fail_mv,
  output logic              bist_fail_pp
);

  logic gclk;
  logic gate_enable;

  // macro ports
  logic        mem_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [63:0] mv_wdata;
  logic [31:0] pp_wdata;
  logic [63:0] mv_rdata;
  logic [31:0] pp_rdata;

  // write-back
  logic        wb_valid;
  logic [8:0]  wb_word;
  logic [31:0] wb_v;
  logic [31:0] wb_m;
  logic [7:0]  wb_pers;
  logic [23:0] wb_pk;
  logic        wb_issue;

  assign wb_issue = wb_valid & ~in_valid & ~sweep;

  always_comb begin
    mem_en = in_valid | wb_valid | sweep;
    mem_we = sweep | ~in_valid;
    mem_addr = in_word;
    mv_wdata = {wb_v, wb_m};
    pp_wdata = {wb_pers, wb_pk};
    if (sweep) begin
      mem_addr = sweep_word;
      mv_wdata = '0;
      pp_wdata = '0;
    end else if (!in_valid) begin
      mem_addr = wb_word;
    end
  end

  ins_sram_1p #(.WORDS(512), .BITS(64)) u_mv (
    .clk       (clk),
    .rst_n     (rst_n),
    .en        (mem_en),
    .we        (mem_we),
    .addr      (mem_addr),
    .wdata     (mv_wdata),
    .rdata     (mv_rdata),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail_mv)
  );

  ins_sram_1p #(.WORDS(512), .BITS(32)) u_pp (
    .clk       (clk),
    .rst_n     (rst_n),
    .en        (mem_en),
    .we        (mem_we),
    .addr      (mem_addr),
    .wdata     (pp_wdata),
    .rdata     (pp_rdata),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail_pp)
  );

  // stages 1 and 2, waiting for the read
  logic        valid1;
  logic [8:0]  word1;
  logic [31:0] power1;
  logic        pers_hit1;
  logic        warm1;
  logic        valid2;
  logic [8:0]  word2;
  logic [31:0] power2;
  logic        pers_hit2;
  logic        warm2;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      word1 <= '0;
      power1 <= '0;
      pers_hit1 <= 1'b0;
      warm1 <= 1'b0;
      valid2 <= 1'b0;
      word2 <= '0;
      power2 <= '0;
      pers_hit2 <= 1'b0;
      warm2 <= 1'b0;
    end else begin
      valid1 <= in_valid & ~sweep;
      if (in_valid) begin
        word1 <= in_word;
        power1 <= in_power;
        pers_hit1 <= in_pers_hit;
        warm1 <= in_warm;
      end
      valid2 <= valid1 & ~sweep;
      if (valid1) begin
        word2 <= word1;
        power2 <= power1;
        pers_hit2 <= pers_hit1;
        warm2 <= warm1;
      end
    end
  end

  // stage 3: difference, K2 * V, peak and persistence
  logic [31:0]        read_m;
  logic [31:0]        read_v;
  logic [23:0]        read_pk;
  logic [7:0]         read_pers;
  logic [23:0]        pk_decayed;
  logic [23:0]        pk_power;
  logic [7:0]         pers_next;

  assign read_m = mv_rdata[31:0];
  assign read_v = mv_rdata[63:32];
  assign read_pk = pp_rdata[23:0];
  assign read_pers = pp_rdata[31:24];
  assign pk_decayed = read_pk - (read_pk >> 8);
  assign pk_power = power2[31] ? 24'hFF_FFFF : power2[30:7];
  assign pers_next = pers_hit2 ? ((&read_pers) ? read_pers : read_pers + 8'd1) : 8'd0;

  logic               valid3;
  logic [8:0]         word3;
  logic               warm3;
  logic signed [32:0] diff3;
  logic [39:0]        kv3;
  logic [31:0]        v3;
  logic [31:0]        m3;
  logic [23:0]        pk3;
  logic [7:0]         pers3;
  logic               pers_ok3;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      word3 <= '0;
      warm3 <= 1'b0;
      diff3 <= '0;
      kv3 <= '0;
      v3 <= '0;
      m3 <= '0;
      pk3 <= '0;
      pers3 <= '0;
      pers_ok3 <= 1'b0;
    end else begin
      valid3 <= valid2 & ~sweep;
      if (valid2) begin
        word3 <= word2;
        warm3 <= warm2;
        diff3 <= $signed({1'b0, power2}) - $signed({1'b0, read_m});
        kv3 <= cfg_erase_k2 * read_v;
        v3 <= read_v;
        m3 <= read_m;
        pk3 <= (pk_power > pk_decayed) ? pk_power : pk_decayed;
        pers3 <= pers_next;
        pers_ok3 <= pers_next >= cfg_pers_limit;
      end
    end
  end

  // Stage 4: partial squares of d and the new mean. Only |d| < 2^24 needs a
  // product, because (d * d) >> 16 saturates at 2^32 - 1 beyond it. We split
  // d into a signed high half dh and an unsigned low half dl, so
  // d^2 = dh^2 * 2^24 + dh * dl * 2^13 + dl^2.
  logic                diff_small;
  logic signed [12:0]  diff_high;
  logic [11:0]         diff_low;
  logic signed [32:0]  mean_step;

  assign diff_small = (diff3[32:24] == 9'h000) | ((diff3[32:24] == 9'h1FF) & (diff3[23:0] != '0));
  assign diff_high = diff3[24:12];
  assign diff_low = diff3[11:0];
  assign mean_step = diff3 >>> cfg_mean_shift;

  logic               valid4;
  logic [8:0]         word4;
  logic               warm4;
  logic               small4;
  logic signed [25:0] high_high4;
  logic signed [25:0] high_low4;
  logic [23:0]        low_low4;
  logic [39:0]        kv4;
  logic [31:0]        v4;
  logic [31:0]        m4;
  logic [23:0]        pk4;
  logic [7:0]         pers4;
  logic               pers_ok4;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      word4 <= '0;
      warm4 <= 1'b0;
      small4 <= 1'b0;
      high_high4 <= '0;
      high_low4 <= '0;
      low_low4 <= '0;
      kv4 <= '0;
      v4 <= '0;
      m4 <= '0;
      pk4 <= '0;
      pers4 <= '0;
      pers_ok4 <= 1'b0;
    end else begin
      valid4 <= valid3 & ~sweep;
      if (valid3) begin
        word4 <= word3;
        warm4 <= warm3;
        small4 <= diff_small;
        high_high4 <= diff_high * diff_high;
        high_low4 <= diff_high * $signed({1'b0, diff_low});
        low_low4 <= diff_low * diff_low;
        kv4 <= kv3;
        v4 <= v3;
        m4 <= 32'($signed({1'b0, m3}) + mean_step);
        pk4 <= pk3;
        pers4 <= pers3;
        pers_ok4 <= pers_ok3;
      end
    end
  end

  // stage 5: d2
  logic [47:0] square;
  logic [31:0] d2_next;

  assign square = (48'(high_high4) << 24) + (48'(high_low4) << 13) + 48'(low_low4);
  assign d2_next = small4 ? 32'(square >> 16) : 32'hFFFF_FFFF;

  logic        valid5;
  logic [8:0]  word5;
  logic        warm5;
  logic [31:0] d2_5;
  logic [39:0] kv5;
  logic [31:0] v5;
  logic [31:0] m5;
  logic [23:0] pk5;
  logic [7:0]  pers5;
  logic        pers_ok5;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      word5 <= '0;
      warm5 <= 1'b0;
      d2_5 <= '0;
      kv5 <= '0;
      v5 <= '0;
      m5 <= '0;
      pk5 <= '0;
      pers5 <= '0;
      pers_ok5 <= 1'b0;
    end else begin
      valid5 <= valid4 & ~sweep;
      if (valid4) begin
        word5 <= word4;
        warm5 <= warm4;
        d2_5 <= d2_next;
        kv5 <= kv4;
        v5 <= v4;
        m5 <= m4;
        pk5 <= pk4;
        pers5 <= pers4;
        pers_ok5 <= pers_ok4;
      end
    end
  end

  // stage 6: deviation test and variance step, result out
  logic        valid6;
  logic [8:0]  word6;
  logic signed [32:0] var_diff6;
  logic [31:0] v6;
  logic [31:0] m6;
  logic [23:0] pk6;
  logic [7:0]  pers6;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
      word6 <= '0;
      var_diff6 <= '0;
      v6 <= '0;
      m6 <= '0;
      pk6 <= '0;
      pers6 <= '0;
      out_dev <= 1'b0;
      out_pers_ok <= 1'b0;
    end else begin
      valid6 <= valid5 & ~sweep;
      if (valid5) begin
        word6 <= word5;
        var_diff6 <= $signed({1'b0, d2_5}) - $signed({1'b0, v5});
        v6 <= v5;
        m6 <= m5;
        pk6 <= pk5;
        pers6 <= pers5;
        out_dev <= warm5 & ({6'b0, d2_5, 2'b00} > kv5);
        out_pers_ok <= pers_ok5;
      end
    end
  end

  assign out_valid = valid6;

  // stage 7: new variance into the write-back register
  logic signed [32:0] var_step;

  assign var_step = var_diff6 >>> cfg_var_shift;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_word <= '0;
      wb_v <= '0;
      wb_m <= '0;
      wb_pers <= '0;
      wb_pk <= '0;
    end else if (sweep) begin
      wb_valid <= 1'b0;
    end else if (valid6) begin
      wb_valid <= 1'b1;
      wb_word <= word6;
      wb_v <= 32'($signed({1'b0, v6}) + var_step);
      wb_m <= m6;
      wb_pers <= pers6;
      wb_pk <= pk6;
    end else if (wb_issue) begin
      wb_valid <= 1'b0;
    end
  end

  // clock gate
  assign gate_enable = in_valid | valid1 | valid2 | valid3 | valid4 | valid5 | valid6 | wb_valid | sweep;

  ins_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

endmodule
