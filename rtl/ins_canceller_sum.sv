// Balanced adder tree over the gathered tracker values
module ins_canceller_sum #(
  parameter int COUNT = 8,
  parameter int IN_W = 17,
  parameter int OUT_W = 20
) (
  input  logic [COUNT*IN_W-1:0] terms,
  output logic [OUT_W-1:0]      total
);

  localparam int LEVELS = (COUNT > 1) ? $clog2(COUNT) : 1;
  localparam int LEAVES = 1 << LEVELS;

  // node 1 is the root, nodes LEAVES to 2*LEAVES-1 are the terms
  logic signed [OUT_W-1:0] node [2*LEAVES];

  always_comb begin
    node[0] = '0;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (leaf < COUNT) begin
        node[LEAVES + leaf] = OUT_W'($signed(terms[leaf*IN_W +: IN_W]));
      end else begin
        node[LEAVES + leaf] = '0;
      end
    end
    for (int parent = LEAVES - 1; parent >= 1; parent--) begin
      node[parent] = node[2*parent] + node[2*parent + 1];
    end
  end

  assign total = node[1];

endmodule
