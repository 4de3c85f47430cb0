// Memory BIST sequencer.
// A start from the TAP is taken through a four-phase handshake and runs only
// when the core allows it. The test is March C- over 512 addresses, first on
// port A and then on port B, one operation a cycle on the command bus that
// every SRAM collar sees.
module ins_mbist
  import ins_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start_req,
  output logic              start_ack,
  input  logic              allowed,
  output logic [BIST_W-1:0] bist_cmd,
  output logic              running,
  output logic              done,
  output logic              done_pulse,
  output logic              fails_valid,
  output logic              refused
);

  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [2:0] {
    MB_IDLE,
    MB_CLEAR,
    MB_LEAD,
    MB_ENTER,
    MB_MARCH,
    MB_EXIT,
    MB_TAIL,
    MB_DRAIN
  } mbist_state_t;

  // start handshake
  logic req_sync;
  logic armed;
  logic take;
  logic start;

  ins_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_req),
    .q     (req_sync)
  );

  assign take = req_sync && armed && !start_ack;
  assign start = take && allowed && !running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      start_ack <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end
      if (take) begin
        start_ack <= 1'b1;
        refused <= !start;
      end else if (start_ack && !req_sync) begin
        start_ack <= 1'b0;
      end
    end
  end

  // march position
  mbist_state_t state;
  logic         port_b;
  logic [2:0]   element;
  logic         second;
  logic [8:0]   address;
  logic [3:0]   drain;
  logic         down;
  logic         single;
  logic         last_address;
  logic         last_op;
  logic         op_write;
  logic         op_data;

  assign down = element >= 3'd3;
  assign single = element == 3'd0 || element == 3'd5;
  assign last_address = down ? address == 9'd0 : address == 9'd511;
  assign last_op = single || second;

  // element 0 w0, 1 r0 w1, 2 r1 w0, 3 r0 w1, 4 r1 w0, 5 r0
  assign op_write = element == 3'd0 || second;
  assign op_data = second ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= MB_IDLE;
      port_b <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      drain <= '0;
      running <= 1'b0;
      done <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      case (state)
        MB_IDLE: begin
          if (start) begin
            state <= MB_CLEAR;
            running <= 1'b1;
            done <= 1'b0;
          end
        end
        MB_CLEAR: state <= MB_LEAD;
        MB_LEAD: state <= MB_ENTER;
        MB_ENTER: begin
          state <= MB_MARCH;
          port_b <= 1'b0;
          element <= '0;
          second <= 1'b0;
          address <= '0;
        end
        MB_MARCH: begin
          if (!last_op) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 9'd1 : address + 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= element >= 3'd2 ? 9'd511 : 9'd0;
            end else if (!port_b) begin
              port_b <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              state <= MB_EXIT;
            end
          end
        end
        MB_EXIT: state <= MB_TAIL;
        MB_TAIL: begin
          state <= MB_DRAIN;
          drain <= 4'(DRAIN_CYCLES - 1);
        end
        default: begin
          if (drain != '0) begin
            drain <= drain - 4'd1;
          end else begin
            state <= MB_IDLE;
            running <= 1'b0;
            done <= 1'b1;
            done_pulse <= 1'b1;
          end
        end
      endcase
    end
  end

  // The collars' fail bits keep their value through a core reset and are
  // X from power-up until a test clears them. They count for the status
  // register only from the cycle that a started test's clear has landed,
  // which is when the march begins, until the next start or core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fails_valid <= 1'b0;
    end else if (start) begin
      fails_valid <= 1'b0;
    end else if (state == MB_ENTER) begin
      fails_valid <= 1'b1;
    end
  end

  // command bus
  logic [BIST_W-1:0] cmd;

  always_comb begin
    cmd = '0;
    cmd[BIST_CLEAR] = state == MB_CLEAR;
    cmd[BIST_EN] = state == MB_ENTER || state == MB_MARCH || state == MB_EXIT;
    if (state == MB_MARCH) begin
      cmd[BIST_VALID] = 1'b1;
      cmd[BIST_WRITE] = op_write;
      cmd[BIST_PORT_B] = port_b;
      cmd[BIST_DATA] = op_data;
      cmd[BIST_COMPARE] = !op_write;
      cmd[BIST_ADDR_LSB +: 9] = address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_cmd <= '0;
    end else begin
      bist_cmd <= cmd;
    end
  end

endmodule
