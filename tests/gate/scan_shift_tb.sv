// Scan shift through all 16 chains of a gate-level netlist of ins
//
// Each scan_in pin takes its own pseudo-random stream. A bit entering at a
// rising edge of tck passes the input retiming flop, the lockup latch, the
// chain's flops and the output retiming flop, so it reaches scan_out after
// length + 2 rising edges. The chain lengths come from plusargs
// (+chain_length_<i>=<n>) written by tests/gate/chains.py.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real TCK_PERIOD = 50.0;
  localparam int EXTRA_BITS = 64;

  `define GATE_RESET_START 1'b1
  `define GATE_SCAN_START 1'b1
  `include "ins_dut.svh"

  int length [CHAINS];
  int delay [CHAINS];
  logic [31:0] lfsr [CHAINS];
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h04C1_1DB7 : 32'h0);
  endfunction

  initial begin
    int longest;
    int edges;
    int failed_chains;
    string name;

    // chain lengths from the netlist trace
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "no +chain_length_%0d", chain);
      end
      delay[chain] = length[chain] + 2;
      if (delay[chain] > longest) begin
        longest = delay[chain];
      end
      lfsr[chain] = 32'h1D87_2B41 ^ (32'(chain + 1) * 32'h9E37_79B9);
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    edges = 2 * longest + EXTRA_BITS;

    // Shift: drive in the low phase, and read scan_out there too, after the
    // rising edge that moved it.
    #(TCK_PERIOD / 2.0);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_next(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
      #(TCK_PERIOD / 2.0);
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= delay[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][edge_index - delay[chain] + 1]) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = edge_index;
            end
          end
        end
      end
      #(TCK_PERIOD / 4.0);
    end

    // results
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        failed_chains++;
        $display("chain %0d: length %0d, %0d of %0d bits wrong, first at shift %0d", chain,
                 length[chain], errors[chain], checked[chain], first_error[chain]);
      end else begin
        $display("chain %0d: length %0d, %0d bits out as sent", chain, length[chain], checked[chain]);
      end
    end
    if (failed_chains != 0) begin
      $error("%0d chains failed the shift", failed_chains);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
