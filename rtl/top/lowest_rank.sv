module lowest_rank
  import limoges_pkg::*;
#(
  parameter int COUNT = BANKS
)
(
  input  logic [COUNT-1:0]             valid,
  input  logic [COUNT-1:0][RANK_W-1:0] rank,
  output logic [COUNT-1:0]             first
);

  logic [COUNT-1:0][COUNT-1:0] upper_before;

  // pairwise comparators
  always_comb begin
    upper_before = '0;
    for (int upper = 1; upper < COUNT; upper++) begin
      for (int lower = 0; lower < upper; lower++) begin
        upper_before[upper][lower] = rank_before(rank[upper], rank[lower]);
      end
    end
  end

  // ties to the lower index
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      first[i] = valid[i];
      for (int j = 0; j < COUNT; j++) begin
        if (j < i) begin
          first[i] = first[i] && (!valid[j] || upper_before[i][j]);
        end else if (j > i) begin
          first[i] = first[i] && (!valid[j] || !upper_before[j][i]);
        end
      end
    end
  end

endmodule
