// Symbol buffer
//
// Reorders each frame from the FFT's bit-reversed output order to natural bin
// order in place. At tick n we read address A(n), which holds bin n of the
// previous frame, and the sample of tick n is written to A(n) in the next
// cycle. A is the identity and the bit reversal in alternate frames. The
// descriptor, hit bit and bin floor are attached when bin 0 of a frame
// leaves, by which time the impulse decision for that frame is known.
module ins_symbuf
  import ins_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              read_test_en,
  input  logic              f_tick,
  input  logic [15:0]       f_i,
  input  logic [15:0]       f_q,
  input  logic              f_first,
  input  logic [DESC_W-1:0] f_desc,
  input  logic              d_valid,
  input  logic              d_hit,
  input  logic [31:0]       d_fb,
  output logic              b_valid,
  output logic [BIN_W-1:0]  b_bin,
  output logic [15:0]       b_i,
  output logic [15:0]       b_q,
  output logic [DESC_W-1:0] b_desc,
  input  logic [BIST_W-1:0] bist_cmd,
  output logic [3:0]        bist_fail
);

  function automatic logic [BIN_W-1:0] bit_reverse(input logic [BIN_W-1:0] value);
    logic [BIN_W-1:0] result;
    for (int k = 0; k < BIN_W; k++) begin
      result[k] = value[BIN_W-1-k];
    end
    return result;
  endfunction

  logic gclk;
  logic gate_enable;

  // tick position and address map
  logic             framed;
  logic             reversed;
  logic [BIN_W-1:0] position;
  logic             take_tick;
  logic [BIN_W-1:0] tick_position;
  logic             tick_reversed;
  logic [BIN_W-1:0] tick_address;

  assign take_tick = f_tick & (f_first | framed);
  assign tick_position = f_first ? '0 : position;
  assign tick_reversed = f_first ? ~reversed : reversed;
  assign tick_address = tick_reversed ? bit_reverse(tick_position) : tick_position;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      reversed <= 1'b1;
      position <= '0;
    end else if (take_tick) begin
      framed <= 1'b1;
      reversed <= tick_reversed;
      position <= tick_position + 1'b1;
    end
  end

  // Descriptors of the frame being written and of the frame being read out.
  // A frame is read out only when it went in (real or flush).
  logic              write_present;
  logic [DESC_W-1:0] write_desc;
  logic              read_enable;
  logic [DESC_W-1:0] read_desc;
  logic              tick_read;

  assign tick_read = f_first ? (write_present & (write_desc[DESC_REAL] | write_desc[DESC_FLUSH])) : read_enable;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_present <= 1'b0;
      write_desc <= '0;
      read_enable <= 1'b0;
      read_desc <= '0;
    end else if (take_tick && f_first) begin
      write_present <= 1'b1;
      write_desc <= f_desc;
      read_enable <= tick_read;
      read_desc <= write_desc;
    end
  end

  // write, one cycle after the read of the same address
  logic             write_valid;
  logic [BIN_W-1:0] write_address;
  logic [31:0]      write_data;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_valid <= take_tick;
      if (take_tick) begin
        write_address <= tick_address;
        write_data <= {f_i, f_q};
      end
    end
  end

  // macros
  logic [3:0]  read_bank;
  logic [3:0]  write_bank;
  logic [31:0] read_data [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_bank[k] = take_tick & tick_read & (tick_address[10:9] == 2'(k));
      write_bank[k] = write_valid & (write_address[10:9] == 2'(k));
    end
  end

  ins_sram_2p #(.WORDS(512), .BITS(32)) u_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (read_test_en),
    .wr_en     (write_bank[0]),
    .wr_addr   (write_address[8:0]),
    .wr_data   (write_data),
    .rd_en     (read_bank[0]),
    .rd_addr   (tick_address[8:0]),
    .rd_data   (read_data[0]),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail[0])
  );

  ins_sram_2p #(.WORDS(512), .BITS(32)) u_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (read_test_en),
    .wr_en     (write_bank[1]),
    .wr_addr   (write_address[8:0]),
    .wr_data   (write_data),
    .rd_en     (read_bank[1]),
    .rd_addr   (tick_address[8:0]),
    .rd_data   (read_data[1]),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail[1])
  );

  ins_sram_2p #(.WORDS(512), .BITS(32)) u_bank2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (read_test_en),
    .wr_en     (write_bank[2]),
    .wr_addr   (write_address[8:0]),
    .wr_data   (write_data),
    .rd_en     (read_bank[2]),
    .rd_addr   (tick_address[8:0]),
    .rd_data   (read_data[2]),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail[2])
  );

  ins_sram_2p #(.WORDS(512), .BITS(32)) u_bank3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (read_test_en),
    .wr_en     (write_bank[3]),
    .wr_addr   (write_address[8:0]),
    .wr_data   (write_data),
    .rd_en     (read_bank[3]),
    .rd_addr   (tick_address[8:0]),
    .rd_data   (read_data[3]),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail[3])
  );

  // read pipeline, matching the two-cycle macro read
  logic             read_valid [2];
  logic [BIN_W-1:0] read_bin [2];
  logic [1:0]       read_select [2];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        read_valid[k] <= 1'b0;
        read_bin[k] <= '0;
        read_select[k] <= '0;
      end
    end else begin
      read_valid[0] <= take_tick & tick_read;
      read_valid[1] <= read_valid[0];
      if (take_tick) begin
        read_bin[0] <= tick_position;
        read_select[0] <= tick_address[10:9];
      end
      read_bin[1] <= read_bin[0];
      read_select[1] <= read_select[0];
    end
  end

  // impulse decision of the last finished frame
  logic        decision_hit;
  logic [31:0] decision_fb;
  logic        frame_hit;
  logic [31:0] frame_fb;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      decision_hit <= 1'b0;
      decision_fb <= '0;
    end else if (d_valid) begin
      decision_hit <= d_hit;
      decision_fb <= d_fb;
    end
  end

  assign frame_hit = d_valid ? d_hit : decision_hit;
  assign frame_fb = d_valid ? d_fb : decision_fb;

  // bin output
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_bin <= '0;
      b_i <= '0;
      b_q <= '0;
      b_desc <= '0;
    end else begin
      b_valid <= read_valid[1];
      if (read_valid[1]) begin
        b_bin <= read_bin[1];
        {b_i, b_q} <= read_data[read_select[1]];
      end
      if (read_valid[1] && read_bin[1] == '0) begin
        b_desc <= read_desc;
        b_desc[DESC_HIT] <= frame_hit;
        b_desc[DESC_FB_LSB +: 32] <= frame_fb;
      end
    end
  end

  // clock gate
  // open during reset, so the gated flops take their reset even without a
  // falling reset edge
  assign gate_enable = f_tick | d_valid | write_valid | read_valid[0] | read_valid[1] | b_valid | !rst_n;

  ins_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

endmodule
