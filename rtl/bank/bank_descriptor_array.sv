module bank_descriptor_array
  import limoges_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // one source per descriptor, a neighbour or one of the buses
  input  logic [SUBLISTS-1:0]                          take_left,
  input  logic [SUBLISTS-1:0]                          take_right,
  input  logic [SUBLISTS-1:0]                          take_a,
  input  logic [SUBLISTS-1:0]                          take_b,
  input  logic [SUBLISTS-1:0]                          mins_a,
  input  logic [SUBLISTS-1:0][ENTRIES_PER_SUBLIST-1:0] clear,

  input  logic                                         bus_a_used,
  input  logic [SUBLIST_ADDR_W-1:0]                    bus_a_addr,
  input  logic [ENTRIES_PER_SUBLIST-1:0]               bus_a_mask,
  input  logic [RANK_W-1:0]                            bus_a_rank,
  input  logic [TIME_W-1:0]                            bus_a_elig,
  input  logic [SUBLIST_ADDR_W-1:0]                    bus_b_addr,
  input  logic [ENTRIES_PER_SUBLIST-1:0]               bus_b_mask,
  input  logic [RANK_W-1:0]                            bus_b_rank,
  input  logic [TIME_W-1:0]                            bus_b_elig,
  input  logic [SUBLIST_ADDR_W-1:0]                    tail_addr,

  output logic [SUBLISTS-1:0]                          used,
  output logic [SUBLISTS-1:0][SUBLIST_ADDR_W-1:0]      addr,
  output logic [SUBLISTS-1:0][ENTRIES_PER_SUBLIST-1:0] mask,
  output logic [SUBLISTS-1:0][RANK_W-1:0]              min_rank,
  output logic [SUBLISTS-1:0][TIME_W-1:0]              min_elig
);

  localparam int N = SUBLISTS;
  localparam int AW = SUBLIST_ADDR_W;
  localparam int S = ENTRIES_PER_SUBLIST;
  localparam int RW = RANK_W;
  localparam int TW = TIME_W;

  for (genvar d = 0; d < N; d++) begin : g_desc
    localparam int L = (d > 0) ? d - 1 : 0;
    localparam int R = (d < N - 1) ? d + 1 : d;
    localparam bit LAST = d == N - 1;

    logic            take;
    logic            take_l;
    logic            take_r;
    logic            take_n;
    logic            take_t;
    logic            used_q;
    logic [AW-1:0]   addr_q;
    logic [S-1:0]    mask_q;
    logic [RW-1:0]   rank_q;
    logic [TW-1:0]   elig_q;
    logic            used_d;
    logic [AW-1:0]   addr_d;
    logic [S-1:0]    mask_d;
    logic [RW-1:0]   rank_d;
    logic [TW-1:0]   elig_d;
    logic            place_clk;
    logic            mask_clk;
    logic            tags_clk;

    // the tail descriptor takes the freed one where its right neighbour would be
    assign take_l = take_left[d] && d > 0;
    assign take_r = take_right[d] && !LAST;
    assign take_t = take_right[d] && LAST;
    assign take_n = take_a[d] || mins_a[d];
    assign take = take_left[d] || take_right[d] || take_a[d] || take_b[d];

    always_comb begin
      used_d = (take_l && used[L]) || (take_r && used[R]) || (take_a[d] && bus_a_used) || take_b[d];
      addr_d = ({AW{take_l}} & addr[L]) | ({AW{take_r}} & addr[R]) | ({AW{take_t}} & tail_addr)
             | ({AW{take_a[d]}} & bus_a_addr) | ({AW{take_b[d]}} & bus_b_addr);
      mask_d = ({S{take_l}} & mask[L]) | ({S{take_r}} & mask[R]) | ({S{take_a[d]}} & bus_a_mask)
             | ({S{take_b[d]}} & bus_b_mask) | ({S{!take}} & mask_q);
      mask_d = mask_d & ~clear[d];
      rank_d = ({RW{take_l}} & min_rank[L]) | ({RW{take_r}} & min_rank[R]) | ({RW{take_n}} & bus_a_rank)
             | ({RW{take_b[d]}} & bus_b_rank);
      elig_d = ({TW{take_l}} & min_elig[L]) | ({TW{take_r}} & min_elig[R]) | ({TW{take_n}} & bus_a_elig)
             | ({TW{take_b[d]}} & bus_b_elig);
    end

    // used and address, mask, and tags load on their own clocks
    clock_gate u_place_gate (
      .clk        (clk),
      .enable     (take || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (place_clk)
    );

    clock_gate u_mask_gate (
      .clk        (clk),
      .enable     (take || clear[d] != '0 || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (mask_clk)
    );

    clock_gate u_tags_gate (
      .clk        (clk),
      .enable     (take || mins_a[d]),
      .test_enable(scan_en),
      .gated_clk  (tags_clk)
    );

    always_ff @(posedge place_clk) begin
      if (!rst_n) begin
        used_q <= 1'b0;
        addr_q <= AW'(d);
      end else begin
        used_q <= used_d;
        addr_q <= addr_d;
      end
    end

    always_ff @(posedge mask_clk) begin
      if (!rst_n) begin
        mask_q <= '0;
      end else begin
        mask_q <= mask_d;
      end
    end

    // tags are written whenever a descriptor becomes used
    always_ff @(posedge tags_clk) begin
      rank_q <= rank_d;
      elig_q <= elig_d;
    end

    assign used[d] = used_q;
    assign addr[d] = addr_q;
    assign mask[d] = mask_q;
    assign min_rank[d] = rank_q;
    assign min_elig[d] = elig_q;
  end

endmodule
