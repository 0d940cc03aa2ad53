module event_counter #(
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [STEP_W-1:0] step,
  output logic [31:0]       count
);

  logic counter_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable((|step) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'(step);
    end
  end

endmodule
