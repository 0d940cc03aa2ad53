module bank_up_link
  import limoges_pkg::*;
  import bank_common_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [SUBLISTS-1:0]                  used,
  input  logic [SUBLISTS-1:0]                  occupied,
  input  logic [SUBLISTS-1:0][RANK_W-1:0]      min_rank,

  // candidate of the request in its output stage
  input  logic                                 select_valid,
  input  logic                                 output_held,
  input  logic                                 output_found,
  input  logic [FLOW_W+RANK_W-1:0]             output_candidate,
  input  logic [FLOW_W-1:0]                    record_flow,
  input  logic [RANK_W-1:0]                    record_rank,

  input  logic                                 park_busy,
  input  logic                                 insert_next,
  input  logic                                 external_insert,
  input  logic [1:0]                           pipeline_count,
  input  logic                                 split_commit,
  input  logic                                 merge_commit,

  output logic                                 up_kind,
  output logic                                 up_valid,
  output logic [RANK_W-1:0]                    up_rank,
  output logic [FLOW_W-1:0]                    up_flow,
  output logic                                 up_busy,
  output logic                                 up_split,
  output logic                                 up_merge
);

  logic              report_valid;
  logic [RANK_W-1:0] report_rank;
  logic [2:0]        in_flight;
  logic              spare_reached;

  // every insert from the input register to its completion may still split
  assign in_flight = 3'(insert_next) + 3'(external_insert) + 3'(pipeline_count);

  // used descriptors are contiguous from position 0, so one bit tells the free-sublist count
  always_comb begin
    case (in_flight)
      3'd0: spare_reached = used[SUBLISTS - 1 - SPARE];
      3'd1: spare_reached = used[SUBLISTS - 2 - SPARE];
      3'd2: spare_reached = used[SUBLISTS - 3 - SPARE];
      default: spare_reached = used[SUBLISTS - 4 - SPARE];
    endcase
  end

  always_ff @(posedge clk) begin
    logic seen;
    logic [RANK_W-1:0] rank;
    seen = 1'b0;
    rank = '0;
    for (int d = 0; d < SUBLISTS; d++) begin
      if (occupied[d] && !seen) rank = rank | min_rank[d];
      seen = seen || occupied[d];
    end
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= seen;
    end
    report_rank <= rank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_kind <= KIND_MIN_RANK;
      up_valid <= 1'b0;
      up_rank <= '0;
      up_flow <= '0;
      up_busy <= 1'b0;
      up_split <= 1'b0;
      up_merge <= 1'b0;
    end else begin
      if (select_valid) begin
        up_kind <= KIND_CANDIDATE;
        if (output_held) begin
          up_valid <= 1'b1;
          up_rank <= record_rank;
          up_flow <= record_flow;
        end else begin
          up_valid <= output_found;
          up_rank <= output_candidate[RANK_W-1:0];
          up_flow <= output_candidate[FLOW_W+RANK_W-1:RANK_W];
        end
      end else begin
        up_kind <= KIND_MIN_RANK;
        up_valid <= report_valid;
        up_rank <= report_rank;
        up_flow <= '0;
      end
      up_busy <= spare_reached || park_busy;
      up_split <= split_commit;
      up_merge <= merge_commit;
    end
  end

endmodule
