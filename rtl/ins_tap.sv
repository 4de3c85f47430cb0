// Test access port.
// IEEE 1149.1 state machine with a 4-bit instruction register and the IDCODE,
// BYPASS, MBIST_START and MBIST_STATUS data registers. tdo comes from a flop
// on the rising edge of tck and shows the shift register's low bit in
// Shift-IR and Shift-DR, half a cycle ahead of a standard TAP.
module ins_tap
  import ins_pkg::*;
(
  input  logic                   tck,
  input  logic                   rst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  output logic                   mbist_start_req,
  input  logic                   mbist_start_ack,
  input  logic                   mbist_refused,
  input  logic                   mbist_running,
  input  logic                   mbist_done,
  input  logic [BIST_MACROS-1:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int STATUS_W = BIST_MACROS + 3;

  tap_state_t state;
  tap_state_t state_next;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // status crossings
  logic refused_sync;
  logic running_sync;
  logic done_sync;
  logic ack_sync;

  ins_sync u_refused_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_refused),
    .q     (refused_sync)
  );

  ins_sync u_running_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_running),
    .q     (running_sync)
  );

  ins_sync u_done_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  ins_sync u_ack_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_start_ack),
    .q     (ack_sync)
  );

  // The fail bits are only captured while done is high and no start is in
  // flight: a new start clears them, and done can still look high here for a
  // few cycles after that.
  logic                status_valid;
  logic [STATUS_W-1:0] status;

  assign status_valid = done_sync && !mbist_start_req && !ack_sync;
  assign status = {refused_sync, running_sync, status_valid, status_valid ? mbist_fail : '0};

  // instruction register
  logic [3:0] ir;
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;

  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir <= IR_IDCODE;
      ir_shift <= '0;
    end else begin
      ir_shift <= ir_shift_next;
      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // data registers share one shift register
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;

  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr_shift_next = IDCODE;
        IR_MBIST_STATUS: dr_shift_next = 32'(status);
        default: dr_shift_next = '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr_shift_next = {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift_next = 32'({tdi, dr_shift[STATUS_W-1:1]});
        default: dr_shift_next = {31'd0, tdi};
      endcase
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else begin
      dr_shift <= dr_shift_next;
    end
  end

  // tdo
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= (state_next == SHIFT_DR && dr_shift_next[0]) || (state_next == SHIFT_IR && ir_shift_next[0]);
    end
  end

  // memory test start
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start_req <= 1'b0;
    end else if (mbist_start_req) begin
      if (ack_sync) begin
        mbist_start_req <= 1'b0;
      end
    end else if (state == UPDATE_DR && ir == IR_MBIST_START && dr_shift[0] && !ack_sync) begin
      mbist_start_req <= 1'b1;
    end
  end

endmodule
