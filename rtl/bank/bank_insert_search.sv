module bank_insert_search
  import limoges_pkg::*;
  import bank_common_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic                                    search_start,
  input  entry_t                                  search_entry,
  input  logic                                    relaunch,
  input  logic [TIME_W-1:0]                       time_now,

  // descriptor array
  input  logic [SUBLISTS-1:0]                     occupied,
  input  logic [SUBLISTS-1:0][SUBLIST_ADDR_W-1:0] address,
  input  logic [SUBLISTS-1:0][RANK_W-1:0]         min_rank,

  // insert commit of this edge
  input  logic                                    commit,
  input  logic [INDEX_W-1:0]                      commit_index,
  input  logic                                    commit_split,
  input  logic [RANK_W-1:0]                       commit_lower_rank,
  input  logic [RANK_W-1:0]                       commit_upper_rank,

  // descriptor removed by a reclaim or merge of this edge, a merge's entries going to the one below
  input  logic                                    remove,
  input  logic [INDEX_W-1:0]                      remove_index,
  input  logic                                    merge,
  input  logic [SUBLIST_ADDR_W-1:0]               merge_address,

  // sublist store port
  input  logic                                    request_read,
  input  logic                                    request_next,
  input  logic                                    drain_ready,
  input  logic [2:0]                              free_slots,
  output logic                                    read_request,
  output logic                                    read_yield,
  output logic [SUBLIST_ADDR_W-1:0]               read_address,

  output logic                                    pipeline_busy,
  output logic [1:0]                              pipeline_count,
  output logic                                    searching,
  output logic                                    target_valid,
  output logic [SUBLISTS-1:0]                     target_options,
  output logic                                    insert_valid,
  output logic                                    insert_read_done,
  output logic                                    insert_complete,
  output logic                                    complete_next,
  output logic                                    insert_relaunch,
  output entry_t                                  insert_entry,
  output logic [INDEX_W-1:0]                      insert_index,
  output logic [SUBLIST_ADDR_W-1:0]               insert_address,
  output logic [TIME_W-1:0]                       insert_time
);

  // the last insert commit as the search sees it
  typedef struct packed {
    logic               valid;
    logic [INDEX_W-1:0] index;
    logic               split;
    logic [RANK_W-1:0]  lower_rank;
    logic [RANK_W-1:0]  upper_rank;
  } commit_t;

  commit_t commit_view;
  always_comb begin
    commit_view.valid = commit;
    commit_view.index = commit_index;
    commit_view.split = commit_split;
    commit_view.lower_rank = commit_lower_rank;
    commit_view.upper_rank = commit_upper_rank;
  end

  // first stage
  logic [SUBLISTS-1:0] at_or_below;
  always_comb begin
    for (int d = 0; d < SUBLISTS; d++) begin
      at_or_below[d] = occupied[d] && !rank_before(entry_rank(search_entry), min_rank[d]);
    end
  end

  logic                stage1_valid;
  entry_t              stage1_entry;
  logic [SUBLISTS-1:0] stage1_at_or_below;
  commit_t             stage1_commit;
  logic                stage1_relaunch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= search_start;
    end
  end

  always_ff @(posedge clk) begin
    stage1_entry <= search_entry;
    stage1_at_or_below <= remove ? close_gap(at_or_below, remove_index) : at_or_below;
    stage1_commit <= commit_view;
    stage1_relaunch <= relaunch;
  end

  logic [INDEX_W-1:0] stage1_last;
  always_comb begin
    stage1_last = '0;
    for (int d = 0; d < SUBLISTS; d++) begin
      if (stage1_at_or_below[d]) stage1_last = INDEX_W'(d);
    end
  end

  // second stage
  logic               stage2_valid;
  entry_t             stage2_entry;
  logic [INDEX_W-1:0] stage2_index;
  commit_t            stage2_commit;
  logic               stage2_relaunch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_entry <= stage1_entry;
    stage2_index <= (merge && stage1_last >= remove_index) ? stage1_last - INDEX_W'(1) : stage1_last;
    stage2_commit <= stage1_commit.valid ? stage1_commit : commit_view;
    // a merge never takes the sublist of an insert that completed during this search, only its position
    if (merge && stage1_commit.valid && stage1_commit.index > remove_index) begin
      stage2_commit.index <= stage1_commit.index - INDEX_W'(1);
    end
    stage2_relaunch <= stage1_relaunch;
  end

  // an insert committed after this search may have made its own sublist the right target
  logic [INDEX_W-1:0]        target_index;
  logic [SUBLIST_ADDR_W-1:0] target_address;
  always_comb begin
    logic [SUBLISTS-1:0] target;
    target_index = stage2_index;
    if (stage2_commit.valid) begin
      if (stage2_commit.split && stage2_index > stage2_commit.index) begin
        target_index = stage2_index + INDEX_W'(1);
      end else if (stage2_index <= stage2_commit.index) begin
        if (stage2_commit.split && !rank_before(entry_rank(stage2_entry), stage2_commit.upper_rank)) begin
          target_index = stage2_commit.index + INDEX_W'(1);
        end else if (!rank_before(entry_rank(stage2_entry), stage2_commit.lower_rank)) begin
          target_index = stage2_commit.index;
        end
      end
    end
    target = one_hot(target_index);
    target_address = '0;
    for (int d = 0; d < SUBLISTS; d++) begin
      if (target[d]) target_address = target_address | address[d];
    end
  end

  // a nearly full buffer drains in the first read slot of an insert, which still has the second one unless a request
  // reads in it
  always_comb begin
    read_request = 1'b0;
    read_yield = 1'b0;
    read_address = target_address;
    if (stage2_valid && !request_read) begin
      read_request = 1'b1;
      read_yield = drain_ready && free_slots <= 3'd1 && !request_next;
    end else if (insert_valid && !insert_read_done) begin
      read_request = 1'b1;
      read_address = insert_address;
    end
  end

  // insert between its read and its commit
  logic [2:0] insert_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      insert_age <= '0;
      insert_read_done <= 1'b0;
    end else begin
      if (stage2_valid) begin
        insert_valid <= 1'b1;
        insert_age <= 3'd3;
        insert_read_done <= !request_read && !read_yield;
      end else if (insert_valid) begin
        insert_age <= insert_age + 3'd1;
        insert_read_done <= 1'b1;
        if (insert_age == 3'd5) begin
          insert_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      insert_entry <= stage2_entry;
      insert_index <= (remove && target_index > remove_index) ? target_index - INDEX_W'(1) : target_index;
      insert_address <= target_address;
      if (merge && target_index == remove_index) begin
        insert_index <= target_index - INDEX_W'(1);
        insert_address <= merge_address;
      end
      insert_relaunch <= stage2_relaunch;
    end else if (remove && insert_index > remove_index) begin
      insert_index <= insert_index - INDEX_W'(1);
    end
  end

  assign pipeline_busy = stage1_valid || stage2_valid || insert_valid;
  assign pipeline_count = 2'(stage1_valid) + 2'(stage2_valid) + 2'(insert_valid);
  assign searching = stage1_valid;
  assign target_valid = stage2_valid;

  // every position that the second stage can choose, from its registers alone
  always_comb begin
    target_options = '0;
    if (stage2_valid) begin
      target_options = one_hot(stage2_index) | (one_hot(stage2_index) << 1);
      if (stage2_commit.valid) begin
        target_options = target_options | one_hot(stage2_commit.index) | (one_hot(stage2_commit.index) << 1);
      end
    end
  end
  assign insert_complete = insert_valid && insert_age == 3'd5;
  assign complete_next = insert_valid && insert_age == 3'd4;
  assign insert_time = time_now + TIME_W'(6) - TIME_W'(insert_age);

endmodule
