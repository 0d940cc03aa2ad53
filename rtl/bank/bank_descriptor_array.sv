module bank_descriptor_array
  import limoges_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // one source per descriptor, a neighbour or one of the buses
  input  logic [SUBLISTS-1:0]                          take_left,
  input  logic [SUBLISTS-1:0]                          take_right,
  input  logic [SUBLISTS-1:0]                          take_primary,
  input  logic [SUBLISTS-1:0]                          take_upper,
  input  logic [SUBLISTS-1:0]                          tags_primary,
  input  logic [SUBLISTS-1:0][ENTRIES_PER_SUBLIST-1:0] clear,

  input  logic                                         primary_used,
  input  logic [SUBLIST_ADDR_W-1:0]                    primary_address,
  input  logic [ENTRIES_PER_SUBLIST-1:0]               primary_mask,
  input  logic [RANK_W-1:0]                            primary_rank,
  input  logic [TIME_W-1:0]                            primary_eligibility,
  input  logic [SUBLIST_ADDR_W-1:0]                    upper_address,
  input  logic [ENTRIES_PER_SUBLIST-1:0]               upper_mask,
  input  logic [RANK_W-1:0]                            upper_rank,
  input  logic [TIME_W-1:0]                            upper_eligibility,
  input  logic [SUBLIST_ADDR_W-1:0]                    tail_address,

  output logic [SUBLISTS-1:0]                          used,
  output logic [SUBLISTS-1:0]                          occupied,
  output logic [SUBLISTS-1:0][SUBLIST_ADDR_W-1:0]      address,
  output logic [SUBLISTS-1:0][ENTRIES_PER_SUBLIST-1:0] mask,
  output logic [SUBLISTS-1:0][RANK_W-1:0]              min_rank,
  output logic [SUBLISTS-1:0][TIME_W-1:0]              min_eligibility
);

  for (genvar d = 0; d < SUBLISTS; d++) begin : g_descriptor
    localparam int LEFT = (d > 0) ? d - 1 : 0;
    localparam int RIGHT = (d < SUBLISTS - 1) ? d + 1 : d;
    localparam bit LAST = d == SUBLISTS - 1;

    logic                           take;
    logic                           take_from_left;
    logic                           take_from_right;
    logic                           take_tags;
    logic                           take_tail;
    logic                           used_q;
    logic [SUBLIST_ADDR_W-1:0]      address_q;
    logic [ENTRIES_PER_SUBLIST-1:0] mask_q;
    logic [RANK_W-1:0]              rank_q;
    logic [TIME_W-1:0]              eligibility_q;
    logic                           used_d;
    logic [SUBLIST_ADDR_W-1:0]      address_d;
    logic [ENTRIES_PER_SUBLIST-1:0] mask_d;
    logic [RANK_W-1:0]              rank_d;
    logic [TIME_W-1:0]              eligibility_d;
    logic                           place_clk;
    logic                           mask_clk;
    logic                           tags_clk;

    // the tail descriptor takes the freed one where its right neighbour would be
    assign take_from_left = take_left[d] && d > 0;
    assign take_from_right = take_right[d] && !LAST;
    assign take_tail = take_right[d] && LAST;
    assign take_tags = take_primary[d] || tags_primary[d];
    assign take = take_left[d] || take_right[d] || take_primary[d] || take_upper[d];

    always_comb begin
      used_d = (take_from_left && used[LEFT]) || (take_from_right && used[RIGHT])
             || (take_primary[d] && primary_used) || take_upper[d];
      address_d = ({SUBLIST_ADDR_W{take_from_left}} & address[LEFT])
                | ({SUBLIST_ADDR_W{take_from_right}} & address[RIGHT])
                | ({SUBLIST_ADDR_W{take_tail}} & tail_address)
                | ({SUBLIST_ADDR_W{take_primary[d]}} & primary_address)
                | ({SUBLIST_ADDR_W{take_upper[d]}} & upper_address);
      mask_d = ({ENTRIES_PER_SUBLIST{take_from_left}} & mask[LEFT])
             | ({ENTRIES_PER_SUBLIST{take_from_right}} & mask[RIGHT])
             | ({ENTRIES_PER_SUBLIST{take_primary[d]}} & primary_mask)
             | ({ENTRIES_PER_SUBLIST{take_upper[d]}} & upper_mask)
             | ({ENTRIES_PER_SUBLIST{!take}} & mask_q);
      mask_d = mask_d & ~clear[d];
      rank_d = ({RANK_W{take_from_left}} & min_rank[LEFT]) | ({RANK_W{take_from_right}} & min_rank[RIGHT])
             | ({RANK_W{take_tags}} & primary_rank) | ({RANK_W{take_upper[d]}} & upper_rank);
      eligibility_d = ({TIME_W{take_from_left}} & min_eligibility[LEFT])
                    | ({TIME_W{take_from_right}} & min_eligibility[RIGHT])
                    | ({TIME_W{take_tags}} & primary_eligibility)
                    | ({TIME_W{take_upper[d]}} & upper_eligibility);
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
      .enable     (take || tags_primary[d]),
      .test_enable(scan_en),
      .gated_clk  (tags_clk)
    );

    always_ff @(posedge place_clk) begin
      if (!rst_n) begin
        used_q <= 1'b0;
        address_q <= SUBLIST_ADDR_W'(d);
      end else begin
        used_q <= used_d;
        address_q <= address_d;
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
      eligibility_q <= eligibility_d;
    end

    assign used[d] = used_q;
    assign occupied[d] = used_q && mask_q != '0;
    assign address[d] = address_q;
    assign mask[d] = mask_q;
    assign min_rank[d] = rank_q;
    assign min_eligibility[d] = eligibility_q;
  end

endmodule
