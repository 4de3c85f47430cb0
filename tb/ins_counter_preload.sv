// REFUSED_COUNT preload for RTL runs in the project's simulator
module ins_counter_preload;
  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    ins_watch::preload_found = 1'b1;
  end

  always @(posedge ins_watch::preload_request) begin
    force ins_regs.refused_count = ins_watch::preload_value;
    #1;
    release ins_regs.refused_count;
  end

endmodule

bind ins_regs ins_counter_preload u_preload ();
