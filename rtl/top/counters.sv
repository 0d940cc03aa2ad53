module counters
  import limoges_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enqueued,
  input  logic             released,
  input  logic             stalled,
  input  logic [BANKS-1:0] split,
  input  logic [BANKS-1:0] merge,
  output logic [31:0]      enqueue_count,
  output logic [31:0]      dequeue_count,
  output logic [31:0]      stall_count,
  output logic [31:0]      split_count,
  output logic [31:0]      merge_count
);

  logic [2:0] split_step;
  logic [2:0] merge_step;

  always_comb begin
    split_step = '0;
    merge_step = '0;
    for (int b = 0; b < BANKS; b++) begin
      split_step = split_step + 3'(split[b]);
      merge_step = merge_step + 3'(merge[b]);
    end
  end

  event_counter u_enqueue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(enqueued),
    .count(enqueue_count)
  );

  event_counter u_dequeue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(released),
    .count(dequeue_count)
  );

  event_counter u_stall (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(stalled),
    .count(stall_count)
  );

  event_counter #(
    .STEP_W(3)
  ) u_split (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(split_step),
    .count(split_count)
  );

  event_counter #(
    .STEP_W(3)
  ) u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(merge_step),
    .count(merge_count)
  );

endmodule
