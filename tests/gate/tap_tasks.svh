// TAP driver tasks, included into a testbench module that owns tck, tms,
// tdi and tdo and runs tck free

localparam logic [3:0] IR_IDCODE = 4'b0001;
localparam logic [3:0] IR_MBIST_START = 4'b1000;
localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
localparam logic [3:0] IR_CAPTURE = 4'b0001;
localparam logic [31:0] IDCODE = 32'h1C5A_0001;

// tdo is launched on the rising edge, so the bit of the present state is
// read at the falling edge, before the next rising edge moves it on.
task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
  @(negedge tck);
  data_out = tdo;
  tms = mode;
  tdi = data_in;
endtask

// five tms highs reach Test-Logic-Reset, one more covers the reset
// synchronizer, then Run-Test/Idle
task automatic tap_init();
  logic unused;
  repeat (6) begin
    tap_step(1'b1, 1'b0, unused);
  end
  tap_step(1'b0, 1'b0, unused);
endtask

// from Run-Test/Idle through one IR or DR scan back to Run-Test/Idle
task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                        output logic [63:0] data_out);
  logic bit_out;
  data_out = '0;
  tap_step(1'b1, 1'b0, bit_out);
  if (instruction) begin
    tap_step(1'b1, 1'b0, bit_out);
  end
  tap_step(1'b0, 1'b0, bit_out);
  tap_step(1'b0, 1'b0, bit_out);
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, data_in[i], bit_out);
    data_out[i] = bit_out;
  end
  tap_step(1'b1, 1'b0, bit_out);
  tap_step(1'b0, 1'b0, bit_out);
endtask

task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
  logic [63:0] data_out;
  tap_scan(1'b1, 4, {60'd0, code}, data_out);
  captured = data_out[3:0];
endtask

task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
  tap_scan(1'b0, length, data_in, data_out);
endtask
