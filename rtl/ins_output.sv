// Output stage and ingress flags
//
// The ingress flag of every bin is kept in a 256x16 two-port macro, eight
// bins a word. Flag changes wait in a small table with their first frame. As
// a bin leaves, a change for that bin whose frame has come replaces the
// stored flag and leaves the table, and the word is written back once its
// last bin has left, so the macro never reads and writes one word together.
module ins_output
  import ins_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               read_test_en,
  input  logic               clear,
  output logic               sweep_busy,
  input  logic               o_valid,
  input  logic [BIN_W-1:0]   o_bin,
  input  logic [15:0]        o_i,
  input  logic [15:0]        o_q,
  input  logic               o_erasure,
  input  logic [FRAME_W-1:0] o_frame,
  input  logic               chg_valid,
  input  logic [BIN_W-1:0]   chg_bin,
  input  logic               chg_value,
  input  logic [FRAME_W-1:0] chg_frame,
  output logic [15:0]        out_i,
  output logic [15:0]        out_q,
  output logic [BIN_W-1:0]   out_bin,
  output logic               out_erasure,
  output logic               out_ingress,
  output logic               out_valid,
  input  logic [BIST_W-1:0]  bist_cmd,
  output logic               bist_fail
);

  // A change waits from its frame start until its bin of that frame leaves,
  // which is less than four frames. One tracker can change once a frame, so
  // four entries per tracker never fill up.
  localparam int PENDING = 4 * TRACKERS;

  // clear sweep
  logic       sweep;
  logic [7:0] sweep_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= 1'b0;
      sweep_word <= '0;
    end else if (clear) begin
      sweep <= 1'b1;
      sweep_word <= '0;
    end else if (sweep) begin
      sweep <= ~(&sweep_word);
      sweep_word <= sweep_word + 8'd1;
    end
  end

  assign sweep_busy = sweep;

  // pipeline, matching the two-cycle macro read
  typedef struct packed {
    logic               valid;
    logic [BIN_W-1:0]   bin;
    logic [15:0]        i;
    logic [15:0]        q;
    logic               erasure;
    logic [FRAME_W-1:0] frame;
  } bin_t;

  bin_t stage [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage[0] <= '0;
      stage[1] <= '0;
    end else begin
      stage[0].valid <= o_valid & ~clear;
      if (o_valid) begin
        stage[0].bin <= o_bin;
        stage[0].i <= o_i;
        stage[0].q <= o_q;
        stage[0].erasure <= o_erasure;
        stage[0].frame <= o_frame;
      end
      stage[1].valid <= stage[0].valid & ~clear;
      if (stage[0].valid) begin
        stage[1] <= stage[0];
      end
    end
  end

  // flag memory
  logic        read_enable;
  logic [15:0] read_data;
  logic        write_valid;
  logic [7:0]  write_word;
  logic [15:0] write_data;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [15:0] memory_data;

  assign read_enable = o_valid & (o_bin[2:0] == 3'd0) & ~sweep;
  assign memory_write = sweep | write_valid;
  assign memory_address = sweep ? sweep_word : write_word;
  assign memory_data = sweep ? '0 : write_data;

  ins_sram_2p #(.WORDS(256), .BITS(16)) u_flags (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (read_test_en),
    .wr_en     (memory_write),
    .wr_addr   (memory_address),
    .wr_data   (memory_data),
    .rd_en     (read_enable),
    .rd_addr   (o_bin[10:3]),
    .rd_data   (read_data),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail)
  );

  // pending changes
  logic                    pending_clk;
  logic                    pending_enable;
  logic [PENDING-1:0]      pending_valid;
  logic [BIN_W-1:0]        pending_bin [PENDING];
  logic [PENDING-1:0]      pending_value;
  logic [FRAME_W-1:0]      pending_frame [PENDING];
  logic [PENDING-1:0]      due;
  logic [PENDING-1:0]      due_value;
  logic [FRAME_W-1:0]      age [PENDING];
  logic [PENDING-1:0]      empty;
  logic [PENDING-1:0]      slot;

  // A change is due when the bin's frame is at or after the change's frame.
  always_comb begin
    for (int e = 0; e < PENDING; e++) begin
      age[e] = stage[1].frame - pending_frame[e];
      due[e] = stage[1].valid & pending_valid[e] & (pending_bin[e] == stage[1].bin) & ~age[e][FRAME_W-1];
      due_value[e] = due[e] & pending_value[e];
    end
  end

  assign empty = ~pending_valid;
  assign slot = empty & (~empty + 1'b1);

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
      for (int e = 0; e < PENDING; e++) begin
        pending_bin[e] <= '0;
        pending_value[e] <= 1'b0;
        pending_frame[e] <= '0;
      end
    end else if (clear) begin
      pending_valid <= '0;
    end else begin
      for (int e = 0; e < PENDING; e++) begin
        if (chg_valid && slot[e]) begin
          pending_valid[e] <= 1'b1;
          pending_bin[e] <= chg_bin;
          pending_value[e] <= chg_value;
          pending_frame[e] <= chg_frame;
        end else if (due[e]) begin
          pending_valid[e] <= 1'b0;
        end
      end
    end
  end

  // open during reset, so the gated flops take their reset even without a
  // falling reset edge
  assign pending_enable = chg_valid | clear | (|due) | !rst_n;

  ins_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (pending_enable),
    .test_en (test_en),
    .gclk    (pending_clk)
  );

  pending_room : assert property (@(posedge clk) disable iff (!rst_n) chg_valid |-> (|empty));

  // Flag of the leaving bin. Only one change per bin can be due at a time
  // while every frame passes here; should two be due, the start wins.
  logic [15:0] word;
  logic [15:0] word_hold;
  logic [2:0]  position;
  logic        stored;
  logic        flag;
  logic [6:0]  flags_hold;
  logic [15:0] word_next;

  assign position = stage[1].bin[2:0];
  assign word = (position == 3'd0) ? read_data : word_hold;
  assign stored = word[{position, 1'b0}];
  assign flag = (|due) ? (|due_value) : stored;

  always_comb begin
    word_next = '0;
    for (int k = 0; k < 7; k++) begin
      word_next[2*k] = flags_hold[k];
    end
    word_next[14] = flag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_hold <= '0;
      flags_hold <= '0;
      write_valid <= 1'b0;
      write_word <= '0;
      write_data <= '0;
    end else begin
      write_valid <= stage[1].valid & (position == 3'd7) & ~clear;
      if (stage[1].valid) begin
        word_hold <= word;
        if (position != 3'd7) begin
          flags_hold[position] <= flag;
        end
        write_word <= stage[1].bin[10:3];
        write_data <= word_next;
      end
    end
  end

  // registered outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_bin <= '0;
      out_i <= '0;
      out_q <= '0;
      out_erasure <= 1'b0;
      out_ingress <= 1'b0;
    end else begin
      out_valid <= stage[1].valid;
      out_erasure <= stage[1].valid & (stage[1].erasure | flag);
      out_ingress <= stage[1].valid & flag;
      if (stage[1].valid) begin
        out_bin <= stage[1].bin;
        out_i <= stage[1].i;
        out_q <= stage[1].q;
      end
    end
  end

endmodule
