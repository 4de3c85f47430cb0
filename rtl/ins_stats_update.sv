// Statistics update pipeline
//
// One pipeline serves the four banks, because bins arrive in natural order
// and at most one a cycle. A bin enters with the one-hot select of the bank
// that reads its word, the word comes back two cycles later and the result
// (deviation and persistence test) leaves eight cycles after entry. The
// updated word goes back to its bank one cycle after the result.
//
// A clear sweep drops a bin's result when it starts within the first six
// cycles, and its write-back when it starts at any time before the write.
module ins_stats_update
  import ins_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic                   sweep,
  input  logic [3:0]             cfg_mean_shift,
  input  logic [3:0]             cfg_var_shift,
  input  logic [7:0]             cfg_erase_k2,
  input  logic [7:0]             cfg_pers_limit,
  input  logic [BANKS-1:0]       in_select,
  input  logic [8:0]             in_word,
  input  logic [31:0]            in_power,
  input  logic                   in_pers_hit,
  input  logic                   in_warm,
  input  logic [BANKS-1:0][63:0] read_mv,
  input  logic [BANKS-1:0][31:0] read_pp,
  output logic                   out_valid,
  output logic                   out_dev,
  output logic                   out_pers_ok,
  output logic [BANKS-1:0]       wb_load,
  output logic [8:0]             wb_word,
  output logic [63:0]            wb_mv,
  output logic [31:0]            wb_pp
);

  logic gclk;
  logic gate_enable;
  logic in_valid;

  assign in_valid = |in_select;

  // settings
  logic [3:0] mean_shift;
  logic [3:0] var_shift;
  logic [7:0] erase_k2;
  logic [7:0] pers_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_shift <= '0;
      var_shift <= '0;
      erase_k2 <= '0;
      pers_limit <= '0;
    end else begin
      mean_shift <= cfg_mean_shift;
      var_shift <= cfg_var_shift;
      erase_k2 <= cfg_erase_k2;
      pers_limit <= cfg_pers_limit;
    end
  end

  // stages 1 and 2, waiting for the read
  logic             valid1;
  logic [BANKS-1:0] select1;
  logic [8:0]       word1;
  logic [31:0]      power1;
  logic             pers_hit1;
  logic             warm1;
  logic             valid2;
  logic [BANKS-1:0] select2;
  logic [8:0]       word2;
  logic [31:0]      power2;
  logic             pers_hit2;
  logic             warm2;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      select1 <= '0;
      word1 <= '0;
      power1 <= '0;
      pers_hit1 <= 1'b0;
      warm1 <= 1'b0;
      valid2 <= 1'b0;
      select2 <= '0;
      word2 <= '0;
      power2 <= '0;
      pers_hit2 <= 1'b0;
      warm2 <= 1'b0;
    end else begin
      valid1 <= in_valid & ~sweep;
      if (in_valid) begin
        select1 <= in_select;
        word1 <= in_word;
        power1 <= in_power;
        pers_hit1 <= in_pers_hit;
        warm1 <= in_warm;
      end
      valid2 <= valid1 & ~sweep;
      if (valid1) begin
        select2 <= select1;
        word2 <= word1;
        power2 <= power1;
        pers_hit2 <= pers_hit1;
        warm2 <= warm1;
      end
    end
  end

  // stage 3: read word of the selected bank
  logic [63:0] selected_mv;
  logic [31:0] selected_pp;

  always_comb begin
    selected_mv = '0;
    selected_pp = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected_mv = selected_mv | (read_mv[b] & {64{select2[b]}});
      selected_pp = selected_pp | (read_pp[b] & {32{select2[b]}});
    end
  end

  logic             valid3;
  logic [BANKS-1:0] select3;
  logic [8:0]       word3;
  logic [31:0]      power3;
  logic             pers_hit3;
  logic             warm3;
  logic [31:0]      m3;
  logic [31:0]      v3;
  logic [23:0]      pk3;
  logic [7:0]       pers3;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      select3 <= '0;
      word3 <= '0;
      power3 <= '0;
      pers_hit3 <= 1'b0;
      warm3 <= 1'b0;
      m3 <= '0;
      v3 <= '0;
      pk3 <= '0;
      pers3 <= '0;
    end else begin
      valid3 <= valid2 & ~sweep;
      if (valid2) begin
        select3 <= select2;
        word3 <= word2;
        power3 <= power2;
        pers_hit3 <= pers_hit2;
        warm3 <= warm2;
        m3 <= selected_mv[31:0];
        v3 <= selected_mv[63:32];
        pk3 <= selected_pp[23:0];
        pers3 <= selected_pp[31:24];
      end
    end
  end

  // Stage 4: difference and its magnitude, K2 * V in two halves, peak and
  // persistence. Only |d| < 2^24 needs a square, because (d * d) >> 16
  // saturates at 2^32 - 1 beyond it.
  logic [23:0] pk_decayed;
  logic [23:0] pk_power;
  logic [7:0]  pers_next;
  logic [32:0] magnitude;

  assign pk_decayed = pk3 - (pk3 >> 8);
  assign pk_power = power3[31] ? 24'hFF_FFFF : power3[30:7];
  assign pers_next = pers_hit3 ? ((&pers3) ? pers3 : pers3 + 8'd1) : 8'd0;
  assign magnitude = (power3 >= m3) ? {1'b0, power3 - m3} : {1'b0, m3 - power3};

  logic               valid4;
  logic [BANKS-1:0]   select4;
  logic [8:0]         word4;
  logic               warm4;
  logic signed [32:0] diff4;
  logic               small4;
  logic [23:0]        magnitude4;
  logic [23:0]        kv_high4;
  logic [23:0]        kv_low4;
  logic [31:0]        v4;
  logic [31:0]        m4;
  logic [23:0]        pk4;
  logic [7:0]         pers4;
  logic               pers_ok4;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      select4 <= '0;
      word4 <= '0;
      warm4 <= 1'b0;
      diff4 <= '0;
      small4 <= 1'b0;
      magnitude4 <= '0;
      kv_high4 <= '0;
      kv_low4 <= '0;
      v4 <= '0;
      m4 <= '0;
      pk4 <= '0;
      pers4 <= '0;
      pers_ok4 <= 1'b0;
    end else begin
      valid4 <= valid3 & ~sweep;
      if (valid3) begin
        select4 <= select3;
        word4 <= word3;
        warm4 <= warm3;
        diff4 <= $signed({1'b0, power3}) - $signed({1'b0, m3});
        small4 <= magnitude[32:24] == '0;
        magnitude4 <= magnitude[23:0];
        kv_high4 <= erase_k2 * v3[31:16];
        kv_low4 <= erase_k2 * v3[15:0];
        v4 <= v3;
        m4 <= m3;
        pk4 <= (pk_power > pk_decayed) ? pk_power : pk_decayed;
        pers4 <= pers_next;
        pers_ok4 <= pers_next >= pers_limit;
      end
    end
  end

  // Stage 5: byte products of |d| = a2 * 2^16 + a1 * 2^8 + a0, the mean step
  // and K2 * V.
  logic [7:0] byte2;
  logic [7:0] byte1;
  logic [7:0] byte0;

  assign byte2 = magnitude4[23:16];
  assign byte1 = magnitude4[15:8];
  assign byte0 = magnitude4[7:0];

  logic               valid5;
  logic [BANKS-1:0]   select5;
  logic [8:0]         word5;
  logic               warm5;
  logic               small5;
  logic [15:0]        product22;
  logic [15:0]        product21;
  logic [15:0]        product20;
  logic [15:0]        product11;
  logic [15:0]        product10;
  logic [15:0]        product00;
  logic signed [32:0] mean_step5;
  logic [39:0]        kv5;
  logic [31:0]        v5;
  logic [31:0]        m5;
  logic [23:0]        pk5;
  logic [7:0]         pers5;
  logic               pers_ok5;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      select5 <= '0;
      word5 <= '0;
      warm5 <= 1'b0;
      small5 <= 1'b0;
      product22 <= '0;
      product21 <= '0;
      product20 <= '0;
      product11 <= '0;
      product10 <= '0;
      product00 <= '0;
      mean_step5 <= '0;
      kv5 <= '0;
      v5 <= '0;
      m5 <= '0;
      pk5 <= '0;
      pers5 <= '0;
      pers_ok5 <= 1'b0;
    end else begin
      valid5 <= valid4 & ~sweep;
      if (valid4) begin
        select5 <= select4;
        word5 <= word4;
        warm5 <= warm4;
        small5 <= small4;
        product22 <= byte2 * byte2;
        product21 <= byte2 * byte1;
        product20 <= byte2 * byte0;
        product11 <= byte1 * byte1;
        product10 <= byte1 * byte0;
        product00 <= byte0 * byte0;
        mean_step5 <= diff4 >>> mean_shift;
        kv5 <= {kv_high4 + 24'(kv_low4[23:16]), kv_low4[15:0]};
        v5 <= v4;
        m5 <= m4;
        pk5 <= pk4;
        pers5 <= pers4;
        pers_ok5 <= pers_ok4;
      end
    end
  end

  // Stage 6: three partial sums, d^2 = high * 2^24 + middle * 2^16 + low,
  // and the new mean. Only the part of low above bit 16 is kept.
  logic [9:0] low_carry;

  assign low_carry = 10'(((26'(product10) << 9) + 26'(product00)) >> 16);

  logic             valid6;
  logic [BANKS-1:0] select6;
  logic [8:0]       word6;
  logic             warm6;
  logic             small6;
  logic [23:0]      high6;
  logic [17:0]      middle6;
  logic [9:0]       low6;
  logic [39:0]      kv6;
  logic [31:0]      v6;
  logic [31:0]      m6;
  logic [23:0]      pk6;
  logic [7:0]       pers6;
  logic             pers_ok6;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
      select6 <= '0;
      word6 <= '0;
      warm6 <= 1'b0;
      small6 <= 1'b0;
      high6 <= '0;
      middle6 <= '0;
      low6 <= '0;
      kv6 <= '0;
      v6 <= '0;
      m6 <= '0;
      pk6 <= '0;
      pers6 <= '0;
      pers_ok6 <= 1'b0;
    end else begin
      valid6 <= valid5 & ~sweep;
      if (valid5) begin
        select6 <= select5;
        word6 <= word5;
        warm6 <= warm5;
        small6 <= small5;
        high6 <= (24'(product22) << 8) + (24'(product21) << 1);
        middle6 <= (18'(product20) << 1) + 18'(product11);
        low6 <= low_carry;
        kv6 <= kv5;
        v6 <= v5;
        m6 <= 32'($signed({1'b0, m5}) + mean_step5);
        pk6 <= pk5;
        pers6 <= pers5;
        pers_ok6 <= pers_ok5;
      end
    end
  end

  // stage 7: d2
  logic [31:0] square_shifted;

  assign square_shifted = {high6, 8'b0} + 32'(middle6) + 32'(low6);

  logic             valid7;
  logic             write7;
  logic [BANKS-1:0] select7;
  logic [8:0]       word7;
  logic             warm7;
  logic [31:0]      d2_7;
  logic [39:0]      kv7;
  logic [31:0]      v7;
  logic [31:0]      m7;
  logic [23:0]      pk7;
  logic [7:0]       pers7;
  logic             pers_ok7;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
      write7 <= 1'b0;
      select7 <= '0;
      word7 <= '0;
      warm7 <= 1'b0;
      d2_7 <= '0;
      kv7 <= '0;
      v7 <= '0;
      m7 <= '0;
      pk7 <= '0;
      pers7 <= '0;
      pers_ok7 <= 1'b0;
    end else begin
      valid7 <= valid6;
      write7 <= valid6 & ~sweep;
      if (valid6) begin
        select7 <= select6;
        word7 <= word6;
        warm7 <= warm6;
        d2_7 <= small6 ? square_shifted : 32'hFFFF_FFFF;
        kv7 <= kv6;
        v7 <= v6;
        m7 <= m6;
        pk7 <= pk6;
        pers7 <= pers6;
        pers_ok7 <= pers_ok6;
      end
    end
  end

  // Stage 8: deviation test and variance step, result out. The result
  // registers follow valid7 every cycle so that they read 0 between bins.
  logic               valid8;
  logic               write8;
  logic [BANKS-1:0]   select8;
  logic [8:0]         word8;
  logic signed [32:0] var_diff8;
  logic [31:0]        v8;
  logic [31:0]        m8;
  logic [23:0]        pk8;
  logic [7:0]         pers8;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid8 <= 1'b0;
      write8 <= 1'b0;
      select8 <= '0;
      word8 <= '0;
      var_diff8 <= '0;
      v8 <= '0;
      m8 <= '0;
      pk8 <= '0;
      pers8 <= '0;
      out_dev <= 1'b0;
      out_pers_ok <= 1'b0;
    end else begin
      valid8 <= valid7;
      write8 <= write7 & ~sweep;
      out_dev <= valid7 & warm7 & ({6'b0, d2_7, 2'b00} > kv7);
      out_pers_ok <= valid7 & pers_ok7;
      if (valid7) begin
        select8 <= select7;
        word8 <= word7;
        var_diff8 <= $signed({1'b0, d2_7}) - $signed({1'b0, v7});
        v8 <= v7;
        m8 <= m7;
        pk8 <= pk7;
        pers8 <= pers7;
      end
    end
  end

  assign out_valid = valid8;

  // stage 9: new variance, word back to its bank
  logic signed [32:0] var_step;

  assign var_step = var_diff8 >>> var_shift;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wb_load <= '0;
      wb_word <= '0;
      wb_mv <= '0;
      wb_pp <= '0;
    end else begin
      wb_load <= (write8 & ~sweep) ? select8 : '0;
      if (write8) begin
        wb_word <= word8;
        wb_mv <= {32'($signed({1'b0, v8}) + var_step), m8};
        wb_pp <= {pers8, pk8};
      end
    end
  end

  // clock gate
  // open during reset, so the gated flops take their reset even without a
  // falling reset edge
  assign gate_enable = in_valid | valid1 | valid2 | valid3 | valid4 | valid5 | valid6 | valid7 | valid8 | write7 | write8 | (|wb_load) | !rst_n;

  ins_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

endmodule
