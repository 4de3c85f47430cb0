// Core control.
// After every core reset and every memory test the core gets one clear pulse
// and then waits for the sweeps to end. The block is ready when no sweep or
// test runs, and enable_rise marks the first ready cycle with enable set.
module ins_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_enable,
  input  logic idle,
  input  logic sweep_busy,
  input  logic bist_running,
  input  logic bist_done_pulse,
  output logic clear,
  output logic ready,
  output logic enable_rise,
  output logic bist_allowed
);

  typedef enum logic [1:0] {
    CTRL_CLEAR,
    CTRL_SETTLE,
    CTRL_SWEEP,
    CTRL_READY
  } ctrl_state_t;

  ctrl_state_t state;
  logic        enabled;
  logic        enabled_q;

  // clear and sweep sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CTRL_CLEAR;
    end else begin
      case (state)
        CTRL_CLEAR: state <= CTRL_SETTLE;
        CTRL_SETTLE: state <= CTRL_SWEEP;
        CTRL_SWEEP: begin
          if (!sweep_busy) begin
            state <= CTRL_READY;
          end
        end
        default: begin
          if (bist_done_pulse) begin
            state <= CTRL_CLEAR;
          end
        end
      endcase
    end
  end

  assign clear = state == CTRL_CLEAR;
  assign ready = state == CTRL_READY && !sweep_busy && !bist_running && !bist_done_pulse;

  // enable edge
  assign enabled = cfg_enable && ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_q <= 1'b0;
    end else begin
      enabled_q <= enabled;
    end
  end

  assign enable_rise = enabled && !enabled_q;
  assign bist_allowed = !cfg_enable && idle && ready;

endmodule
