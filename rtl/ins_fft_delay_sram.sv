// FFT delay line of DEPTH ticks held in a two-port SRAM.
// Every tick pushes din and pops the word pushed DEPTH ticks before. A pushed
// word is written one tick later from a holding register, and each tick reads
// the word needed three ticks ahead into a small queue, so the popped word is
// always a register output however the ticks are spaced. The read address is
// four words ahead of the write address, so the ports never meet.
module ins_fft_delay_sram #(
  parameter int DEPTH = 512,
  parameter int WORDS = 512
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     tick,
  input  logic                     arrive,
  input  logic [31:0]              din,
  output logic [31:0]              dout,
  output logic                     wr_en,
  output logic [$clog2(WORDS)-1:0] wr_addr,
  output logic [31:0]              wr_data,
  output logic                     rd_en,
  output logic [$clog2(WORDS)-1:0] rd_addr,
  input  logic [31:0]              rd_data
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int ADDR_W = $clog2(WORDS);
  localparam int AHEAD = 3;

  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] rd_ptr;
  logic [31:0]      held;
  logic [31:0]      queue [AHEAD];
  logic [31:0]      shifted [AHEAD];
  logic [1:0]       count;
  logic [1:0]       base;
  logic [1:0]       warm;
  logic             pop;

  // write and read ports
  assign wr_en = tick;
  assign wr_addr = ADDR_W'(wr_ptr);
  assign wr_data = held;
  assign rd_en = tick;
  assign rd_addr = ADDR_W'(rd_ptr);

  // The first AHEAD ticks after reset have no word in flight and pop nothing.
  assign pop = tick && warm == 2'(AHEAD);
  assign base = count - 2'(pop);
  assign dout = queue[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '1;
      rd_ptr <= PTR_W'(AHEAD);
      held <= '0;
      warm <= '0;
    end else if (tick) begin
      wr_ptr <= wr_ptr + 1'b1;
      rd_ptr <= rd_ptr + 1'b1;
      held <= din;
      if (warm != 2'(AHEAD)) begin
        warm <= warm + 1'b1;
      end
    end
  end

  // read-ahead queue
  always_comb begin
    for (int i = 0; i < AHEAD - 1; i++) begin
      shifted[i] = queue[i+1];
    end
    shifted[AHEAD-1] = queue[AHEAD-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      for (int i = 0; i < AHEAD; i++) begin
        queue[i] <= '0;
      end
    end else begin
      count <= base + 2'(arrive);
      for (int i = 0; i < AHEAD; i++) begin
        if (arrive && base == 2'(i)) begin
          queue[i] <= rd_data;
        end else if (pop) begin
          queue[i] <= shifted[i];
        end
      end
      assert (!(pop && count == 2'd0));
    end
  end

endmodule
