module release_map
  import limoges_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              set_valid,
  input  logic [FLOW_W-1:0] set_flow,
  input  logic              clear_valid,
  input  logic [FLOW_W-1:0] clear_flow,

  input  logic [FLOW_W-1:0] read_flow,
  output logic              read_bit
);

  localparam int FLOWS = 1 << FLOW_W;
  localparam int GROUP_W = 5;
  localparam int GROUP_BITS = 1 << GROUP_W;
  localparam int GROUPS = FLOWS / GROUP_BITS;
  localparam int GROUP_INDEX_W = FLOW_W - GROUP_W;

  logic [GROUPS-1:0]                 group_enable;
  logic [GROUPS-1:0]                 group_clk;
  logic [GROUPS-1:0][GROUP_BITS-1:0] released;

  // one bit a flow, set by a release and cleared by the flow's next enqueue.
  // a release at the edge of that clear was not seen by the enqueue, so it wins.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_enable[g] = !rst_n
                          || (set_valid && set_flow[FLOW_W-1:GROUP_W] == GROUP_INDEX_W'(g))
                          || (clear_valid && clear_flow[FLOW_W-1:GROUP_W] == GROUP_INDEX_W'(g));

    clock_gate u_gate (
      .clk(clk),
      .enable(group_enable[g]),
      .test_enable(scan_en),
      .gated_clk(group_clk[g])
    );

    logic [GROUP_BITS-1:0] group_bits;

    always_ff @(posedge group_clk[g]) begin
      for (int b = 0; b < GROUP_BITS; b++) begin
        if (!rst_n) begin
          group_bits[b] <= 1'b0;
        end else if (set_valid && set_flow == FLOW_W'(g * GROUP_BITS + b)) begin
          group_bits[b] <= 1'b1;
        end else if (clear_valid && clear_flow == FLOW_W'(g * GROUP_BITS + b)) begin
          group_bits[b] <= 1'b0;
        end
      end
    end

    assign released[g] = group_bits;
  end

  assign read_bit = released[read_flow[FLOW_W-1:GROUP_W]][read_flow[GROUP_W-1:0]];

endmodule
